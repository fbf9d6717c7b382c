Third full pass
===============

Run full-3 takes the end-of-packet change (second review, R4) through the
whole flow, with the clock tree, scan and slew repair mended at the causes
that full-2 showed. The outline is now fixed in the flow (316.224 x 82.08 um).
Each stage up to global route ran with 8 threads (the second global route
with 12), detailed routing with 14. The RTL is that of 810858b, the flow
that of 0757097.

Synthesis and floorplan
-----------------------

The R4 change adds a cut-record slot to each lane's byte feeder and an end
record to its encoder. With the outline fixed, the floorplan reports::

    [INFO FLW-0940] Core 311.904 x 77.760 um (fixed), cells 7961 um2 with scan flops, taps about 97 um2, macros 8802 um2
    [INFO FLW-0941] Utilization at the start 52.15% against 52%

against 51.74% for the netlist frozen at R2 (run place-6).

Scan
----

In full-2 the chains ran along columns of the strip, so a chain in the
middle ended up to 180 um from its ``scan_out`` pin on the west edge, and
the pins themselves were placed before global placement moved the chain
ends (``scan_out[6]`` read 209.5 ps at SS). The chains now run in stripes,
out to the east and back, and end on the known flop nearest the west edge.
After global placement each scan pin moves along the west edge to the height
of its cells::

    [INFO FLW-0946] Moved 32 scan pins to the height of their cells

Before that step the ``scan_out`` pins stood up to 60 um along the edge from
their port buffers (checked on 3_3_place_gp.odb); after it they stand within
0.2 um of the buffers' height.

Clock trees
-----------

Three changes in ``cts_repair.tcl``, each from a full-2 finding.

Macro clock leaves. In full-2 each macro hung on the register leaf that
clocks most of its launching flops, 17 to 83 um from the leaf buffer, and
our clock group script showed the macros +33 to +81 ps after the mean of
those flops. A trial on full-2's placement (build/pnr_dev) gave each macro a
BUFx8 of its own beside the pin, on the net above the leaf: the macros then
came +28 to +49 ps late (the BUFx8 took 71 ps into the 25 fF pin), and setup
after the tree's repair fell to -6.5 ps. With a BUFx12, and one level higher
up the tree where that brings a macro closer to its flops, the macros sit
within 25 ps of the mean::

    [INFO FLW-0956] g_lane\[0\].u_lane/g_machine\[0\].u_machine/u_table/u_macro clocked by clock_macro_buffer1 from clknet_2_3_0_core_clk_tap_lane0_net_regs, -24.7 ps from its registers' mean
    [INFO FLW-0956] g_lane\[2\].u_lane/g_machine\[3\].u_machine/u_table/u_macro clocked by clock_macro_buffer12 from clknet_3_3__leaf_core_clk_tap_lane2_net_regs, +25.2 ps from its registers' mean
    [INFO FLW-0956] u_context/u_ram/u_macro clocked by clock_macro_buffer13 from clknet_2_3_0_core_clk_tap_lane1_net_regs, -14.1 ps from its registers' mean

Leaf buffers. The 10 register clock pins over 60 ps at TT in full-2 were on
two leaves of the window gates of lane 2, whose registers lie partly in the
north band and partly in the south band. The tree builder had left those
leaf buffers at its branch points, 30 to 45 um from their registers. Leaf
buffers more than 15 um from the centre of their registers now move there::

    [INFO FLW-0959] Moved 36 leaf buffers to the centre of their registers

Egress registers. The ``out_ready`` paths into the queue's output registers
missed setup by 14 ps at global route in the trial and by 2.9 ps in the
first global route of this run, as the egress registers arrived before the
mean that the port budget counts from. They now get a delay stage aimed at
15 ps after the mean::

    [INFO FLW-0960] egress lane 0: 107 registers 32.7 ps short of their aim, 1 delay stages on 19 leaves, now +19.3 ps from the core_clk mean
    [INFO FLW-0960] egress lane 1: 107 registers 21.8 ps short of their aim, 1 delay stages on 17 leaves, now +30.6 ps from the core_clk mean
    [INFO FLW-0960] egress lane 2: 107 registers 19.6 ps short of their aim, 1 delay stages on 18 leaves, now +32.5 ps from the core_clk mean

One stage gives more than the 25 ps step the script assumes, so lanes 1 and
2 overshoot to about +31 ps. That is inside the port skew limit (44.4 ps),
but sign-off's port skew figure is the one to watch.

Repair after the tree left setup at -12.8 ps (the packet reset's core copy,
through the lane 2 FIFO flush into its configuration decode) and hold at
-2.4 ps in the flow's view; global route repaired both.

Global route
------------

No overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              277484        141693           51.06%             0 /  0 /  0
    M3              495008        206172           41.65%             0 /  0 /  0
    M4              459049        167223           36.43%             0 /  0 /  0
    M5              536090         83265           15.53%             0 /  0 /  0
    M6              479672        103320           21.54%             0 /  0 /  0
    M7              547833          5524            1.01%             0 /  0 /  0
    Total          2795136        707197           25.30%             0 /  0 /  0

The flow's repair after global route, now with a 20% slew margin, added 59
buffers in 34 nets and 78 hold buffers, but still left 25 pins over 150 ps
(one net of 25 loads in the lane 1 feeder at up to 155 ps): the hold buffers
and the incremental routes come after the slew repair. The new
``grt_repair.tcl`` repairs slew once more on the final routes, then timing::

    [INFO FLW-0947] Before the second slew repair: 25 slew violations
    [INFO FLW-0948] After the second slew repair: 0 slew violations, setup WNS -6.2 ps, hold WNS 5.0 ps
    [INFO FLW-0949] After timing repair: 0 slew violations, setup WNS 0.8 ps, TNS 0.0 ps, hold WNS 5.0 ps

.. list-table:: Global route, full-2 against full-3
   :header-rows: 1

   * - Figure
     - full-2
     - full-3
   * - Setup WNS, SS
     - +1.54 ps
     - +0.8 ps
   * - Hold WNS
     - +4.99 ps
     - +5.0 ps
   * - Slew violations (150 ps)
     - not counted
     - 0
   * - M2, M3 usage
     - 54.2%, 44.9%
     - 51.1%, 41.7%
   * - Wire length
     - not recorded
     - 507,093 um

Detailed route and first sign-off
---------------------------------

The detailed router on 14 threads converged in 7 passes and 2 h 13 min
(peak 23.8 GB), a little faster than full-2 (2 h 17 min on 12)::

    [INFO DRT-0199]   Number of violations = 19924.
    [INFO DRT-0199]   Number of violations = 2700.
    [INFO DRT-0199]   Number of violations = 1843.
    [INFO DRT-0199]   Number of violations = 40.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.

The flow's final report read setup +2.38 ps, TNS 0, and no slew or
capacitance violation. The whole ``signoff run`` on that GDS (16 min on 12
threads) ended::

    FAIL  slack        33 of 36 items passed, 268 s
            fail setup/func/SS: -0.001421 ns (at least 0), out_ready[0] to g_lane[0].u_lane/u_queue/level_q[2]$_SDFF_PN0_/D; 1 of 23042 endpoints miss, by 0.001421 ns in all
            fail hold/func/FF: -0.00414 ns (at least 0), u_demux/write_entry_q[19]$_DFF_P_/QN to g_lane[0].u_fifo/g_entry[2].word_q[9]$_DFF_P_/SI; 18 of 22994 endpoints miss, by 0.0298 ns in all
            fail hold/shift/FF: -0.00414 ns (at least 0), u_demux/write_entry_q[19]$_DFF_P_/QN to g_lane[0].u_fifo/g_entry[2].word_q[9]$_DFF_P_/SI; 18 of 22936 endpoints miss, by 0.03279 ns in all
    FAIL  record       19 of 20 items passed, 0 s
            fail wire_length_um: 4.0448e+05, recorded as 4.2803e+05 (within 8.56e+03)
    SIGNOFF FAIL match_slice (not signed off): 27 passed; failed: slack, record; not applicable: frozen, antenna, rebuilt, levels, faults

Both of full-2's misses are gone::

    PASS  clocks       16 of 16 items passed, 672 s
    PASS  electrical   13 of 13 items passed, 262 s
            pass slew/func/TT: 49.69 ps (at most 60), g_lane[2].u_lane/u_filter/g_window[8].window_q[19]$_DFF_P_/CLK; 0 of 10947 pins over
            pass slew/func/SS: 0 pins over; worst u_context/_613_/A1 0.1426 ns (at most 0.15)
            pass port_skew/func/SS/core_clk: 0.036073 ns (at most 0.04444), g_lane[2].u_lane/u_queue/level_q[21]$_SDFF_PN0_/CLK at 0.6525, mean 0.6164

The record check compares with runs/signoff.csv, which full-2 wrote; the
wire is 5.5% shorter now, so that file is written again by the run of
record. The egress delay stage raised the worst port register's distance
from the mean from 22.3 ps (full-2) to 36.1 ps at SS, against 44.4 ps.

The hold misses are scan hops between neighbouring FIFO registers of the
demux and lane 0, on the new stripes, where the flow's repair had seen
+5 ps on its own estimates. The setup miss is the ``out_ready`` class again,
on a level register of the lane 0 queue.

Our own clock transition check on the same database (``check-clock-slew``,
the specification's 100 ps on every register, clock gate and macro clock
pin)::

    PASS  clock transition at SS: 11176 clock pins, worst 59.5 ps, at most 100 ps
    PASS  clock transition at FF: 11176 clock pins, worst 48.7 ps, at most 100 ps

against 167.0 ps and 147.0 ps on full-2's final database.

Route repair
------------

For the slack misses the flow got a stage after the detailed route
(``make route-repair``). It reads the filled database of the route stage
with an extraction made in a session of its own, repairs setup and hold on
it, legalizes with the unchanged cells locked, destroys the wires of the
touched nets, routes them and places the fill again. On full-3::

    [INFO FLW-0980] Routed database, extracted: setup WNS -5.7 ps, TNS -13.0 ps, 7 endpoints; hold WNS -5.6 ps, 20 endpoints; 0 slew violations
    [INFO RSZ-0051] Resized 8 instances: 5 up, 0 up match, 0 down, 3 VT
    [INFO RSZ-0032] Inserted 80 hold buffers.
    [INFO FLW-0980] After repair, touched nets estimated: setup WNS 3.3 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 0 slew violations
    [INFO FLW-0981] 80 instances added, 176 nets to route again

Its own extraction reads a little worse than sign-off's (-5.7 against
-1.4 ps setup, -5.6 against -4.1 ps hold), so its margins hold with some to
spare. The first attempt extracted in the repair session itself, and the
detailed router then read 694,344 violations at 30% of its first pass, as
the first ECO attempt of full-2 had (725,682); we stopped it. With the
extraction in a session of its own the first pass ended at 2,087. The
router still works through the whole die (38 min for the first pass on 14
threads), and the second pass ended at 1,934.

That run ended at the session's stop. It was run again from the same
filled database on 14 threads (a83e7cd's script; the check that it added
for a database with nothing to repair does not apply here) and repeated
the same figures: the same 8 resized cells, 80 hold buffers and 176 nets,
2,087 violations after the first pass and 1,934 after the second. The
pass counts follow the full route's (19,924, 2,700, 1,843, then 40 in the
fourth pass), so the second pass was not a sign of slow convergence: the
router works through the whole die in each pass, whatever the change.
Then, 2 min 40 s into the third pass, the router stopped::

    [ERROR DRT-1231] Pin g_lane\[1\].u_lane/u_queue/g_bank\[0\].g_entry\[11\].entry_q\[4\]$_DFF_P_/SE does not have access point
    Error: route_repair.tcl, 123 DRT-1231

The pin is the scan enable input of a queue register, on net
``net13537``; whether that net was among the 176 was not recorded. The
stage now catches DRT-1231, removes the wires of each
net named in it and routes again, at most three times, as the ECO script
does. That version has not run yet. No route repair result, final stage or
sign-off exists for full-3 beyond the first sign-off above, and the four
rows of signoff/pending stay.

Other events
------------

* When the build folder of this run was moved into the place of full-2's,
  the next ``make`` found the clock tree's inputs changed, because the
  stage hashes contain the absolute paths of earlier stamps, and it started
  the clock tree again. We stopped it within a minute; it had removed
  4_1_cts.odb and 4_cts.odb. We wrote the stamps of the clock tree, global
  route and route stages again from their hashes, as the databases were
  those of the same inputs. The hashes now take file names without their
  folders (flow/flow.mk).
* The views of the base were rebuilt from this run's final database
  (``make views-base``, 11 min on 3 sessions) and read back.
