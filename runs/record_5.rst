Run record-5: route repair on the extraction, a clock repeater, and the ECO revision of the new base
====================================================================================================

Record-5 takes record-4's base from its routed database on. Three faults of
the flow, found while tracing record-4's failed ECO revision, are fixed in
the route repair stage and the ECO scripts, and both revisions are signed
off again. It is ``make signoff SIGNOFF_FLAGS=--release`` in record-4's
clone (/work/rec4) on a copy of record-4's build folder, so every stage up
to the detailed route kept record-4's results by content hash, and the run
began at the route repair stage.

Causes and fixes
----------------

Port delays referred to unextracted arrivals. common.sdc gives each port
group its delay against the register nearest the clock's mean arrival
(``at_mean_arrival``), chosen when the SDC is read. eco.tcl, eco_vt.tcl,
eco_fill.tcl and route_repair.tcl read the SDC ahead of the SPEF, so the
register came from arrivals without wire parasitics. On record-4's ECO
database a session that reads sign-off's SPEFs after the SDC read setup
+6.9 ps, one that reads them first -5.5 ps, and sign-off -6.0 ps (the
rest is the choice of one register for two corners). Every such session
now reads the SPEF first (eff8180).

No via resistance in the repair's extraction. route_extract.tcl
extracted without the platform's setRC.tcl, which gives the vias their
resistance, so record-4's repair stage read setup +21.0 ps where sign-off
read +9.5 ps. With it, record-5's repair stage read +9.1 ps and hold
+5.7 ps, against sign-off's +9.5 and +5.7 ps on the same database.

A clock pin over 100 ps that sign-off passed. ``clock_macro_buffer8``
drives the clock pin of lane 1's fourth table macro. It hangs on a
level-4 net of the lane 1 tap whose driver is 110 um away, and its input
read 107.7 ps at SS on record-4's base. Clock nets must meet 100 ps in
both revisions, and common.sdc sets that with
``set_max_transition 100 -clock_path``, but sign-off's transition check
of the base held the pin to the 150 ps data limit and passed it, and our
``check-clock-slew`` looked only at the tree's end pins (registers, clock
gates, macros). In the ECO revision the 100 ps data limit caught it, on
a tree that the ECO may not change. Now:

- ``check-clock-slew`` holds every input pin on a clock net, the tree's
  own buffers included. It fails on record-4's base::

     FAIL  clock transition at SS: 1 of 13604 clock pins over 100 ps, first clock_macro_buffer8/A

  and ``checks-bad`` has a new bad input in which the drivers above the
  macro clock buffers are swapped to HB1xp67.
- The route repair stage holds every clock net input pin to 90 ps on its
  extraction and puts a BUFx12 repeater between the driver and the pins
  over it::

     [INFO FLW-0984] Clock net clknet_4_1_0_core_clk_tap_lane1_net_regs: 1 input pins over 90 ps
     [INFO FLW-0985] clock_repeater1 repeats clknet_4_1_0_core_clk_tap_lane1_net_regs for 1 pins at (152.5, 34.4) um

  On sign-off's extraction at SS, ``clock_macro_buffer8/A`` now reads
  43.1 ps and ``clock_repeater1/A`` 48.5 ps.

The repair's detailed route. Record-4's repair stage had nothing to
repair, so this was the first run of its route since full-3. The stage
called ``detailed_route`` on the whole routed database. The first start
(22:26, eff8180) stopped with DRT-1231 on the SE pin of a lane 2 queue
register 126 um from the repeater, and the second call in the same
session read 1,916 and 1,901 violations after its first two passes; it
was stopped. The second start (23:01, 5e4d3a8) ran each call in a
session of its own, with the same stop, the same counts, and then a
second DRT-1231 on a lane 0 queue register's SI pin; it was stopped in
its third session. On a routed database the router runs its passes over
the whole design. The stage now routes its touched nets with
eco/eco_route.py, as the ECO does, with every other net held as special
wires (e7c09ae). In the third start (23:34) that took 95 s, 0 violations
in one attempt::

   [INFO ECO-ROUTE] wrote .../5_4_repair_route.odb: 2 nets with new wires (2 touched, 0 released), 57796 nets held, 0 of them restored; 0 ECO cells moved (95 s)
   [INFO ECO-ROUTE] attempt 1: the router's check of the routed database found 858 markers, 0 of them between a routed net and another net (...)

The markers lie on held nets of record-4's route: of the 878 in the
check's full report, 799 name one net or none and 79 name two held nets.
Sign-off's routing check (0 rule violations) and its DRC deck, which ran
on 58 of the die's 288 windows, passed on the result (below).

Starts
------

.. list-table::
   :header-rows: 1

   * - Start (UTC)
     - Commit
     - End
   * - 22:26
     - eff8180
     - stopped at 23:00 in the repair's second ``detailed_route`` call
   * - 23:01
     - 5e4d3a8
     - stopped at 23:34 in the third detailed route session
   * - 23:34
     - e7c09ae
     - route repair, final stages and GDS, then the rest of ``make
       signoff`` (below)

Synthesis, floorplan, placement, clock tree, global and detailed route
are record-4's (runs/record_4.rst), kept by content hash.

Base
----

``make signoff`` ran the base's ``signoff run --release`` at e7c09ae::

   figures: ... synth_cells=51387 ... cell_area_um2=8819.3 wire_length_um=4.1409e+05 power_mw=91.733 period_ns=0.8888 setup_slack_ns=0.008051 hold_slack_ns=0.002557 timed_endpoints=57681 exceptions=12
   SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks checks-bad`` passed, and each check failed on its bad
input. Our clock transition check read 81.9 ps at SS and 72.8 ps at FF
over 13,605 clock pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record-4
     - Record-5
   * - Setup, func at SS
     - +9.5 ps
     - +8.1 ps
   * - Setup, shift at SS
     - +305.5 ps
     - +305.5 ps
   * - Hold at FF (func, shift)
     - +5.7, +5.7 ps
     - +2.6, +2.6 ps
   * - Worst clock pin transition at SS (our check, every clock net input pin)
     - 107.7 ps
     - 81.9 ps
   * - Worst data transition at SS
     - 133.7 ps
     - 133.7 ps
   * - ``core_clk`` port skew at SS
     - 27.9 ps
     - 28.0 ps
   * - IR drop (VSS, VDD)
     - 1.56%, 0.70%
     - 1.56%, 0.70%
   * - Placed cells, cell area
     - 57,714, 8,819.0 um2
     - 57,715, 8,819.3 um2
   * - Wire length
     - 414,082 um
     - 414,089 um

The worst hold at FF is now from ``u_context/sweep_row_q[7]`` to the
address pin of the macro that ``clock_macro_buffer8`` clocks, which the
repeater clocks later than before.

Base views (``make -j 3 views-base``, 23:52 to 00:02, beside ``make
checks checks-bad``) passed all 16 read checks, each SDC
view equal to sign-off's slack within 0.01 ps (func FF: input hold
7.96 ps, sign-off 7.96 ps). ``make -j 2 views-correlate-base`` gave the
same worst differences as record-4's base views, to 0.01 ps (the margins
for the top in the integration notes stand). The ``make signoff`` run
later found the base views up to date by content hash.

The final layout (scripts/layout_picture.tcl):

.. image:: images/record_5_final.png

ECO
---

``make eco`` on the new base, with the SPEF now read ahead of the SDC.
The repair's own view after each step::

   [INFO FLW-0990] After transition repair: setup WNS 9.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -4.6 ps, 11 endpoints; 0 slew violations
   [INFO FLW-0990] After hold repair: setup WNS 2.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.2 ps, 0 endpoints; 0 slew violations
   [INFO FLW-0991] ECO: 126 instances added, 234 nets to route again

Record-4's ECO had read +6.1 ps of setup after its hold repair, with the
SDC read ahead of the SPEF, and ended at -6.0 ps in sign-off. The route took two
attempts, as in record-4 (attempt 1 to pass 4, which moved 11 ECO cells
and released three held nets; attempt 2 with 0 violations, 473 s, and no
marker of the router's check between a routed net and another). The
second round, on the routed and extracted database::

   [INFO FLW-0990] Routed ECO database, extracted: setup WNS 0.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 2 slew violations
   [INFO FLW-0990] After swaps for transition: setup WNS 0.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 0 slew violations
   [INFO FLW-0990] After swaps for setup: setup WNS 15.6 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 0 slew violations

The ECO revision's ``signoff run --release``::

   SIGNOFF PASS match_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with setup +14.9 ps at SS (sign-off; the script read +15.6 ps), hold
+5.0 ps at FF at 10 ps uncertainty, worst data transition 93.2 ps at SS,
frozen 6 of 6, 126 cells added, 1,679 resized, 1 moved and 237 nets
routed again. ``make eco-changes`` wrote eco/changes.csv (57 hold and 69
transition buffers added; 1,422 LVT and 228 SLVT swaps for transition, 28
LVT swaps for setup, and one transition buffer resized, moved and swapped
to SLVT). ``make views views-bad`` wrote and read the ECO revision's
views (16 read checks pass, each SDC view within 0.01 ps of sign-off),
and each bad input failed. ``make checks-eco checks-eco-bad`` passed:
hold buffers 2.30%, moved and removed instances 0.00% of 61,040, 13 of
13 macros unchanged, clock transition 81.9 ps at SS and 72.8 ps at FF,
SLVT 0.86%, 0 of 34,136 untouched nets and 3 of 23,554 displaced nets
with changed wires; each failed on its bad input. ``make signoff``
exited 0 at 01:08.

The ECO's changed cells (eco/eco_picture.tcl):

.. image:: images/record_5_eco.png

.. list-table::
   :header-rows: 1

   * - Figure
     - Record-4 ECO (failed)
     - Record-5 ECO
   * - Setup, func at SS
     - -6.0 ps
     - +14.9 ps
   * - Hold at FF (10 ps uncertainty)
     - +4.9 ps
     - +5.0 ps
   * - Worst transition at SS
     - 107.6 ps (``clock_macro_buffer8/A``)
     - 93.2 ps
   * - Cells added, resized
     - 119, not recorded here
     - 126, 1,679
   * - Placed cells, cell area
     - 57,833, 8,831.7 um2
     - 57,841, 8,832.5 um2

``make -j 2 views-correlate-eco`` (01:12 to 01:21) found the ECO
revision's views within 0.1 ps of the base's margins for the top (the
earliest output at SS needs 45.3 ps, against the base's 45.2 ps), and
``make top`` on them (01:12 to 01:28, route 980 s on 8 threads) routed
with 0 violations (117, 105, 109, 0), joined all 60 supply pin shapes, and
read the merged GDS back as two slices with 13 fakeram each. The picture
(``make top-picture``):

.. image:: images/record_5_trial_top.png

runs/signoff.csv was written by ``signoff run --record`` of each revision
on this layout, in runs of their own after ``make signoff`` (``--record``
cannot be given with ``--release``).

CI (.ci/run at e7c09ae, empty HOME, nice 19 beside the ECO's later
stages and sign-off) passed in 740 s.

What was not run or is open
---------------------------

- No start ran from an empty build folder; synthesis through the
  detailed route are record-4's.
- The cause of the repair's DRT-1231 stops on untouched pins was not
  traced; the stage no longer runs the router over the whole design.
- Sign-off's transition check did not hold ``clock_macro_buffer8/A`` to
  the 100 ps clock-path limit of the SDC on record-4's base; our check
  stands in for clock pins.
