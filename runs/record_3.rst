Run record-3: release 1.1's run of record, both revisions signed off
=====================================================================

Record-3 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
fresh clone (/work/rec3) with an empty build folder, started at 04:40:11
UTC at 8527fd9. The clone was pulled once, to 0124061 (the ECO route's
corner-spacing fix, eco/eco_route.py and documents only) at 05:57,
while the base's detailed route was running and before the command
reached ``make eco``. No input of a base stage changed, and the Makefiles
were as they were. Run dev-5's tries 5 to 7 and their checks (runs/dev_5.rst;
14 threads to 05:03, then 6 threads, to 05:55) ran beside the base's
synthesis, placement, clock tree, global route and the first two thirds
of its detailed route, so those stage times are upper bounds. From 05:55
on the machine ran the record alone, but for the change list, the layout
picture and the port-clock trace (one thread each, about 08:00).

Base
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Time
   * - Synthesis to placement
     - 04:53
     - 14 min
   * - Clock tree
     - 04:59
     - 5 min
   * - Global route
     - 05:10
     - 11 min
   * - Detailed route (14 threads; dev-5 beside it to 05:55)
     - 06:17
     - 67 min
   * - Route repair, final report, GDS
     - 06:24
     - 7 min
   * - ``signoff run --release`` (12 threads)
     - 06:34
     - 10 min
   * - ``make checks checks-bad``
     - 06:51
     - 17 min

The route took the same violation counts in every pass as dev-1, dev-2,
record-1 and record-2 (19,996 / 2,786 / 1,828 / 26 / 2 / 2 / 0), and the
sign-off figures equal record-2's to the last digit:

.. code-block:: text

   figures: ... placed_cells=57523 cell_area_um2=8783.2 wire_length_um=4.0634e+05 power_mw=91.573 period_ns=0.8888 setup_slack_ns=0.012274 hold_slack_ns=0.001574 ...
   SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json has ``"release": true``. Our checks of the base passed and
each failed on its bad input.

ECO
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Time
   * - Repair (``make eco-repair``)
     - 06:54
     - 3 min
   * - Route (``make eco-route``, 14 threads)
     - 07:35
     - 41 min
   * - Fill, second round, final report and GDS
     - 07:43
     - 8 min
   * - ``signoff run --release`` of the ECO revision
     - 07:52
     - 9 min

The repair added 123 cells and marked 221 nets to route again, as in
record-2. The route (eco/eco_route.py of 0124061) took three attempts,
each in a session of its own, and two checks of the routed database:

.. code-block:: text

   [INFO ECO-ROUTE] 221 touched nets to route; 57511 held nets made special with 1188399 shapes (100 s)
   [INFO ECO-ROUTE] 472139 held shapes on M2 and M3 in 18744 global-routing cells near the nets to route drawn as obstructions as well (110 s)
   [INFO ECO-ROUTE] attempt 1: 84 violations after the last pass (578 s)
   [INFO ECO-ROUTE] attempt 1: 10 ECO cells to move, 5 held nets to release: drop_total_q\[11\], g_lane\[0\].u_lane/u_filter/_01842_, g_lane\[1\].u_lane/u_queue/_2375_, g_lane\[2\].u_lane/u_feeder/net8732, net12218 (583 s)
   [INFO ECO-ROUTE] attempt 2: 1 violations after the last pass (756 s)
   [INFO ECO-ROUTE] attempt 2: each violation left lies against mirrored held metal alone; the check of the routed database judges them (756 s)
   [INFO ECO-ROUTE] attempt 2: the router's check of the routed database found 745 markers, 1 of them between a routed net and another net (.../6_1_eco_route_verify.rpt.2) (1542 s)
   [INFO ECO-ROUTE] attempt 3: the check's 1 markers moved 0 ECO cells and release 1 held nets: g_lane\[0\].u_lane/u_queue/net9262 (134 s)
   [INFO ECO-ROUTE] attempt 3: 1 violations after the last pass (797 s)
   [INFO ECO-ROUTE] attempt 3: the router's check of the routed database found 743 markers, 0 of them between a routed net and another net (.../6_1_eco_route_verify.rpt.3) (2478 s)
   [INFO ECO-ROUTE] attempt 3 routed the design clean (2478 s)

Passes: attempt 1 (to pass 4) 1,541 / 196 / 116 / 84 / 84; attempt 2
1,505 / 128 / 54 / 15 / 15 / 1 / 1 / 1; attempt 3 1,503 / 129 / 55 / 15 /
15 / 1 / 1 / 1. Each attempt's last violation was the false
Lef58EolKeepOut against mirrored metal of run dev-5, which the checks
did not find in the database. The check after attempt 2 found the
Lef58EolKeepOut of dev-5's try 6 between ``net12758`` (new) and
``net9262`` (held, displaced), and attempt 3 released ``net9262``. The
whole course repeats dev-5's tries 5 to 7 on b13, whose repair stage is
the same. Why 41 min for 221 nets (record-2: 15 min in two attempts):
each attempt spends about 100 s reading the DEF, restoring 3,387 nets and
making 57,511 nets special, then about a minute on pin access, and its
passes, whose first two run workers over the whole die (2 to 3 min each
on 14 threads) however few nets are open; the obstructions raise the
first pass from 581 violations (record-2) to about 1,500; each check
took 2 to 3 min; and the first check's marker cost a third attempt.

ECO sign-off
~~~~~~~~~~~~

.. code-block:: text

   figures: ... cell_area_um2=8795.7 wire_length_um=4.0647e+05 power_mw=91.601 period_ns=0.8888 setup_slack_ns=0.017007 hold_slack_ns=0.003923 ...
   PASS  frozen       6 of 6 items passed, 166 s
   PASS  routing      5 of 5 items passed, 407 s
   PASS  drc          3 of 3 items passed, 500 s
   SIGNOFF PASS match_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

report.json has ``"release": true``. Record-2's 62 router markers and 23
deck markers of corner spacing are gone.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (record-3)
     - ECO revision (record-3)
   * - Setup, func at SS
     - +12.3 ps
     - +17.0 ps
   * - Hold at FF (func, shift)
     - +1.6, +1.6 ps at 5 ps uncertainty
     - +3.9, +4.2 ps at 10 ps uncertainty
   * - Hold at SS (func, shift)
     - +18.0, +19.4 ps
     - +9.9, +9.9 ps
   * - Worst data transition at SS (func)
     - 141.6 ps (limit 150)
     - 97.2 ps (limit 100)
   * - ``core_clk`` port skew at SS
     - 40.0 ps
     - 39.0 ps
   * - IR drop (VSS)
     - 1.098%
     - 1.091%
   * - Placed cells, cell area
     - 57,523, 8,783.2 um2
     - 57,646, 8,795.7 um2
   * - Wire length
     - 406,341 um
     - 406,473 um

eco/changes.csv is regenerated from this run (``eco/list_changes.py``,
as ``make eco-changes``): 123 cells added (42 hold, 81 transition) and
1,537 resized in place (1,333 LVT and 196 SLVT swaps for transition, 8
LVT swaps for setup). The picture (eco/eco_picture.tcl) shows them:

.. image:: images/record_3_eco.png

Port-register clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/trace_port_clock.tcl on each revision's final database with its
sign-off extraction at SS and the func SDC, compared by
scripts/compare_port_clock.py (one thread a revision, by hand at 08:01):

.. code-block:: text

   registers: base 497, ECO 497, both 497
   core_clk: 345 port registers; mean 669.7 -> 669.2 ps; furthest from mean 53.3 -> 52.1 ps; arrival change -3.3 to +1.3 ps
   pkt_clk: 152 port registers; mean 533.4 -> 533.7 ps; furthest from mean 27.9 -> 28.1 ps; arrival change +0.3 to +0.8 ps
     core_clk    107 registers  change -3.33 to -2.91 ps  core_clk_tap_lane1/Y driving core_clk_tap_lane1_net

The cause is record-2's: lane 1's 107 queue port registers come about
3 ps earlier at the lane 1 tap stage, whose input net
``core_clk_arm_lane1_1_net`` has 8.34 fF in the base's extraction and
6.79 fF in the ECO's, the coupling to ``g_lane[1].u_lane/table_data[45]``
(a touched net, routed elsewhere) being gone.

Views and the ECO's checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Time
   * - ``make views views-bad`` (both revisions, one thread)
     - about 08:31
     - about 39 min
   * - ``make checks-eco checks-eco-bad``
     - 08:35
     - about 4 min

``make signoff`` exited 0 at 08:35:01 after 3 h 55 min (``/usr/bin/time``:
3:54:49, 24.5 GB peak).

The read check passed on every view of both revisions and failed on each
bad input (the 1.0 shift model: input hold 2 of 16 arcs; each revision's
SS SDC view timed at FF). Arcs of every model, in both revisions and in
the ``_hold`` models: func 109/109 setup, 89/89 hold, 217/217
clock-to-output; shift 109/109, 16/16, 217/217. Each SDC view, timed
with the netlist and SPEF at its corner, against sign-off (ps):

.. list-table::
   :header-rows: 1

   * - View
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - base func FF
     - 170.12 (170.12)
     - 9.01 (9.01)
     - 328.98 (328.98)
     - 66.74 (66.75)
   * - ECO func SS
     - 17.01 (17.01)
     - 11.94 (11.94)
     - 198.55 (198.55)
     - 138.09 (138.09)
   * - ECO func FF
     - 170.94 (170.94)
     - 3.92 (3.92)
     - 333.69 (333.69)
     - 61.66 (61.66)
   * - ECO shift SS
     - 420.43 (420.43)
     - 48.21 (48.21)
     - 318.30 (318.31)
     - 106.57 (106.57)
   * - ECO shift FF
     - 662.37 (662.37)
     - 4.20 (4.20)
     - 601.53 (601.53)
     - 48.46 (48.46)

The bad inputs: the base's func SS view timed at FF read input hold
4.29 ps against 9.01, the ECO's 5.52 against 3.92.

``check-eco-wires``:

.. code-block:: text

   changed displaced net drop_total_q\[11\]: 31 shapes before, 34 after, 20 gone, 23 new, ...
   changed displaced net g_lane\[0\].u_lane/u_queue/net9262: 37 shapes before, 36 after, 21 gone, 20 new, ...
   changed displaced net g_lane\[2\].u_lane/u_feeder/net8732: 95 shapes before, 120 after, 16 gone, 41 new, ...
   changed displaced net net12218: 95 shapes before, 88 after, 70 gone, 63 new, ...
   PASS  0 of 36303 untouched nets changed their wires (0 of 785 clock nets); 4 of 21208 displaced nets changed

Of the 57,511 nets that the ECO did not touch, four changed their wires,
each one of the six held nets that the route released, all displaced
(within 2 um of a pin that the ECO changed); the other two released nets
(``_01842_``, ``_2375_``) kept theirs, and so did every clock net. Each
ECO check failed on its bad input.

Post steps
~~~~~~~~~~

After ``make signoff`` the script of the run started, in the same
clone, ``make -j 4 views-correlate views-correlate-bad
views-model-trap`` and ``make top top-picture top-check-power-bad
top-check-gds-bad TOP_THREADS=8`` side by side (08:35). The correlation
ended with exit 0 (its misses are listed, not a failure of make).
Worst model-against-flat difference by arc kind (ps; model less flat),
func mode, SS / FF:

.. list-table::
   :header-rows: 1

   * - Arc kind
     - Base, no derates
     - ECO, no derates
     - Base, derated
     - ECO, derated
   * - Input setup
     - +0.00 / -0.00
     - -0.00 / +0.00
     - +44.25 / +23.72
     - +44.26 / +23.82
   * - Input hold
     - -0.00 / +0.00
     - -0.00 / +0.00
     - +40.62 / +21.77
     - +40.46 / +21.78
   * - Latest output
     - -2.86 / -2.65
     - -2.85 / -2.70
     - -53.97 / -27.98
     - -52.58 / -27.44
   * - Earliest output
     - -1.41 / -1.17
     - -1.41 / -1.17
     - +41.33 / +21.69
     - +41.14 / +21.61

Shift mode gives the same setup and latest-output figures, input hold
within 0.01 ps of 0 without derates (+39.37 / +21.11 ps derated in the
ECO revision) and earliest output -2.85 / -2.70 ps. 32 func SS output
arcs miss the 1 ps tolerance without derates (the output wire's
resistance, which the models leave out), as in record-2; they are
listed, not widened. ``views-correlate-bad`` found its scaled arc
(setup ``in_data[0]``: model 1,617.94 ps, flat 1,550.78 ps, +67.16 ps),
and ``views-model-trap`` passed.

The trial top (``make top``, on the ECO revision's views) ended with
exit 0 at 08:48:50: the route took 802 s on 8 threads, with 139 / 110 /
108 / 0 violations, ``#stdCellPinNoAp = 0`` and ``#macroNoAp = 0``, and
0 antenna violations; the top's checks:

.. code-block:: text

   PASS  60 supply pin shapes of 2 instances, each joined to the top's grid: 26 to 29 via arrays a shape, 1688 in all
   PASS  .../top/results/trial_top.gds: 1 top cell trial_top (333.504 x 185.760 um), 2 x match_slice, 13 fakeram instances under each

``top-check-power-bad`` (a grid without the lower instance's vias) and
``top-check-gds-bad`` (the GDS without the block's) failed as they
should. The merged GDS (``make top-picture``):

.. image:: images/record_3_trial_top.png

CI
--

.ci/run with an empty HOME on a clone of bd9a188 (this record's first
commit; the later ones change only documents and run records) passed in
542 s.
