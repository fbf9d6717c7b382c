Run record-2: release 1.1's run of record, base signed off, ECO revision fails sign-off on corner spacing
========================================================================================================

Record-2 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
fresh clone (/work/rec2) with an empty build folder, started at 23:15 UTC
at 7ce53a4. The clone was pulled twice while the base was building,
before the command reached ``make eco``: to 307d173 at 00:13 (the ECO's
new route, check-eco-wires) and to f79c466 at 00:24 (a pattern of
checks-eco-bad). Neither commit changed an input of the base's stages,
whose stamps stayed as they were. The dev-3 tries of the ECO route (4 and
6 threads) and dev-3's ``make eco`` and checks ran beside it until about
00:30, during synthesis, placement, clock tree, global route and the
first half of the detailed route, so those stage times are upper bounds.

Base
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Time
   * - Synthesis to placement
     - 23:30
     - 14 min
   * - Clock tree
     - 23:35
     - 5 min
   * - Global route
     - 23:46
     - 11 min
   * - Detailed route (14 threads)
     - 00:43
     - 57 min
   * - Route repair, final report, GDS
     - 00:48
     - 5 min
   * - ``signoff run --release`` (12 threads)
     - 00:56
     - 8 min
   * - ``make checks checks-bad``
     - 01:06
     - 10 min

The route took the same violation counts in every pass as dev-1, dev-2
and record-1 (19,996 / 2,786 / 1,828 / 26 / 2 / 2 / 0), and the sign-off
figures equal theirs:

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
     - 01:08
     - 2 min
   * - Route (``make eco-route``, 14 threads)
     - 01:24
     - 15 min
   * - Fill, second round, final report and GDS
     - 01:28
     - 4 min
   * - ``signoff run --release`` of the ECO revision
     - 01:40
     - 11 min
   * - ``make views views-bad`` (both revisions, one thread)
     - 02:20
     - 40 min
   * - ``make checks-eco checks-eco-bad``
     - 02:24
     - 4 min

The repair added 123 cells and marked 221 nets to route again, as in
dev-2. The route stage (eco/eco_route.py) took 15 min in two attempts,
each in a session of its own:

.. code-block:: text

   [INFO ECO-ROUTE] 3387 untouched nets got their wires back from .../base/6_final.odb (26 s)
   [INFO ECO-ROUTE] 221 touched nets to route; 57511 held nets made special with 1188399 shapes (69 s)
   [INFO ECO-ROUTE] attempt 1: 17 violations after the last pass (531 s)
   [INFO ECO-ROUTE] attempt 1: 10 ECO cells to move, 3 held nets to release: g_lane\[1\].u_lane/u_queue/_2375_, g_lane\[2\].u_lane/u_feeder/net8732, net12218 (535 s)
   [INFO ECO-ROUTE] attempt 2: 0 violations after the last pass (370 s)
   [INFO ECO-ROUTE] attempt 2 routed the design clean (911 s)

Attempt 1's passes: 581 / 71 / 35 / 23 / 23 / 21 / 21 / 17 / 17;
attempt 2's: 561 / 50 / 11 / 2 / 2 / 0. The ten moves are dev-3's. Why
the route takes 15 min for 221 nets: each attempt spends about 70 s
reading the DEF and making 57,511 nets special, a minute on pin access,
and then its passes, whose first two run workers over the whole die
(2 to 3 min each on 14 threads) however few nets are open.

ECO sign-off
~~~~~~~~~~~~

.. code-block:: text

   figures: ... cell_area_um2=8795.7 wire_length_um=4.0647e+05 power_mw=91.601 period_ns=0.8888 setup_slack_ns=0.015777 hold_slack_ns=0.00431 ...
   FAIL  routing      4 of 6 items passed, 471 s
   FAIL  drc          3 of 5 items passed, 498 s
   SIGNOFF FAIL match_slice_eco (not signed off): 28 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults

Both failures are corner-to-corner spacing, every one of them between a
wire that the ECO's route drew and a held wire:

.. code-block:: text

   routing rules/Corner_Spacing/M2 fail 16 ... config_wdata[77] and g_lane[2].u_lane/u_filter/_02938_ at 244.356 25.551 um ...
   routing rules/Corner_Spacing/M3 fail 46 ... _050_ and net16885 at 191.871 42.528 um ...
   drc rule/M2.S.6 fail 5 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
   drc rule/M3.S.6 fail 18 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...

Of the 62 router markers, all 62 pair a touched net with a held one (the
net names in routing/violations.txt against 6_1_eco_touched.txt). In the
scratch session the held nets are special, and the detailed router does
not check corner spacing between its own wires and a special net's
shapes, so it reported 0 violations. Every other check of the ECO
revision passed, the frozen group among them (ports, pins, pin order,
outline, clock tree, logic: 0 changes). Its other figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (record-2)
     - ECO revision (record-2)
   * - Setup, func at SS
     - +12.3 ps
     - +15.8 ps
   * - Hold at FF (func, shift)
     - +1.6, +1.6 ps at 5 ps uncertainty
     - +4.3, +4.6 ps at 10 ps uncertainty
   * - Hold at SS (func, shift)
     - +18.0, +19.4 ps
     - +9.6, +9.6 ps
   * - Worst data transition at SS
     - 141.6 ps (limit 150)
     - 97.2 ps (limit 100)
   * - ``core_clk`` port skew at SS
     - 40.0 ps
     - 39.1 ps
   * - IR drop (VSS)
     - 1.098%
     - 1.091%
   * - Placed cells, cell area
     - 57,523, 8,783.2 um2
     - 57,646, 8,795.7 um2
   * - Wire length
     - 406,341 um
     - 406,470 um

``make signoff`` therefore exited 2 after 3 h 8 min (``/usr/bin/time``:
3:08:12, 30.7 GB peak). Every other part passed.

Views
~~~~~

``make views views-bad`` wrote and read both revisions' views. The read
check passed on every view of both, and failed on each bad input (the
1.0 shift model: input hold 2 of 16 arcs; each revision's SS SDC view
timed at FF: input hold 4.29 against 9.01 ps and 1.15 against 4.31 ps).
Arcs of every model (the same in both revisions, and in the ``_hold``
models), against the port checks that its mode times:

.. list-table::
   :header-rows: 1

   * - Mode
     - Input setup
     - Input hold
     - Clock to output
   * - func (SS and FF)
     - 109 of 109
     - 89 of 89
     - 217 of 217
   * - shift (SS and FF)
     - 109 of 109
     - 16 of 16
     - 217 of 217

Each SDC view, timed with the netlist and SPEF at its own corner, against
sign-off (ps; the read check's tolerance is 0.5 ps):

.. list-table::
   :header-rows: 1

   * - View
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - base, func SS
     - 12.27 (12.27)
     - 17.96 (17.96)
     - 188.27 (188.27)
     - 141.74 (141.74)
   * - base, func FF
     - 170.12 (170.12)
     - 9.01 (9.01)
     - 328.98 (328.98)
     - 66.74 (66.75)
   * - base, shift SS
     - 420.25 (420.25)
     - 40.94 (40.94)
     - 281.90 (281.90)
     - 110.70 (110.70)
   * - base, shift FF
     - 662.30 (662.29)
     - 9.68 (9.67)
     - 589.91 (589.91)
     - 52.63 (52.63)
   * - ECO, func SS
     - 15.78 (15.78)
     - 11.83 (11.84)
     - 198.68 (198.68)
     - 138.18 (138.18)
   * - ECO, func FF
     - 171.38 (171.38)
     - 4.31 (4.31)
     - 333.22 (333.22)
     - 61.30 (61.30)
   * - ECO, shift SS
     - 420.43 (420.43)
     - 48.11 (48.11)
     - 318.18 (318.18)
     - 106.66 (106.66)
   * - ECO, shift FF
     - 662.37 (662.37)
     - 4.64 (4.64)
     - 601.47 (601.47)
     - 48.02 (48.02)

ECO checks
~~~~~~~~~~

.. code-block:: text

   PASS  hold buffer area 2.40%, limit 10%
   PASS  moved and removed instances 0.00% of 60848, limit 3%
   PASS  13 of 13 macros unchanged
   PASS  clock transition at SS: 11176 clock pins, worst 57.8 ps, at most 100 ps
   PASS  clock transition at FF: 11176 clock pins, worst 47.3 ps, at most 100 ps
   PASS  SLVT share of logic cells 0.69%, limit 25%
   changed displaced net net12218: 95 shapes before, 97 after, 37 gone, 39 new, ...
   PASS  0 of 36303 untouched nets changed their wires (0 of 785 clock nets); 1 of 21208 displaced nets changed

Of the 57,511 nets that the ECO did not touch, one changed its wires:
``net12218``, one of the three held nets that attempt 1 released, which
is displaced (within 2 um of a pin that the ECO changed). The other two
released nets kept theirs, and so did every clock net. Each ECO check
failed on its bad input.

Port-register clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~

scripts/trace_port_clock.tcl ran on each revision's final database with
its sign-off extraction at SS (parasitics/SS.spef) and the func SDC, and
scripts/compare_port_clock.py compared the two tables (one session a
revision, one thread; run by hand after the record):

.. code-block:: text

   registers: base 497, ECO 497, both 497
   core_clk: 345 port registers; mean 669.7 -> 669.2 ps; furthest from mean 53.3 -> 52.1 ps; arrival change -3.3 to +1.2 ps
       -3.27 ps  g_lane[1].u_lane/u_queue/level_q[17]$_SDFF_PN0_  687.86 -> 684.58
   pkt_clk: 152 port registers; mean 533.4 -> 533.7 ps; furthest from mean 27.9 -> 28.1 ps; arrival change +0.3 to +0.9 ps
   stage with the largest change of its own delay (over the step), with the registers behind it:
     core_clk    236 registers  change +0.58 to +0.96 ps  none over the step
     pkt_clk    152 registers  change +0.26 to +0.86 ps  none over the step
     core_clk    107 registers  change -3.27 to -2.82 ps  core_clk_tap_lane1/Y driving core_clk_tap_lane1_net

The ``core_clk`` port skew went from 40.0 to 39.1 ps. The 107 port
registers of lane 1's queue that moved most (-2.8 to -3.3 ps) all change
at one stage, the lane 1 tap buffer (BUFx12, 47.8 ps from the arm
buffer's output to its own in the base, 43.9 ps in the ECO revision).
The buffer, its three sinks and every clock wire are unchanged
(check-eco-wires). The stage's input net ``core_clk_arm_lane1_1_net``
has 8.34 fF in the base's extraction and 6.79 fF in the ECO's: the base
has 2.40 fF of coupling from it to ``g_lane[1].u_lane/table_data[45]``,
a net that the ECO touched and routed again elsewhere, and the ECO's has
none. So the offset changed through coupling, with the clock's own wires
as they were; the remaining registers moved by under 1 ps. (In 1.0 the
same offset went from 40.6 to 38.1 ps, with the clock wires rerouted.)

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -j 4 views-correlate views-correlate-bad views-model-trap`` ran
after the record (exit 0; the correlation's misses are listed, not a
failure of make). Worst model-against-flat difference by arc kind (ps;
model less flat for setup and hold, model less flat arrival for the
outputs), each revision, without derates and with sign-off's derates:

.. list-table::
   :header-rows: 1

   * - Arc kind
     - Base SS / FF, no derates
     - ECO SS / FF, no derates
     - Base SS / FF, derated
     - ECO SS / FF, derated
   * - Input setup
     - +0.00 / -0.00
     - +0.00 / -0.00
     - +44.25 / +23.72
     - +44.26 / +23.82
   * - Input hold (func)
     - -0.00 / +0.00
     - +0.00 / -0.00
     - +40.62 / +21.77
     - +40.47 / +21.78
   * - Latest output
     - -2.86 / -2.65
     - -2.85 / -2.70
     - -53.97 / -27.98
     - -52.58 / -27.44
   * - Earliest output (func)
     - -1.41 / -1.17
     - -1.41 / -1.17
     - +41.33 / +21.69
     - +41.14 / +21.61

The shift models give the same setup and latest-output figures, input
hold within 0.01 ps of 0 without derates (+39.36 / +21.11 ps derated in
the ECO revision) and earliest output -2.85 / -2.70 ps. Without derates
the models' clock-to-output tables stay up to 2.9 ps early, because they
leave out the output wire's resistance; 32 arcs of func SS miss the 1 ps
tolerance for that reason in each revision (summary.txt). The derated
differences are the margins that a top must add, as doc/integration.rst
(Model correlation) says for dev-2's base views; record-2 repeats them
within 1.4 ps and adds the ECO revision's.

Trial top on the ECO revision's views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top top-picture top-check-power-bad top-check-gds-bad
TOP_THREADS=8`` ran after the record on the ECO revision's LEF and GDS
(exit 0), beside the correlation and a development route, so its time is
an upper bound:

.. code-block:: text

   #stdCellPinNoAp        = 0
   #macroNoAp             = 0
   [INFO DRT-0199]   Number of violations = 139.     (first pass)
   [INFO DRT-0199]   Number of violations = 0.       (last pass)
   [INFO ANT-0001] Found 0 pin violations.
   4_route: 1280 s
   PASS  60 supply pin shapes of 2 instances, each joined to the top's grid: 26 to 29 via arrays a shape, 1688 in all
   PASS  .../trial_top.gds: 1 top cell trial_top (333.504 x 185.760 um), 2 x match_slice, 13 fakeram instances under each

Every pin has an access point, the route ended with 0 violations, and the
merged GDS reads back with two slices of 13 fakeram cells each; the power
and GDS checks each failed on their bad inputs.

.. image:: images/record_2_trial_top.png
   :alt: the trial top's merged GDS on the ECO revision's views, drawn by flow/top/picture.py


What record-2 leaves open
-------------------------

* The ECO revision's sign-off (corner spacing). The route stage's own
  measurement of corner spacing between routed and held metal on M2 and
  M3 (20 nm, square test, via enclosures included), run on record-2's
  routed ECO database, finds all 62 pairs that sign-off's routing check
  reports, and 154 more pairs that its stricter test counts. Guarding the
  held corners in a further attempt (run dev-4, below) has not yet routed
  clean.
* The tag v1.1: both revisions must sign off in one run of record.

Run dev-4: corner guards, on dev-2's repair stage
-------------------------------------------------

The route stage with the corner measurement and guards (kept off main)
ran by hand on b13's repair stage from record-2's plan (its ten moves and
three releases), 8 threads, beside record-2's post steps. Attempt 2
routed clean (passes 561 / 50 / 11 / 2 / 2 / 0), then measured 581 corner
pairs under the rule and set 383 guards (20 nm squares on the held nets
at the facing corners). Attempt 3, with the guards, went 661 / 152 / 124
/ 58 / 55 / 55 / 51 / 51 violations, and was stopped by hand in its last
pass. The guards leave the router less room than the
rule asks for, and the square test counts pairs that sign-off does not;
guards only at pairs that are closer than the rule in the Euclidean
sense, or releasing the held net of each pair, are the next things to
try.
