Run release-2: the ECO revision's database, its sign-off and its views
=====================================================================

Run release-2 is ``make eco`` and then ``make signoff``, each as one
command, in the clone of run release-1 (runs/release_1.rst), pulled to
commit 3495646. Its build folder held clean-1's base stages and release-1's
sign-off run of the base; none of the base's stages ran again, since their
inputs' content is that of 1e7328f. The thread counts are the committed
defaults: 4 for the ECO's repairs, 14 for its detailed route, 12 for the
sign-off runs. A CI run (niced) shared the machine with the route's first
pass, and from 00:47 ``signoff run --release`` and from 01:28 ``signoff
run --record`` of the ECO revision ran beside ``make signoff`` (below).

Outcome: the ECO revision has its database, and its whole sign-off run
passed every check but one: ``record``, which needs a committed row of
the revision's main figures in runs/signoff.csv, and the revision had
none. Every figure that the ECO's targets name is met (table below). The
base signed off again with clean-1's figures. The row was then recorded
(``--record``) and committed, and ``make signoff`` ran again on the
release commit as run release-3 (runs/release_3.rst), the run of record.

The ECO, ``make eco``
---------------------

Started at 22:23:02, ended at 00:47:11 (2 h 24 min 9 s). Its first round
repeated release-1's lines (and eco-probe-5's) figure for figure::

    [INFO FLW-0990] Start database at the ECO's targets: setup WNS 3.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 1 endpoints; 2632 slew violations
    [INFO FLW-0989] Transition: 1467 drivers from R to L threshold voltage
    [INFO FLW-0989] Transition: 200 drivers from L to SL threshold voltage
    [INFO FLW-0990] After threshold-voltage swaps for transition: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 6 endpoints; 259 slew violations
    [INFO RSZ-0038] Inserted 82 buffers in 57 nets.
    [INFO FLW-0990] After transition repair: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 6 endpoints; 0 slew violations
    [INFO RSZ-0032] Inserted 48 hold buffers.
    [INFO FLW-0990] After hold repair: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 0 slew violations
    [INFO FLW-0991] ECO: 130 instances added, 234 nets to route again

.. list-table::
   :header-rows: 1

   * - Stage
     - End
     - Time
     - Result
   * - Repairs and detailed route (eco/eco.tcl, ``make eco-route``)
     - 00:33:30
     - 2 h 10 min 22 s, of it the detailed route 1 h 58 min 55 s (peak 25.3 GB)
     - violations by pass 15,022, 2,373, 2,034, 11, 2, 2, 0 (release-1's);
       406,355 um of wire; ``ANT-0002 Found 0 net violations``
   * - Fill and extraction (eco/eco_fill.tcl)
     - 00:36:22
     - 2 min 52 s
     - ``After the ECO, extracted: setup WNS 4.4 ps, TNS 0.0 ps, 0 endpoints; hold WNS 3.8 ps, 0 endpoints; 2 slew violations``
   * - Second round (eco/eco_vt.tcl)
     - 00:38:55
     - 2 min 33 s
     - 8 swaps (4 for transition, 4 for setup), refill of 61,408 fillers;
       ``After swaps for setup: setup WNS 5.3 ps, TNS 0.0 ps, 0 endpoints; hold WNS 3.8 ps, 0 endpoints; 0 slew violations``
   * - Final report and GDS (the flow's ``do-6_report``, ``do-gds``)
     - 00:47:11
     - 8 min 16 s
     - 6_final.odb, 6_final.gds

These are the script's own figures, on the flow's extraction at the ECO's
targets; sign-off's follow.

The change list
---------------

``make eco-changes`` (16 s) wrote eco/changes.csv from the final database
against the base's::

    eco/changes.csv: 1681 rows; added (hold) 48, added (transition) 82, resized (LVT swap for setup) 4, resized (LVT swap for transition) 1346, resized (SLVT swap for transition) 201

No instance of the base moved: the detailed placement put the 130 new
cells into gaps. A resized cell keeps its place and footprint.

.. image:: images/release_2_eco.png

The picture is the ECO's final database, made by eco/eco_picture.tcl from
the change list: threshold-voltage swaps red, transition buffers yellow,
hold buffers green (setup and resize groups have no member). The swaps lie
over the whole logic area; the buffers are few and spread.

``make eco-changes`` ran at 00:52, while the base's sign-off run of
``make signoff`` had just written its extraction. It found that
extraction's digest equal to the ECO's stamp and ran nothing else; had it
met a half-written extraction, it would have started the ECO again. The
ECO's targets are best left alone while a sign-off run of the base is on.

``make signoff``
----------------

Started at 00:47:11 by a script that waited for ``make eco``; ended at
02:14:35 after 1 h 27 min 5 s with exit status 2, for the ECO sign-off's
``record`` item alone. The step times are read from the log's sign-off
lines and from the times of the files that each step wrote last.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Whole ``signoff run`` of ``match_slice`` (12 threads)
     - 16 min (965 s)
     - ``SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
       report.json equal to clean-1's in every main figure (setup +11.849 ps, hold +2.282 ps, 57,523 cells,
       8,783.15 um2, 91.57 mW, 406,360.6 um)
   * - ``make checks checks-bad``
     - about 20 min
     - every check passes on the final database; ``every check failed on its bad input``
   * - ``make eco``
     - seconds
     - up to date: the new extraction's digest equals the stamp's
   * - Whole ``signoff run`` of ``match_slice_eco`` (12 threads)
     - about 20 min (drc last, at 1,154 s), report.json at 01:42:38
     - ``SIGNOFF FAIL match_slice_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults``
   * - ``make views``
     - 29 min (one thread)
     - the ECO revision's views written and read; the base's read again for the new netlist sessions; every read PASS
   * - ``make checks-eco checks-eco-bad``
     - 3 min
     - every check passes; ``every ECO check failed on its bad input``

The only failed item::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for match_slice_eco: run once with --record, and commit it

``signoff run --release`` of the ECO revision (4 threads, own output
folder, 00:47 to 01:27) failed on the same item alone, with the same
figures. ``signoff run signoff/match_slice_eco.toml --record -j 6`` (own
output folder, 01:28 to 01:58, 1,776 s) then wrote the revision's 18 main
figures::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS match_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and they were committed as 68fd01c.

Our checks of the ECO (excerpt)::

    PASS  hold buffer area 2.40%, limit 10%
    PASS  moved and removed instances 0.00% of 60848, limit 3%
    PASS  13 of 13 macros unchanged
    PASS  clock transition at SS: 11176 clock pins, worst 58.3 ps, at most 100 ps
    PASS  clock transition at FF: 11176 clock pins, worst 48.7 ps, at most 100 ps
    PASS  SLVT share of logic cells 0.71%, limit 25%
    FAIL  hold buffer area 11.00%, limit 10%
    FAIL  moved and removed instances 3.26% of 60848, limit 3%
    FAIL  12 of 13 macros unchanged, 1 moved, changed or added
    FAIL  tests/cases/checks/not_a_database.odb is not an OpenROAD database
    every ECO check failed on its bad input

The FAIL lines are the bad inputs (11,654 hold buffers added, 1,984
cells shifted by one site, one macro shifted by one site, a file that is
no database).

Before and after
----------------

Sign-off figures of the base (release-2's run, equal to clean-1's) and
of the ECO revision (the ``--record`` run; release-3 repeats them, see
runs/release_3.rst). The base is timed at 5 ps hold uncertainty and
150 ps transition, the ECO revision at 10 ps and 100 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Setup func SS, TT, FF (ps)
     - +11.85, +113.84, +169.97
     - +18.54, +115.85, +171.46
   * - Setup shift SS, TT, FF (ps)
     - +282.67, +479.38, +590.25
     - +319.92, +499.57, +602.35
   * - Hold func SS, TT, FF (ps)
     - +18.67, +9.73, +2.28
     - +11.02, +8.16, +3.77
   * - Hold shift SS, TT, FF (ps)
     - +20.96, +9.73, +2.28
     - +11.02, +10.73, +3.77
   * - TNS, setup and hold
     - 0
     - 0
   * - Worst data transition SS, TT, FF (ps)
     - 141.6, 107.4, 99.5
     - 96.3, 86.1, 85.5
   * - Clock transition, TT (sign-off); SS, FF (our check) (ps)
     - 48.9; 58.3, 47.7
     - 50.5; 58.3, 48.7
   * - Standard cells, area
     - 57,523, 8,783.15 um2
     - 57,653, 8,796.04 um2
   * - Cells added, resized, moved
     - n/a
     - 130 (48 hold, 82 transition), 1,551, 0 (cap: 3% of 60,848)
   * - Hold-buffer area (our check)
     - 2.37% (cap 7%)
     - 2.40% (cap 10%)
   * - SLVT share of logic cells (our check)
     - 0%
     - 0.71%
   * - Wire
     - 406,360.6 um
     - 406,355.4 um
   * - IR drop VSS, VDD
     - 1.10%, 0.72%
     - 1.09%, 0.72%
   * - Power, leakage
     - 91.57 mW, 1.695 mW
     - 91.61 mW, 1.701 mW
   * - Port skew at SS, core_clk and pkt_clk (ps)
     - 40.6, 18.1
     - 38.1, 18.7

Setup at SS rose by 6.7 ps; in the script's own view the first round's
swaps raised it by 2.0 ps before routing and the second round's by
0.9 ps (the FLW-0990 lines above). Hold at SS fell by 7.65 ps, 5 ps of
it the added uncertainty; at FF, with the 48 hold buffers, it rose
by 1.5 ps in spite of it.

Views
-----

``make views`` wrote the ECO revision's views and read each in a fresh
session (read_check.log, excerpt)::

    PASS  .../match_slice_eco/match_slice.lef: macro match_slice, 316.224 x 82.080 um, 327 signal pins, supplies VSS (15 shapes), VDD (15 shapes), obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
    PASS  .../match_slice_eco/match_slice_func_SS.lib: library match_slice_eco_func_SS, cell match_slice at 0.63 V, 327 signal pins, supplies {VSS VDD}, arcs setup_rising 109 hold_rising 89 rising_edge 217 min_clock_tree_path 2 max_clock_tree_path 2
    PASS  .../match_slice_eco/match_slice.v with the SS libraries: 57666 cells, 327 signal ports, supply ports {}, match_slice_SS.spef annotates every loaded driver (826 without a load), match_slice_func.sdc: clocks core_clk pkt_clk, worst setup slack 18.5 ps, worst hold slack 11.0 ps, worst input hold slack 18.4 ps from out_ready[2] to g_lane[2].u_lane/u_queue/slot_q[0][32]$_DFF_P_/D, worst output hold slack 134.4 ps from g_lane[0].u_lane/u_queue/_7291_/QN to out_record[18]
    PASS  .../match_slice_eco/match_slice.v with the FF libraries: 57666 cells, 327 signal ports, supply ports {}, match_slice_FF.spef annotates every loaded driver (826 without a load), match_slice_func.sdc: clocks core_clk pkt_clk, worst setup slack 178.5 ps, worst hold slack -0.8 ps, worst input hold slack -0.8 ps from out_ready[2] to g_lane[2].u_lane/u_queue/slot_q[0][43]$_DFF_P_/D, worst output hold slack 66.2 ps from g_lane[1].u_lane/u_queue/slot_q[0][37]$_DFF_P_/QN to out_record[101]
    PASS  .../match_slice_eco/match_slice.v with the SS libraries: ... match_slice_shift.sdc: clocks core_clk pkt_clk, worst setup slack 319.9 ps, worst hold slack 23.2 ps, worst input hold slack 57.7 ps from scan_in[13] ...
    PASS  .../match_slice_eco/match_slice.v with the FF libraries: ... match_slice_shift.sdc: clocks core_clk pkt_clk, worst setup slack 602.3 ps, worst hold slack 6.0 ps, worst input hold slack 10.1 ps from scan_in[15] ...
    PASS  .../match_slice_eco/match_slice_pg.v with the SS libraries: 88427 cells, 327 signal ports, supply ports {VDD VSS}
    PASS  .../match_slice_eco/match_slice.gds: 1 top cell match_slice, 316.224 x 82.080 um, 234 cells, 2 without shapes (fakeram7_256x34 fakeram_256x64)
    PASS  signal ports agree: lef.txt liberty_func_FF.txt liberty_func_SS.txt liberty_shift_FF.txt liberty_shift_SS.txt netlist_match_slice.txt netlist_match_slice_pg.txt

(the three other model lines as the func SS one). A "PASS" here says
that the view loaded and what it held; the figures are read, not judged.
The -0.8 ps at FF is not sign-off's hold: the SDC view is written at SS
and its ``core_clk`` reference register
(``g_lane[2].u_lane/u_feeder/save_context_q[6]``) arrives at 307.5 ps at
FF, 26.9 ps before the FF mean of 334.4 ps that sign-off refers the port
budgets to at that corner (a separate session's path report on these
views). Sign-off reads +3.77 ps as the worst hold at FF. An SDC view per
corner is open (doc/integration.rst).

The base's views were read again in the same run, now with four netlist
sessions (func SS: worst input hold +18.7 ps from ``out_ready[2]``; func
FF: +11.5 ps from ``out_ready[2]``; shift SS: +32.6 ps and shift FF:
+2.8 ps from ``scan_in[13]``), every read PASS.

What it decided
---------------

The ECO revision meets every target of the ECO in sign-off and in our
checks, and needed one committed file more: its recorded main figures.
``make signoff`` ran again on the commit that holds them (release-3).
