Clean-checkout run clean-1: the base's run of record
=====================================================

Run clean-1 is ``make signoff`` as one command on a fresh clone of commit
1e7328f, with build/ an empty folder, on a machine with nothing else
running but a CI run (``.ci/run`` on another clone, 8 threads) in its
first 14 minutes. The RTL is 810858b's. The flow's thread counts are the
committed defaults: 8 to placement, 4 for the clock tree, global route and
final stages, 14 for the detailed route, and 12 for the sign-off run.

It answers whether the base signs off from the committed files alone. Full-4,
which signed off in an earlier session, started from a placed database of an
earlier commit, with its margins given on make's command line; this run
rebuilds everything from the RTL.

``make signoff`` goes on to the ECO revision after the base's checks. That
part could not finish within the working session; what it did before its
detailed route is listed at the end.

Time by stage
-------------

From the stamps and the flow's logs (``genElapsedTime.py`` for the
elapsed time of each step):

.. list-table::
   :header-rows: 1

   * - Stage
     - Start
     - Time
   * - Synthesis, floorplan, placement and their checks
     - 11:09:50
     - 27 min (synthesis 2 min 10 s, floorplan 1 min, global placement 14 min, detailed placement 2 min)
   * - Clock tree
     - 11:36:47
     - 10 min 47 s
   * - Global route with its repairs
     - 11:47:35
     - 26 min 14 s
   * - Detailed route (14 threads)
     - 12:13:50
     - 2 h 23 min (the router 2 h 16 min, peak 22.9 GB)
   * - Route repair stage (extraction and check)
     - 14:37:01
     - 3 min 5 s
   * - Final report and GDS
     - 14:40:07
     - 7 min 53 s
   * - Whole ``signoff run`` (12 threads)
     - 14:48:01
     - 15 min 20 s
   * - ``make checks checks-bad``
     - 15:03
     - 22 min

The base took 3 h 54 min from the RTL to SIGNOFF PASS, and 4 h 15 min
with our checks and their bad inputs.

Placement to global route
-------------------------

Global route, in the flow's view::

    [INFO FLW-0948] After the second slew repair: 0 slew violations, setup WNS 5.2 ps, hold WNS 12.0 ps
    [INFO FLW-0949] After timing repair: 0 slew violations, setup WNS 5.2 ps, TNS 0.0 ps, hold WNS 12.0 ps

the same figures as full-4 (experiment margins-1).

Detailed route
--------------

Seven passes on 14 threads, with counts close to full-4's but not the same
(full-4: 19,686, 2,850, 1,792, 61, 2, 2, 0)::

    [INFO DRT-0199]   Number of violations = 19717.
    [INFO DRT-0199]   Number of violations = 2795.
    [INFO DRT-0199]   Number of violations = 1909.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 406360 um.
    [INFO DRT-0267] cpu time = 27:23:38, elapsed time = 02:16:44, memory = 18935.37 (MB), peak = 22856.41 (MB)

The clock tree and global route logs equal full-4's but for paths, yet the
databases differ in bytes, and the router's first pass already differs, so
this run is not a copy of full-4.

The route repair stage read both met on its own extraction and kept the
routed database::

    [INFO FLW-0980] Routed database, extracted: setup WNS 3.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 2.3 ps, 0 endpoints; 0 slew violations
    [INFO FLW-0982] Setup and hold met on the extraction: nothing to repair

Sign-off
--------

The whole ``signoff run signoff/match_slice.toml -j 12`` on the final
database and GDS, with signoff/pending empty::

    PASS  electrical   13 of 13 items passed, 232 s
    PASS  slack        36 of 36 items passed, 240 s
    PASS  clocks       16 of 16 items passed, 530 s
    PASS  ir           2 of 2 items passed, 834 s
    PASS  drc          3 of 3 items passed, 877 s
    PASS  mutants      2 of 2 items passed, 918 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found every main figure within 2% of runs/signoff.csv,
which full-4 wrote; the file was not rewritten.

.. list-table:: Slack by mode and corner, sign-off (ps)
   :header-rows: 1

   * - Mode, corner
     - Setup WNS
     - Hold WNS
     - Full-4, setup and hold
   * - func SS
     - +11.85
     - +18.67
     - +13.32, +17.86
   * - func TT
     - +113.84
     - +9.73
     - +114.82, +9.38
   * - func FF
     - +169.97
     - +2.28
     - +168.76, +2.12
   * - shift SS
     - +282.67
     - +20.96
     - +282.94, +20.14
   * - shift TT
     - +479.38
     - +9.73
     - +479.50, +9.38
   * - shift FF
     - +590.26
     - +2.28
     - +590.24, +2.12

No endpoint misses, so TNS is 0 in every mode and corner. The shift setup
figure is the worst of the output and register paths (the register paths
read +334.4 ps at SS). The worst paths::

    pass setup/func/SS: 0.011849 ns (at least 0), out_ready[2] to g_lane[2].u_lane/u_queue/slot_q[0][38]$_DFF_P_/D
    pass hold/func/SS: 0.018672 ns (at least 0), out_ready[2] to g_lane[2].u_lane/u_queue/read_low_q$_SDFF_PN0_/D
    pass hold/func/FF: 0.002282 ns (at least 0), g_lane[0].u_lane/u_encoder/half_count_q[6]$_DFF_P_/QN to g_lane[1].u_lane/u_filter/g_window[7].window_q[0]$_DFF_P_/SI
    pass output_setup/shift/SS: 0.28267 ns (at least 0), u_demux/write_valid_q[0]$_SDFF_PN0_/QN to in_ready[0]
    pass setup/shift/SS: 0.33437 ns (at least 0), g_lane[2].u_fifo/g_entry[3].word_q[60]$_DFF_P_/QN to g_lane[2].u_lane/u_config/write_pending_q$_SDFFE_PN0P_/D
    pass hold/shift/FF: 0.002282 ns (at least 0), g_lane[0].u_lane/u_encoder/half_count_q[6]$_DFF_P_/QN to g_lane[1].u_lane/u_filter/g_window[7].window_q[0]$_DFF_P_/SI

The worst hold path in both modes at FF is the same scan hop, into the
``SI`` pin of a filter window register, as in full-4.

Transition, clocks and supplies::

    pass slew/func/SS: 0 pins over; worst u_context/_446_/A1 0.1416 ns (at most 0.15)
    pass slew/func/TT: 48.857 ps (at most 60), g_lane[2].u_lane/u_filter/g_window[6].window_q[15]$_DFF_P_/CLK; 0 of 10947 pins over
    pass port_skew/func/SS/core_clk: 0.040624 ns (at most 0.04444), g_lane[1].u_lane/u_queue/level_q[24]$_SDFF_PN0_/CLK at 0.6494, mean 0.6088; 0 of 321 port registers over
    pass port_skew/func/SS/pkt_clk: 0.018135 ns (at most 0.0625), g_lane[1].u_fifo/write_count_q[1]$_SDFFE_PN0P_/CLK at 0.4941, mean 0.5123; 0 of 148 port registers over
    pass drop/VSS: 1.0997 % (at most 3), 7.7 mV at core_clk_delay18 (51.921, 27)
    pass drop/VDD: 0.718 % (at most 3), 5.03 mV at clkbuf_4_4__f_core_clk_tap_lane1_net_regs (149.742, 39.15)
    pass total: 91.57 mW on the run test=workload, mode func, corner TT

.. list-table:: Figures of clean-1 (sign-off unless named)
   :header-rows: 1

   * - Figure
     - clean-1
     - full-4
   * - Die
     - 316.224 x 82.08 um
     - the same
   * - Placed standard cells
     - 57,523
     - 57,523
   * - Cell area
     - 8,783.2 um2
     - 8,783.2 um2
   * - Utilization of the core less macros (our check, final database)
     - 57.47% (51.89% at the floorplan, against the 52% start)
     - not recorded
   * - Wire
     - 406,361 um
     - 406,364 um
   * - Data transition, worst at SS
     - 141.6 ps
     - 141.6 ps
   * - Clock transition at TT
     - 48.9 ps
     - 49.1 ps
   * - Clock transition at SS and FF (our check)
     - 58.3 ps and 47.7 ps
     - 58.4 ps and 47.9 ps
   * - Port skew, core_clk at SS
     - 40.6 ps (limit 44.4)
     - 40.4 ps
   * - IR drop, worst rail
     - 1.10% (VSS)
     - 1.10%
   * - Power on the workload
     - 91.57 mW
     - 91.57 mW
   * - Hold buffers (our check)
     - 2.37% of cell area
     - 2.37%

Own checks
----------

``make checks`` on the final database (from the run's log)::

    PASS  no X or Z on in_ready, out_valid or scan_out
    PASS  latency fixed at 5 cycles, limit 8
    PASS  SLVT share of logic cells 0.00%, limit 25%
    PASS  hold buffer area 2.37%, limit 7%
    PASS  utilization 57.47% (52% at the floorplan)
    PASS  16 chains of at most 800 flops cover every scan flop, and every bit shifts through in order
    PASS  21 groups reported; the limit on port registers is the sign-off clocks check's
    PASS  clock transition at SS: 11176 clock pins, worst 58.3 ps, at most 100 ps
    PASS  clock transition at FF: 11176 clock pins, worst 47.7 ps, at most 100 ps

``make checks-bad`` then saw each check fail on its bad input (15:03 to
15:25 for both targets)::

    FAIL  3123 samples with X or Z on a control output
    FAIL  latency from the lane buffer exit must be fixed and at most 8 cycles
    FAIL  SLVT share of logic cells 39.99%, limit 25%
    FAIL  hold buffer area 9.60%, limit 7%
    FAIL  tests/cases/checks/not_a_database.odb is not an OpenROAD database
    FAIL  compared 12365 scan_out bits and every flop after each of 1456 edges, 1412 flop values wrong
    FAIL  tests/cases/checks/not_a_database.odb is not an OpenROAD database
    FAIL  clock transition at FF: 13 of 11176 clock pins over 100 ps, first {g_lane[0].u_lane/g_machine[0].u_machine/u_table/u_macro/clk} ...
    every check failed on its bad input

The two ``not_a_database`` lines are the utilization and clock-group
checks, whose bad input is a file that is not a database.

Views of the base
-----------------

``make -j 3 views-base`` in the same clone, after the base's checks
(15:38 to 15:50, beside the ECO's detailed route and a CI run), wrote the
base's views from clean-1's final database and read each back in a fresh
session (read_check.log)::

    PASS  match_slice.lef: macro match_slice, 316.224 x 82.080 um, 327 signal pins, supplies VSS (15 shapes), VDD (15 shapes), obstructions on LVTN LVTP RVTN RVTP M1 M2 M3 M4 M5 M6 M7
    PASS  match_slice_func_SS.lib: library match_slice_func_SS, cell match_slice at 0.63 V, 327 signal pins, supplies {VSS VDD}, arcs setup_rising 109 hold_rising 89 rising_edge 217 min_clock_tree_path 2 max_clock_tree_path 2
    PASS  match_slice_func_FF.lib: (the same pins and arcs at 0.77 V)
    PASS  match_slice_shift_SS.lib: library match_slice_shift_SS, cell match_slice at 0.63 V, 327 signal pins, supplies {VSS VDD}, arcs setup_rising 95 hold_rising 2 rising_edge 217 min_clock_tree_path 2 max_clock_tree_path 2
    PASS  match_slice_shift_FF.lib: (the same pins and arcs at 0.77 V)
    PASS  match_slice.v with the SS libraries: 57536 cells, 327 signal ports, supply ports {}, match_slice_SS.spef annotates every loaded driver (826 without a load), match_slice_func.sdc: clocks core_clk pkt_clk, worst setup slack 11.8 ps, worst hold slack 18.7 ps
    PASS  match_slice.v with the FF libraries: 57536 cells, 327 signal ports, supply ports {}, match_slice_FF.spef annotates every loaded driver (826 without a load), match_slice_shift.sdc: clocks core_clk pkt_clk, worst setup slack 590.3 ps, worst hold slack 2.8 ps
    PASS  match_slice_pg.v with the SS libraries: 88338 cells, 327 signal ports, supply ports {VDD VSS}
    PASS  match_slice.gds: 1 top cell match_slice, 316.224 x 82.080 um, 190 cells, 2 without shapes (fakeram7_256x34 fakeram_256x64)
    PASS  signal ports agree: lef.txt liberty_func_FF.txt liberty_func_SS.txt liberty_shift_FF.txt liberty_shift_SS.txt netlist_match_slice.txt netlist_match_slice_pg.txt

The folder paths are shortened here. The SS SPEF view equals the sign-off
extraction in each of its 3,347,322 lines once the date and divider lines
are left out and the escaping of ``/`` is undone (a line-by-line
comparison in a Python session). The integration notes take its figures
from these views.

The ECO part, unfinished
------------------------

After the base's checks, ``make signoff`` went on to ``make eco`` on
clean-1's final database at 15:25. Its first round, in the script's view
at the ECO's targets on clean-1's sign-off extraction::

    [INFO FLW-0990] Start database at the ECO's targets: setup WNS 3.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 1 endpoints; 2632 slew violations
    [INFO RSZ-0039] Resized 513 instances.
    [INFO RSZ-0038] Inserted 2183 buffers in 1278 nets.
    [INFO FLW-0995] Transition round 1: 9 drivers of pins over the target less the margin
    [INFO FLW-0995] Transition round 2: 2 drivers of pins over the target less the margin
    [INFO FLW-0990] After transition repair: setup WNS -47.5 ps, TNS -1641.4 ps, 78 endpoints; hold WNS -8.1 ps, 4 endpoints; 0 slew violations
    [INFO FLW-0990] After setup repair: setup WNS 1.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS -8.1 ps, 5 endpoints; 0 slew violations
    [INFO RSZ-0032] Inserted 36 hold buffers.
    [INFO FLW-0990] After hold repair: setup WNS 1.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 0 slew violations
    [INFO FLW-0991] ECO: 2220 instances added, 4813 nets to route again

The two drivers left in round 2 are SDFHx1 flops of filter window
registers, which have no stronger twin; at the full 100 ps target no pin
is over. The figures are close to eco-2's on full-4 (2,254 added, 4,858
nets). Its detailed route started at about 15:31 and was still running
when this record was written; the end of the working session stops it
about two hours short of its end, so the ECO revision has no result from
this run.

Layout
------

.. image:: images/clean_1_final.png

The final database, drawn by scripts/layout_picture.tcl: the 13 macros in
one row across the middle of the core, with the standard cells in the
bands above and below them and in the channels between them.
