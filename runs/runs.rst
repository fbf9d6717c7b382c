Runs
====

One row per run that decided something. Timing is at SS (0.63 V, 100 C) with
5% derates, 10% on the macros, scan flops and clock gates in, ideal clocks
before the clock tree and propagated after it. Cells and areas are standard
cells with taps, without fill. DRC is the detailed router's count.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - RTL
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - place-1
     - detailed placement
     - e1303ae
     - -375
     - not kept
     - not run
     - n/a
     - n/a
     - 49,673 after synthesis
     - 6,800 (synthesis, before scan)
     - first_placement.rst
   * - place-2 (experiment A)
     - detailed placement
     - e1303ae
     - -94.4
     - -7,856
     - not run
     - n/a
     - n/a
     - not kept
     - not kept
     - first_placement.rst
   * - place-3 (experiment B)
     - detailed placement
     - e1303ae
     - -15.9
     - -51
     - not run
     - n/a
     - n/a
     - not kept
     - not kept
     - first_placement.rst
   * - place-4
     - detailed placement
     - working tree of 01:46 (pipelined encoder count, registered FIFO head)
     - -89.3
     - -1,068
     - +19.5
     - n/a
     - n/a
     - 55,122
     - 8,365.5
     - first_placement.rst
   * - place-5
     - detailed placement
     - 8b5019a
     - 0 (worst +14.6)
     - 0
     - +23.8 (ideal clocks)
     - n/a
     - n/a
     - 55,384
     - 8,222.3
     - first_placement.rst
   * - place-6
     - detailed placement
     - 1455284 (RTL freeze), chains ending on reset flops
     - 0 (worst +20.2)
     - 0
     - +23.6 (ideal clocks)
     - n/a
     - n/a
     - 55,679
     - 8,261.2
     - full_pass_1.rst
   * - full-1
     - detailed route, unfinished (pass 3 under way)
     - 1455284
     - -6.9 at global route (flow's estimate)
     - -64.9 at global route
     - +4.5 at FF, global route
     - 0
     - 3,659 after pass 2
     - 59,896 at global route
     - 8,817.6 at global route
     - full_pass_1.rst
   * - place-7
     - detailed placement
     - 1455284, no density cap on the channels
     - 0 (worst +1.1)
     - 0
     - not reported (ideal clocks)
     - n/a
     - n/a
     - 58,996 (55,684 and 3,312 taps)
     - 8,236.0
     - full_pass_2.rst
   * - full-2
     - GDS, whole ``signoff run``: FAIL on clocks (clock slew at TT) and electrical (data slew)
     - 1455284
     - +2.7 at SS, sign-off (func); flow's final +2.69
     - 0
     - +1.1 at FF, sign-off (func and shift)
     - 0
     - 0 (router), 0 (DRC deck)
     - 59,261 (55,949 and 3,312 taps)
     - 8,764.0 (8,667.4 without taps)
     - full_pass_2.rst
   * - eco-1 (attempt)
     - ECO on full-2's routed database; stopped in detailed routing
     - 1455284
     - +2.7 before the ECO (extracted, flow's view)
     - 0
     - +0.7 before the ECO (flow's view)
     - n/a
     - 725,682 at 30% of the first pass, stopped
     - 125 instances added
     - not measured
     - full_pass_2.rst
   * - eco-trial-3
     - ECO (``make eco``) on full-2's final database; stopped by us in the
       second pass of detailed routing
     - 1455284
     - +0.2 before routing (flow's view, at the ECO's targets)
     - 0
     - +5.0 at 10 ps uncertainty before routing (flow's view)
     - n/a
     - 18,628 after pass 1
     - 3,357 added, 615 resized, 266 moved (0.45%)
     - 9,020.9 (logic cells)
     - eco_trial_3.rst
   * - full-3
     - GDS, whole ``signoff run``: FAIL on slack (setup -1.4 ps, hold -4.1 ps) and record (wire length); route repair stage stopped by DRT-1231 in its third pass
     - 810858b
     - -1.4 at SS, sign-off (func, 1 endpoint); flow's final +2.38
     - -1.4
     - -4.1 at FF, sign-off (18 scan hops)
     - 0
     - 0 (router), 0 (DRC deck)
     - 55,259 (sign-off count)
     - 8,617.9
     - full_pass_3.rst
   * - margins-1 (experiment)
     - global route, from full-3's placement with 5 ps setup and 12 ps hold margins
     - 810858b
     - +5.2 at global route (flow's view)
     - 0
     - +12.0 (flow's view); 2,754 hold buffers, 2.29%
     - 0
     - n/a
     - 57,523
     - 8,783.2
     - grt_margins.rst
   * - full-4
     - GDS, whole ``signoff run``: SIGNOFF PASS (second run, pending list empty)
     - 810858b
     - +13.3 at SS, sign-off (func); flow's final +14.13
     - 0
     - +2.1 at FF, sign-off
     - 0
     - 0 (router), 0 (DRC deck)
     - 57,523 (sign-off count)
     - 8,783.2
     - full_pass_4.rst
   * - eco-probe-4 (stopped at detailed route)
     - ECO repairs and legalization on full-4; stopped when its detailed route began
     - 810858b
     - +0.8 at the ECO's targets (script's view)
     - 0
     - +5.0 at 10 ps uncertainty (script's view); 42 hold buffers
     - n/a
     - not routed
     - 2,254 added
     - not counted
     - eco_probe_4.rst
   * - eco-2
     - ECO (``make eco`` of cd352c3) on full-4, routed, then its second round of threshold-voltage swaps; logs lost with the machine
     - 810858b
     - -24.4 after the first round's route, +5.5 after the second round (script's view, extracted)
     - -398.7, then 0
     - +4.4, then +1.9 at 10 ps uncertainty (script's view)
     - n/a
     - 0 (router)
     - 2,254 added, 195 swapped
     - not counted
     - eco_2.rst
   * - clean-1
     - ``make signoff`` on a clean clone of 1e7328f: base to GDS, whole ``signoff run`` SIGNOFF PASS, ``make checks checks-bad`` pass; the ECO part stopped at the session's end
     - 810858b
     - +11.8 at SS, sign-off (func)
     - 0
     - +2.3 at FF, sign-off
     - 0
     - 0 (router), 0 (DRC deck)
     - 57,523 (sign-off count)
     - 8,783.2
     - clean_1.rst
   * - vt-probe-1 (probe)
     - eco/eco_vt.tcl by hand on clean-1's base database at the ECO's targets; nothing kept
     - 810858b
     - +3.7, then +5.1 after 576 swaps (script's view)
     - 0
     - -2.7 at 10 ps uncertainty, unchanged by the swaps
     - n/a
     - n/a
     - 576 swapped (517 to LVT, 59 to SLVT), none added; transition misses 2,632 to 52
     - n/a
     - vt_probe_1.rst
   * - eco-probe-5 (probe)
     - ECO of a000276 (swaps first) on clean-1; stopped in the first pass of its detailed route by the session's end
     - 810858b
     - +5.7 before routing (script's view, at the ECO's targets)
     - 0
     - +5.0 at 10 ps uncertainty before routing (script's view); 48 hold buffers
     - n/a
     - 4,389 at 30% of pass 1
     - 130 added, 1,667 swapped
     - not counted
     - eco_probe_5.rst
   * - eco-probe-6 (probe)
     - ECO of 6f3560c with route guides kept only on the touched nets, on clean-1; stopped at 40% of its route's first pass
     - 810858b
     - +5.7 before routing (script's view, as eco-probe-5)
     - 0
     - +5.0 before routing (script's view, as eco-probe-5)
     - n/a
     - 5,764 at 30% of pass 1
     - 130 added, 1,667 swapped
     - not counted
     - eco_probe_6.rst
   * - release-1
     - ``make signoff`` in a clean clone of 6f3560c on clean-1's stages: base sign-off SIGNOFF PASS again, checks pass, base ``--release`` SIGNOFF PASS; ECO routed clean, then stopped at its fill (DPL-0050), no ECO database
     - 810858b
     - base: +11.8 at SS (func), as clean-1; ECO: +5.7 before routing (script's view)
     - 0
     - base: +2.3 at FF, as clean-1; ECO: +5.0 before routing (script's view)
     - n/a
     - base 0; ECO route 0 after 7 passes
     - base 57,523; ECO 130 added, 1,667 swapped
     - base 8,783.2
     - release_1.rst
   * - release-2
     - ``make eco`` then ``make signoff`` in the clone of release-1 at 3495646: ECO routed clean and signed off but for its missing record row (``--record`` then SIGNOFF PASS); base SIGNOFF PASS again; views of both read; every check passes
     - 810858b
     - base +11.8 at SS (func), as clean-1; ECO +18.5 at SS (func), TNS 0
     - 0
     - base +2.3 at FF (5 ps uncertainty); ECO +3.8 at FF (10 ps uncertainty)
     - n/a
     - base 0; ECO 0 after 7 passes, DRC deck 0
     - base 57,523; ECO 57,653 (130 added, 1,551 resized, 0 moved)
     - base 8,783.2; ECO 8,796.0
     - release_2.rst
   * - release-3 (run of record, release 1.0)
     - ``make signoff`` in the same clone at 68fd01c, every stage up to date: base and ECO SIGNOFF PASS, every check passes and fails on its bad input; ``--release`` of both SIGNOFF PASS
     - 810858b
     - base +11.8 at SS (func); ECO +18.5 at SS (func); TNS 0
     - 0
     - base +2.3 at FF (5 ps uncertainty); ECO +3.8 at FF (10 ps uncertainty)
     - n/a
     - 0 in both
     - base 57,523; ECO 57,653
     - base 8,783.2; ECO 8,796.0
     - release_3.rst
   * - dev-1 (release 1.1 development)
     - build of main from empty on a shared machine (views at d78e7df, clock-tree fix of 61f71c0), then ``make signoff`` from the route repair on: both revisions SIGNOFF PASS; two builds byte-identical through the route; ``check-eco-wires`` fails (1.0's ECO route)
     - 810858b
     - base +12.3 at SS (func); ECO +16.0 at SS (func)
     - 0
     - base +1.6 at FF; ECO +4.4 at FF, +9.2 at SS
     - n/a
     - 0 in both
     - base 57,523; ECO 123 added, 1,533 resized, 0 moved
     - not kept
     - dev_1.rst
   * - dev-2 (b13, release 1.1 development)
     - base from empty at 130bdc7 (``make gds``, sign-off, checks): SIGNOFF PASS as dev-1; ECO route development (wires dropped by the incremental global route, scratch route stuck at 17 violations at new buffers' pins); trial top through ``make top`` on the base views; base views correlated
     - 810858b
     - base +12.3 at SS (func)
     - 0
     - base +1.6 at FF
     - n/a
     - base 0; ECO scratch route 17 (not finished)
     - base 57,523; ECO 123 added
     - base 8,783.2
     - dev_2.rst
   * - record-1 (run of record of release 1.1, base only)
     - ``make signoff SIGNOFF_FLAGS=--release`` from empty at 249809a (pulled to 599acc5 before the ECO): base ``--release`` SIGNOFF PASS, checks pass; ECO route did not converge (released nets had no guides), stopped; ECO not signed off
     - 810858b
     - base +12.3 at SS (func)
     - 0
     - base +1.6 at FF
     - n/a
     - base 0; ECO scratch route 31 after attempt 3
     - base 57,523
     - base 8,783.2
     - record_1.rst
   * - dev-3 (b13's repair stage, ECO route development)
     - ``eco/eco_route.py`` by hand in three tries on dev-2's repair stage: attempts in one session stop with DRT-0218 (the router keeps its view of the design); attempts in sessions of their own, ten new buffers moved off held wires and two held nets released: 0 violations; ``make eco`` and check-eco-wires: 0 of 57,511 untouched nets changed
     - 810858b
     - not run
     - not run
     - not run
     - n/a
     - ECO scratch route 0 (try 3, attempt 2)
     - ECO 123 added, 10 of them moved by the route
     - not kept
     - dev_3.rst
   * - record-2 (run of record of release 1.1)
     - ``make signoff SIGNOFF_FLAGS=--release`` from empty at 7ce53a4 (pulled to f79c466 before the ECO), 3 h 8 min: base ``--release`` SIGNOFF PASS, checks pass; ECO route clean in 2 attempts (15 min), views and ECO checks pass, 1 of 57,511 untouched nets changed; ECO sign-off FAIL on corner spacing (routing 62, drc 23)
     - 810858b
     - base +12.3, ECO +15.8 at SS (func)
     - 0
     - base +1.6 at FF; ECO +4.3 at FF, +9.6 at SS
     - n/a
     - base 0; ECO 62 corner-spacing markers (sign-off), 0 in the route's own session
     - base 57,523; ECO 57,646 (123 added, 10 moved by the route)
     - base 8,783.2; ECO 8,795.7
     - record_2.rst
   * - dev-4 (b13's repair stage, corner guards)
     - ``eco/eco_route.py`` with a corner-spacing measurement after a clean attempt and guards at held corners (kept off main), by hand from record-2's plan: attempt 2 clean with 581 pairs under the square test, attempt 3 with 383 guards stopped at 51 violations
     - 810858b
     - not run
     - not run
     - not run
     - n/a
     - ECO scratch route 51 (attempt 3, stopped)
     - ECO 123 added, 10 moved
     - not kept
     - record_2.rst
   * - dev-5 (b13's repair stage, corner spacing)
     - ``eco/eco_route.py`` by hand: held nets as FIXED wires stopped with DRT-1231; held M2 and M3 metal mirrored as obstructions near the nets to route, with the router's own check of the routed database after the route, found 8 markers (try 4), then 1 (try 6); a further attempt released the held net of that marker and its check found 0 (try 7)
     - 810858b
     - not run
     - not run
     - not run
     - n/a
     - ECO check of the routed database, markers between a routed net and another: 8 (try 4), 1 (try 6), 0 (try 7)
     - ECO 123 added, 10 moved
     - not kept
     - dev_5.rst
   * - record-3 (run of record of release 1.1)
     - ``make signoff SIGNOFF_FLAGS=--release`` from empty at 8527fd9 (pulled to 0124061 before the ECO), 3 h 55 min, exit 0: base and ECO revision ``--release`` SIGNOFF PASS, views and every check pass; ECO route 41 min in 3 attempts, 4 of 57,511 untouched nets changed (all displaced and released), no clock net
     - 810858b
     - base +12.3, ECO +17.0 at SS (func)
     - 0
     - base +1.6 at FF; ECO +3.9 at FF, +9.9 at SS
     - n/a
     - base 0; ECO 0 (sign-off routing and drc pass; check of the routed database 0 markers between a routed net and another)
     - base 57,523; ECO 57,646 (123 added, 10 moved by the route)
     - base 8,783.2; ECO 8,795.7
     - record_3.rst
   * - record-4 (drop counter and ``scan_en`` timing)
     - ``make signoff SIGNOFF_FLAGS=--release`` in /work/rec4, four starts from e587c60 to 3c18124, each keeping unchanged stages; base ``--release`` SIGNOFF PASS in a run of its own at 3d894a4; ECO revision SIGNOFF FAIL (setup -6.0 ps at SS on ``out_ready[1]``, one clock-tree pin at 107.6 ps)
     - e587c60
     - base +9.5, ECO -6.0 at SS (func)
     - base 0; ECO -66.3 (30 endpoints)
     - base +5.7 at FF; ECO +4.9 at FF
     - 0
     - base 0; ECO 0 (sign-off routing and drc pass)
     - base 57,714; ECO 57,833
     - base 8,819.0; ECO 8,831.7
     - record_4.rst
   * - record-5 (route repair on the extraction, clock repeater, ECO of the new base)
     - ``make signoff SIGNOFF_FLAGS=--release`` in /work/rec4 on a copy of record-4's build folder, from the route repair stage on; three starts (eff8180, 5e4d3a8, e7c09ae); base and ECO revision ``--release`` SIGNOFF PASS
     - e587c60
     - base +8.1, ECO +14.9 at SS (func)
     - 0, 0
     - base +2.6 at FF; ECO +5.0 at FF (10 ps uncertainty)
     - 0
     - base 0; ECO 0 (sign-off routing and drc pass)
     - base 57,715; ECO 57,841
     - base 8,819.3; ECO 8,832.5
     - record_5.rst
