Run record-4: the drop counter and scan_en timing, base signed off, ECO revision open
=====================================================================================

Record-4 lays out two changes below the documents, made together: the
ingress drop counter no longer loses drops at a packet reset (RTL), and
shift mode times ``scan_en`` against its 5 ns scan budget (constraints).
It is ``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone
(/work/rec4), which started with an empty build folder and was started
four times (see Starts). The base signs off; the ECO revision of this
base does not.

Causes and fixes
----------------

Drop counter. A drop steps the Gray count ``drop_gray_q`` in
``ingress_demux`` on ``pkt_clk``, and the step reaches ``drop_total_q``
after two ``core_clk`` synchronizer stages and ``drop_step_q``. Both
resets cleared the Gray count (``pkt_clk`` copy) and the core side's
``drop_prev_q`` and ``drop_step_q`` (``core_clk`` copy), at different
times, so a step still crossing when a packet reset came was thrown away
and its count zeroed. The two sides are now cleared by the core reset
alone, each by its own domain's copy (e587c60). The ``pkt_reset`` bench
case now drops beats 100, 350 and 600 ps before the pin falls, at five
``core_clk`` phases, and two beats after the fall while ``in_ready`` is
still high, each followed by a status read. On the old RTL it fails::

   BENCH FAIL lane 0 record 170 (expected.hex line 393): expected b103000a mask ffffffff, got b1030009 (readback source 6 chunk 0 final 1 address 3 data 0009) (test pkt_reset, cycle 2005)

``scan_en`` timing. shift.sdc held ``scan_en`` at 1 by case analysis, so
the input delay that common.sdc gives it timed nothing, and no mode
checked its paths to the 10,947 scan flops and 216 clock gates. The case
analysis is gone from shift mode (func mode still holds ``scan_en`` at 0),
and flow.sdc keeps the hold checks of ``scan_en`` against both clocks so
that the flow repairs what shift mode checks. Timing it showed a fault of
the layout: placement had buffered ``scan_en`` along one Steiner tree, a
chain of about 60 buffers with 4.9 ns from the port to the furthest pin.
On the first start's clock-tree database (estimated parasitics, SS)
shift setup from ``scan_en`` was -64.0 ps. flow/scripts/scan_enable_tree.tcl
(PRE_RESIZE_TCL, 3ef1bd5) now takes out the 537 placement buffers and
drives the 11,163 pins through three levels of buffers over location
groups of at most 32 and 8; on the second start's clock-tree database the
same probe read +4,107.8 ps of setup at SS and +20.1 ps of hold at FF
from ``scan_en``, its pins 0.6 ns from the port at SS.

Egress delay stages. With the new placement the clock tree's egress step
(cts_repair.tcl) found lane 1's 107 egress registers 13.0 ps short of
their aim and, rounding over a 25 ps step, gave them a stage that adds
about 37 ps: they came +40.7 ps from the ``core_clk`` mean (port skew limit
44.4 ps), and ``out_ready[1]``'s hold path into the lane 1 queue was left
56 ps short after the tree, which repair could not mend. Each stage is
now measured and taken out again when it leaves the registers further
from their aim (d6fb86d): lane 1 keeps none (+2.0 ps), lanes 0 and 2 one
each (+20.9 and +22.3 ps), and hold repair after the tree ended at its
12 ps margin.

Net names. The scan_en tree named each net like its buffer. The written
Verilog cannot hold both (Yosys: ``Cannot add cell `\scan_en_tree_0_0'
because a signal with the same name was already created``), and the SPEF's
internal nodes of those 584 nets read as instance pins. The third start's
base sign-off failed rtl, structure, crossings, equiv, power, ir and
parasitics on it. The route repair stage now renames such nets ahead of
its extraction (flow/scripts/route_names.tcl, 3c18124), so the routed
database kept its wires. scan_enable_tree.tcl still gives the names; the
rename belongs there at the next full rebuild.

Crossings in shift mode. With ``scan_en`` free in shift mode, sign-off's
crossings search, which holds ``scan_en`` at 0, found 636 paths from the
ingress and egress inputs (no budget in shift mode, so asynchronous there)
into ``pkt_clk`` and ``core_clk`` registers. During shift ``scan_en`` is
high and every such register takes its scan input, so both sign-off
configurations list these inputs for shift mode with scheme ``other``
and the reason (3d894a4). Sign-off prints them as not verified.

Starts
------

``make signoff SIGNOFF_FLAGS=--release`` ran in /work/rec4 four times.
Each stage runs again only when the content of its inputs changes, so
every start kept the stages that the commits before it had not touched.

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - End
   * - 17:00
     - e587c60
     - stopped at about 17:25, after the probe of shift timing on its
       clock-tree database (the ``scan_en`` chain)
   * - 17:37
     - 3ef1bd5
     - stopped at 18:24 in global route, after the egress hold miss
   * - 18:27
     - d6fb86d
     - placement (rerun for the tree script's message number), clock
       tree 18:39, global route 18:51, detailed route 19:55 (64 min on 14
       threads), base sign-off failed on the net names, stopped at 20:17
   * - 20:23
     - 3c18124
     - route repair, final stages and GDS again (20:29), then the rest
       of ``make signoff`` (below)

The first two starts' synthesis, floorplan and global placement (17:37
start, 3ef1bd5's inputs, unchanged since) are the ones this run used.
Commits that changed only the testbench, model, cases, documents and
runs/signoff.csv were pulled while the run was going (cce058d at 17:51,
cf0f6df at 18:45, 3d894a4 at 20:37, before the base's own
``--release`` run below). The CI run of cf0f6df (.ci/run, empty HOME)
ran beside the third start's detailed route at nice 19 and passed in
483 s.

Base
----

``make signoff`` ran the base's sign-off at 3c18124, before the crossings
entry existed. It failed crossings alone::

   FAIL  crossings    7 of 8 items passed, 103 s
   SIGNOFF FAIL match_slice (not signed off): 28 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/match_slice.toml --release -j 8 --out
build/signoff/match_slice_release`` at 3d894a4, on the same database,
20:39 to 20:51, beside ``make checks checks-bad``::

   figures: ... synth_cells=51387 ... cell_area_um2=8819 wire_length_um=4.1408e+05 power_mw=91.728 period_ns=0.8888 setup_slack_ns=0.009541 hold_slack_ns=0.005694 timed_endpoints=57681 exceptions=12 ...
   SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json has ``"release": true``. ``make checks checks-bad`` passed,
and each check failed on its bad input.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record-3 (1.1)
     - Record-4
   * - Setup, func at SS
     - +12.3 ps
     - +9.5 ps
   * - Setup, shift at SS
     - not recorded here
     - +305.5 ps
   * - Hold at FF (func, shift)
     - +1.6, +1.6 ps
     - +5.7, +5.7 ps
   * - Hold at SS (func, shift)
     - +18.0, +19.4 ps
     - +15.8, +24.7 ps
   * - Worst data transition at SS
     - 141.6 ps
     - 133.7 ps
   * - ``core_clk`` port skew at SS
     - 40.0 ps
     - 27.9 ps
   * - IR drop (VSS, VDD)
     - 1.098%, not recorded here
     - 1.56%, 0.70%
   * - Placed cells, cell area
     - 57,523, 8,783.2 um2
     - 57,714, 8,819.0 um2
   * - Wire length
     - 406,341 um
     - 414,082 um
   * - Timed endpoints, exceptions
     - 46,518, 13
     - 57,681, 12

The route's violation counts were 19,890 / 2,454 / 1,700 / 27 / 2 / 2 / 0
(record-3: 19,996 / 2,786 / 1,828 / 26 / 2 / 2 / 0). The route repair
stage found setup (+21.0 ps) and hold (+5.4 ps) met on its extraction and
repaired nothing.

Base views (``make -j 3 views-base``, 20:52 to 21:05, beside the ECO's
repair and route) passed all 16 read checks, each SDC view equal to
sign-off's slack within 0.01 ps (for example func FF: input hold 8.18 ps,
sign-off 8.18 ps). ``make -j 2 views-correlate-base`` (21:07 to 21:15)
gave the correlation in the integration notes (Model correlation): the
shift models now carry ``scan_en``'s arcs (111 setup and 18 hold arcs,
against 109 and 16), and the derated differences grew to +51.6 ps (input
setup, shift SS) and -56.5 ps (latest output, SS), which set the
margins for the top. The ``make signoff`` run later found the base views
up to date by content hash.

The final layout (scripts/layout_picture.tcl):

.. image:: images/record_4_final.png

ECO
---

``make eco`` ran at 3d894a4 on the base's routed database. Its route took
two attempts (attempt 1 to pass 4 with 50 violations, which moved 12 ECO
cells and released three held nets; attempt 2 ended with 0 violations,
and the check of the routed database found no marker between a routed
net and another). Its own extraction then read setup +6.9 ps and hold
+4.8 ps, with one slew violation left::

   [INFO FLW-0990] After swaps for setup: setup WNS 6.9 ps, TNS 0.0 ps, 0 endpoints; hold WNS 4.8 ps, 0 endpoints; 1 slew violations

The ECO revision's sign-off failed::

   fail setup/func/SS: -0.006049 ns (at least 0), out_ready[1] to g_lane[1].u_lane/u_queue/slot_q[0][49]$_DFF_P_/D; 30 of 23042 endpoints miss, by 0.06625 ns in all
   fail slew/func/SS: 1 pins over; worst clock_macro_buffer8/A 0.1076 ns (at most 0.1)
   figures: ... cell_area_um2=8831.7 wire_length_um=4.1428e+05 power_mw=91.759 period_ns=0.8888 setup_slack_ns=-0.006049 hold_slack_ns=0.004949 ...
   SIGNOFF FAIL match_slice_eco (not signed off): 27 passed; failed: slack, electrical, record

The record check failed on the setup slack, which lies 24.6 ps from the
recorded one. Frozen, routing, drc, lvs, crossings and clocks passed.

What is known of the two misses, not yet traced to the end:

- The ``out_ready`` paths into the queue's output registers are the
  block's tightest window: 500 ps of input delay for setup and 0 for
  hold, with the same logic between. Lane 1's egress registers now sit
  +2.0 ps from the ``core_clk`` mean (no delay stage), so the base's
  setup there is +9.5 ps at SS and its input hold +8.2 ps at FF. The ECO's
  10 ps hold uncertainty needs more delay on those paths, which the
  setup at SS cannot spare. The ECO's own extraction read +6.9 ps where
  sign-off reads -6.0 ps; the cause of that 12.9 ps difference is open.
- ``clock_macro_buffer8`` drives the clock pin of lane 1's fourth table
  macro from a leaf net of the lane 1 tap. Its input transition is
  107.6 ps at SS (96.3 ps at TT), over the ECO's 100 ps, and the ECO keeps
  the clock tree frozen, so its repair does not reach it.

