Second full pass
================

Run full-2 is the frozen RTL (1455284) through the flow of 1c59168, from the
floorplan to GDS and the whole ``signoff run``. It differs from full-1 in one
setting: the macro channels no longer carry a placement density cap. Each
stage up to global route ran with 8 threads, detailed routing with 12.

Why the caps went
-----------------

In full-1 the bands beside the macro row were packed to 80 to 97% while the
channels between the macros held 1 to 5% (cell area over free area in bins
of 10 x 4.32 um, read from 5_1_grt.odb). Global placement's log shows the
cause: it counted each channel blockage, whose density cap was 0.5, as a full
blockage, and then raised its own target::

    [INFO GPL-0017] Fixed instances area:        13932.735 um^2
    [INFO GPL-0019] Utilization:                    79.757 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.8000.

The macros take 8,801.9 um2 of that fixed area. Without the caps the same
placement reads::

    [INFO GPL-0017] Fixed instances area:        11133.113 um^2
    [INFO GPL-0019] Utilization:                    62.739 %
    [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
    Automatically adjusting to uniform density 0.6300.

and after global placement the bands hold 55 to 69% and the channels 22 to
56% (the same bins). The macro row stays where it was (y = 28.08 um), since
``macros.tcl`` already sized the bands on the assumption that the channels
take their share.

Placement and clock trees
-------------------------

Placed, with ideal clocks: WNS +1.10 ps, TNS 0 (full-1: +20.2 ps; the cells
in the channels have longer wires to the bands). The clock trees
(``cts_trunk.tcl``, ``cts_repair.tcl``) built the same groups as before::

    [INFO FLW-0953] core_clk lane1: 1225 sinks around (164.0, 23.4) um, 1 arm buffers
    [INFO FLW-0953] core_clk north: 399 sinks around (96.8, 74.5) um, 2 arm buffers
    [INFO FLW-0953] core_clk lane0: 670 sinks around (65.5, 28.3) um, 2 arm buffers
    [INFO FLW-0953] core_clk lane2: 904 sinks around (247.4, 24.8) um, 2 arm buffers
    [INFO FLW-0953] pkt_clk fifo0: 31 sinks around (70.6, 78.6) um, 2 arm buffers
    [INFO FLW-0953] pkt_clk fifo1: 164 sinks around (142.1, 76.0) um, 1 arm buffers
    [INFO FLW-0958] Delay buffer step 27.6 ps

(a sink here is a register or a clock gate; ``pkt_clk`` found sinks only in
the spans of lanes 0 and 1, so it got two groups). Repair after the tree at both corners
left setup at +1.18 ps and hold at +3.48 ps in the flow's view, with 1,070
hold buffers (full-1: -4.8 ps, -31.7 ps and 1,544).

Global route
------------

No overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              277661        150381           54.16%             0 /  0 /  0
    M3              495008        222288           44.91%             0 /  0 /  0
    M4              459049        171451           37.35%             0 /  0 /  0
    M5              536090         91576           17.08%             0 /  0 /  0
    M6              479672        103331           21.54%             0 /  0 /  0
    M7              547833          7130            1.30%             0 /  0 /  0
    Total          2795313        746157           26.69%             0 /  0 /  0

Repair after global route added 15 slew buffers and 247 hold buffers. The
flow then read setup WNS +1.54 ps, TNS 0 at SS (worst: ``out_ready[0]`` into
a lane 0 queue slot) and hold +4.99 ps at FF, with the func and shift paths
timed together. 55,949 cells without taps, 59,261 with them.

Our clock group script on this database, at SS with parasitics estimated
from placement:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Spread (ps)
     - Furthest from mean (ps)
   * - Egress, lane 0 / 1 / 2
     - 66 each
     - 10.5 / 11.4 / 14.1
     - 8.3 / 7.8 / 12.4
   * - Egress, all lanes
     - 198
     - 50.4
     - 29.8
   * - Ingress, capturing ``in_*``
     - 122
     - 17.9
     - 11.5
   * - Ingress, launching ``in_ready``
     - 29
     - 20.0
     - 10.6
   * - FIFO write side, lane 0 / 1 / 2
     - 679 each
     - 36.4 / 18.9 / 22.5
     - 25.5 / 11.3 / 11.8
   * - Table inputs, per machine
     - 102 each
     - 31.4 to 56.7
     - 18.6 to 37.2

Detailed route
--------------

The router (12 threads) ended with no violation after 7 passes, in 2 h 17 min
(full-1: 3,659 violations left after 3 passes and 2 h 51 min on 8 threads):

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
   * - 0
     - 29.7
     - 20,028
   * - 1
     - 43.1
     - 3,030
   * - 2
     - 31.9
     - 1,889
   * - 3
     - 20.4
     - 52
   * - 4
     - 3.3
     - 3
   * - 5
     - 0.2
     - 3
   * - 6
     - 8.3
     - 0

Pass 0 left almost as many violations as in full-1 (20,028 against 23,960),
most of them again M2 end-of-line keep-outs at the cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    261      0    220      0      9      0      2      0
    EOL                  0    888      0    103      0    107      0     14      0      1      0      0
    Metal Spacing      131    397      0    959      0    504      0    136      0      7      0      1
    Recheck             18   3983      0   2582      0    652      0     72      0      4      0      0
    Short                0   1362     47    356     14    372     31     96      1     15      0      0
    eolKeepOut           0   5664      0    415      0    547      0     54      0      3      0      0

but with free room around the cells the later passes cleared them, where in
full-1 they stuck. The first pass is therefore no good judge of convergence
here; the pass 2 count is (1,889 against 3,659).

Final database and sign-off
---------------------------

.. image:: images/full_pass_2_final.png

The picture shows the cells of the final database (fill and supply nets
hidden): the channels between the macros now carry logic like the bands.
The final step (fill, extraction, ``6_final.odb``) and the GDS followed
without changes. The flow's own report on the extracted database read setup
WNS +2.69 ps and TNS 0 at SS, and 67 pins over the 150 ps slew limit at SS.

``signoff run signoff/match_slice.toml -j 12 --record`` on this database took
16 minutes and ended::

    FAIL  clocks       14 of 16 items passed, 581 s
            fail slew/func/TT: 62.466 ps (at most 60), g_lane[2].u_lane/u_filter/g_window[7].window_q[1]$_DFF_P_/CLK; 10 of 10929 pins over
            fail slew/shift/TT: 62.466 ps (at most 60), g_lane[2].u_lane/u_filter/g_window[7].window_q[1]$_DFF_P_/CLK; 10 of 10929 pins over
    FAIL  electrical   7 of 13 items passed, 246 s
            fail slew/func/SS: 67 pins over; worst scan_out[6] 0.2095 ns (at most 0.15), scan_out[10] 0.1792 ns (at most 0.15)
            fail slew/func/TT: 3 pins over; worst scan_out[10] 0.1744 ns (at most 0.15), scan_out[6] 0.1575 ns (at most 0.15)
            fail slew/func/FF: 1 pins over; worst scan_out[10] 0.172 ns (at most 0.15)
            fail slew/shift/SS: 67 pins over; worst scan_out[6] 0.2095 ns (at most 0.15), scan_out[10] 0.1792 ns (at most 0.15)
            fail slew/shift/TT: 3 pins over; worst scan_out[10] 0.1744 ns (at most 0.15), scan_out[6] 0.1575 ns (at most 0.15)
            fail slew/shift/FF: 1 pins over; worst scan_out[10] 0.172 ns (at most 0.15)
    SIGNOFF FAIL match_slice (not signed off): 26 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed: lock, design, bench, coverage, mutants, gatesim,
size, equiv, rtl, structure, crossings, placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, sdc, constrained,
exceptions and goals. frozen, rebuilt, levels and faults have nothing to
judge here, the kit has no antenna rules, and record had no figures to
compare with (this run wrote runs/signoff.csv). Both misses are now rows of
signoff/pending, with these figures. A second whole run on the same database
(``-j 8``, 24 minutes while CI shared the machine), with those rows in place,
ended::

    OPEN  electrical   7 of 13 items passed, 329 s
    OPEN  clocks       14 of 16 items passed, 738 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN match_slice (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures (report.json of this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 316.224 x 82.08 um, 311.904 x 77.76 um
   * - Placed cells (no taps, no fill), cell area
     - 55,949, 8,667.4 um2
   * - Wire length, vias, router violations
     - 428,032 um, 615,765, 0
   * - DRC deck, LVS
     - 0 violations (58 of 288 windows; 21,058 markers of rules that stock blocks break too, not judged), clean
   * - Power on the workload at 888.8 ps
     - 91.7 mW, 78.3 mW of it the macros' stated power
   * - Static IR drop
     - VSS 1.84% (12.9 mV), VDD 0.82% (limit 3%)
   * - Port register skew, func
     - core_clk 22.3 ps (limit 44.4), pkt_clk 15.5 ps (limit 62.5) at SS

Worst slack in each mode and corner (sign-off's reports, ``timing/MODE/CORNER``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), worst path
     - Hold (ps), worst path
   * - func, SS
     - +2.7, ``u_core_reset_core/sync_q`` to ``g_lane[2].u_lane/u_config/table_wdata_q[41]``
     - +11.0, ``out_ready[2]`` to ``g_lane[2].u_lane/u_queue/level_q[9]``
   * - func, TT
     - +111.3, ``out_ready[2]`` into the lane 2 queue
     - +4.0, ``out_ready[2]`` to ``g_lane[2].u_lane/u_queue/level_q[9]``
   * - func, FF
     - +164.3, ``out_ready[2]`` into the lane 2 queue
     - +1.1, ``out_ready[2]`` to ``g_lane[2].u_lane/u_queue/row_q[6]``
   * - shift, SS
     - +265.0, ``u_demux/write_valid_q[0]`` to ``in_ready[0]``
     - +8.4, ``scan_in[5]`` into lane 1's filter
   * - shift, TT
     - +457.4, same path
     - +8.9, between two window registers of lane 0
   * - shift, FF
     - +567.6, same path
     - +1.1, ``scan_in[1]`` into lane 0's queue

TNS is 0 in every mode and corner. Hold is thin on the ``out_ready``
capture registers and the scan inputs, where the flow repaired to its 5 ps
margin and no further.

The misses:

* Clock slew at TT: 10 register clock pins reach 62.5 ps against 60. The
  ten are not yet traced one by one. In a flow session at SS on the final
  SPEF, 128 register clock pins exceed 75 ps, all on 13 leaf nets of 9 to 13
  pins driven by BUFx8: each is the leaf that ``cts_repair.tcl`` hung a
  table or context macro on, whose clock pin adds a long wire. The same
  wires give three table macros' clock pins 162 to 167 ps at SS. The worst
  pin at TT (``g_window[7].window_q[1]`` of lane 2) is not on one of those
  leaves and reads 67.8 ps at SS in that session.
* Data slew: 67 pins over 150 ps at SS in both modes, 3 at TT, 1 at FF. Four
  are ``scan_out`` ports (up to 209.5 ps), driven straight from the last
  flop of a chain over a long wire; three are the macro clock pins above;
  the rest are nets in ``u_context``, ``u_config``, ``u_filter``,
  ``u_feeder`` and ``u_encoder``.

ECO trial on the routed database
--------------------------------

``make eco-trial`` on 6_final.odb with its SPEF read at both corners (the
flow's SDC, which times the func and shift paths together at the func
period)::

    [INFO FLW-0970] Routed database at the ECO's targets: setup WNS -9.3 ps, TNS -276.1 ps, hold WNS -6.2 ps, 64 hold and 3841 slew violations
    [INFO RSZ-0034] Found 531 slew violations.
    [INFO RSZ-0039] Resized 210 instances.
    [INFO RSZ-0038] Inserted 701 buffers in 529 nets.
    [INFO RSZ-0046] Found 66 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 63 hold buffers.
    [INFO FLW-0971] ECO: 764 cells added (55.5 um2), 210 resized, 76 moved, 0 removed of 59274 placed; added and moved are 1.42% of the placed instances

At 10 ps of hold uncertainty and 100 ps on data nets the routed database has
66 hold endpoints and 531 nets to mend. Repair added 764 cells and moved 76
placed ones: 1.42% of the placed instances against the 3% cap, so the room
is there and the floorplan keeps its settings. The script's figures after
the repair (setup -12.5 ps, hold -52.4 ps, 179 hold and 1,077 slew
violations) are not comparable with those before it: ``estimate_parasitics
-global_routing`` replaces the SPEF on every net, not only on the new ones.
The real ECO has to route the new cells and extract again.

Own checks
----------

``make checks`` on the final database (its netlist and SPEF) passed: no X or
Z on ``in_ready``, ``out_valid`` or ``scan_out`` after reset (RTL and final
netlist), latency fixed at 5 cycles on basic, span and workload, SLVT 0 of
55,949 logic cells, hold-buffer area 1.11%, utilization 51.74% at the
floorplan and 56.72% at the final database, 16 chains of at most 800 flops
with every bit shifted through in order on the final netlist, and the clock
groups (21 groups reported).

``make checks-bad`` first failed on the final database: the planted SLVT
database (two logic cells in five swapped, 39.99% of the logic cells) read
18.46% and passed, because the check counted the 61,972 fill cells in the
share. The check now judges the share of logic cells, the only ones with a
Vt to choose, and prints the share of all standard cells beside it. Run
again on the final database, ``make checks-bad`` saw every check fail on its
bad input::

    FAIL  3123 samples with X or Z on a control output
    FAIL  latency from the lane buffer exit must be fixed and at most 8 cycles
    FAIL  SLVT share of logic cells 39.99%, limit 25%
    FAIL  hold buffer area 8.44%, limit 7%
    FAIL  tests/cases/checks/not_a_database.odb is not an OpenROAD database
    FAIL  compared 12191 scan_out bits and every flop after each of 1444 edges, 1402 flop values wrong
    FAIL  tests/cases/checks/not_a_database.odb is not an OpenROAD database

ECO on the routed database: first attempt
-----------------------------------------

``flow/scripts/eco_route.tcl`` was written to mend the two misses and ran
once, as the hook of the fill step (so that its result would replace
6_1_fill.odb). On the extracted database it first read the same state as
sign-off::

    [INFO FLW-0980] Routed database: setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 0.7 ps, 0 hold and 67 slew violations

then gave each of the 13 macros a BUFx4 clock buffer beside its clock pin,
made 20 leaf drivers whose clock pins exceeded 58 ps at SS BUFx12f (the 13
macro leaves, the gated leaves of lane 2's windows 7, 12, 14 and 15, two
north leaves and one FIFO leaf of ``pkt_clk``), and repaired::

    [INFO RSZ-0034] Found 37 slew violations.
    [INFO RSZ-0038] Inserted 33 buffers in 37 nets.
    [INFO RSZ-0046] Found 77 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 57 hold buffers.
    [INFO FLW-0984] ECO: 125 instances added, 300 nets to route again

The detailed router then read 725,682 violations at 30% of its first pass,
where the full route had read 4,172 at the same point, and the run was
stopped. The script places fill before the router (the flow places it only
after detailed routing); that is the first suspect. The script stays in the
repository, marked as not in the flow, and the final stage is that of
full-2, so the figures above stand. A probe that would separate the two
causes (the router on the unchanged 5_route.odb, which already holds its
fill) was started and stopped during pin access to free the machine for the
second whole sign-off run; it gave no result.

What was not run
----------------

The ECO's database was not finished, extracted or signed off. The ECO trial
figures after repair are estimates (see above). Hand-off views (LEF,
Liberty, netlist, SPEF, SDC) were not written. The ten clock pins over the
limit at TT were not listed one by one (our sessions load only SS and FF).

What we would change
--------------------

* Run the ECO's router before fill, as the flow does, and judge it on a
  probe first: the router on the unchanged routed database.
* Give each macro its clock buffer in ``cts_repair.tcl`` already, so that the
  hold repair after the tree sees the macros' real clock arrival, rather
  than mending it after routing.
* Leave the ``scan_out`` ports a buffer beside the pin: they are the worst
  data slew, on long wires from the last flop of each chain.
* Hold is met with 1.1 ps at FF on the ``out_ready`` capture registers and
  the scan inputs; the hold-margin ECO (10 ps) needs about 60 to 80 hold
  buffers there by both trials.
