Run release-1: both revisions from the release candidate, stopped at the ECO's fill
==================================================================================

Run release-1 is ``make signoff`` as one command in a clean clone of commit
6f3560c, started at 17:13:44. Its build folder held clean-1's results
(runs/clean_1.rst), and the base's stages were not run again: their inputs'
content is the same as in 1e7328f, and each stage is redone only when that
changes. Everything from the base's sign-off run on ran anew. The thread
counts are the committed defaults (12 for the sign-off runs, 4 for the
ECO's repairs, 14 for its detailed route).

Probe eco-probe-6's router process (runs/eco_probe_6.rst) ran beside this
run, unseen, until 18:28, and ``signoff run --release`` of the base ran
beside the ECO's route from 18:30 on (3 threads). The times below are
therefore longer than on a quiet machine.

Outcome: the base signed off again, with the same figures as clean-1, and
passed ``signoff run --release``. The ECO routed clean in 2 h 21 min, and
then stopped at its fill (DPL-0050) because the fill list had no SLVT
fillers; the script kept nothing of the route. The ECO revision has no
database from this run. Commits f3925e2 and 78b3416 mend that fault and a
second one that trials after the run found (below): the route's result is
now written before the fill, the fill has SLVT fillers, and the filled
database is written before its extraction, which had dropped the
router's patch shapes.

Base revision
-------------

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - Time
     - Result
   * - Whole ``signoff run`` of ``match_slice`` (12 threads)
     - 17:13:44
     - 25 min 55 s
     - ``SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``
   * - ``make checks checks-bad``
     - 17:39:39
     - 24 min
     - every check passes on the final database; ``every check failed on its bad input``
   * - ``signoff run signoff/match_slice.toml --release`` (3 threads, own output folder)
     - 18:30:48
     - 59 min 5 s
     - ``SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``, report.json ``release: true``
   * - ``make -j 3 views-base`` (inputs changed since clean-1's views: rebuilt)
     - 18:31:46
     - 12 min 2 s
     - every view read back in a fresh session (read_check.log, below)

The sign-off figures equal clean-1's to the last digit in report.json:
setup +11.849 ps and hold +18.672 ps at SS (func), hold +2.282 ps at FF,
57,523 cells, 8,783.2 um2, wire 406,360.6 um, 91.57 mW, IR drop 1.10%.
The SS and FF extractions of this run and of the ``--release`` run have
the same SHA-256 once their ``*DATE`` line is left out.

The base views' read check (excerpt of read_check.log)::

    PASS  .../match_slice.lef: macro match_slice, 316.224 x 82.080 um, 327 signal pins, supplies VSS (15 shapes), VDD (15 shapes), obstructions on LVTN LVTP RVTN RVTP M1 M2 M3 M4 M5 M6 M7
    PASS  .../match_slice_func_SS.lib: library match_slice_func_SS, cell match_slice at 0.63 V, 327 signal pins, supplies {VSS VDD}, arcs setup_rising 109 hold_rising 89 rising_edge 217 min_clock_tree_path 2 max_clock_tree_path 2
    PASS  .../match_slice.v with the SS libraries: 57536 cells, 327 signal ports, supply ports {}, match_slice_SS.spef annotates every loaded driver (826 without a load), match_slice_func.sdc: clocks core_clk pkt_clk, worst setup slack 11.8 ps, worst hold slack 18.7 ps
    PASS  .../match_slice.v with the FF libraries: 57536 cells, 327 signal ports, supply ports {}, match_slice_FF.spef annotates every loaded driver (826 without a load), match_slice_shift.sdc: clocks core_clk pkt_clk, worst setup slack 590.3 ps, worst hold slack 2.8 ps
    PASS  .../match_slice.gds: 1 top cell match_slice, 316.224 x 82.080 um, 190 cells, 2 without shapes (fakeram7_256x34 fakeram_256x64)
    PASS  signal ports agree: lef.txt liberty_func_FF.txt liberty_func_SS.txt liberty_shift_FF.txt liberty_shift_SS.txt netlist_match_slice.txt netlist_match_slice_pg.txt

ECO revision
------------

``make eco`` started at 18:03:47. Its first round gave eco-probe-5's
lines (runs/eco_probe_5.rst) again, figure for figure::

    [INFO FLW-0990] Start database at the ECO's targets: setup WNS 3.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 1 endpoints; 2632 slew violations
    [INFO FLW-0989] Transition: 1467 drivers from R to L threshold voltage
    [INFO FLW-0989] Transition: 200 drivers from L to SL threshold voltage
    [INFO FLW-0990] After threshold-voltage swaps for transition: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 6 endpoints; 259 slew violations
    [INFO RSZ-0038] Inserted 82 buffers in 57 nets.
    [INFO FLW-0990] After transition repair: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 6 endpoints; 0 slew violations
    [INFO RSZ-0032] Inserted 48 hold buffers.
    [INFO FLW-0990] After hold repair: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 0 slew violations
    [INFO FLW-0991] ECO: 130 instances added, 234 nets to route again

The detailed route on 14 threads took 2 h 20 min 57 s (peak 25.3 GB), with
violations by pass of 15,022, 2,373, 2,034, 11, 2, 2 and 0, 406,355 um of
wire (the base: 406,361 um) and no antenna violation. The first two
passes took 41 min each. Then::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.
    [ERROR DPL-0050] No fillers found for SLVTN.
    Error: eco.tcl, 324 DPL-0050

The fill list of the ECO (``ECO_FILL_CELLS``) held RVT and LVT fillers and
decaps only. The placer fills the gaps beside the first round's 200 SLVT
cells only with SLVT fillers, so it stopped, and eco/eco.tcl, which wrote
its database only after fill and extraction, left nothing of the route.
No earlier run had reached the fill with an SLVT cell: eco-2 had none, and
eco-probe-5 was stopped in its route. The rest of ``make signoff`` then
failed for want of the ECO's database: no ECO sign-off ran, ``make views``
stopped at the ECO revision's GDS (``No rule to make target``), and
``check-eco-hold`` reported ``FAIL  no database``. ``make signoff`` exited
with an error at 20:41:55.

The mend and its trial
----------------------

* eco/eco.tcl now ends with the routed database, written as
  6_1_eco_route.odb before any fill. A new stage, eco/eco_fill.tcl
  (``make eco-fill``), fills and extracts it. A fault after the route then
  costs minutes, not the route.
* The fill list takes the SLVT fillers and decaps too, in the fill stage
  and in the second round.
* The second round (eco/eco_vt.tcl) takes the fill away and places it
  again when it has swapped any cell, so that the fillers beside a swapped
  cell follow its threshold voltage.
* The ECO's stamp hashes each sign-off extraction without its ``*DATE``
  line. Before, every sign-off run of the base wrote the same extraction
  with a new date, which made the whole ECO run again.

Trial of the fill: clean-1's final database with its fill removed and 300
LVT cells swapped to their SLVT twins (a scratch database; nothing kept),
filled by the fill stage's command with the old and with the new list:

* old list (RVT and LVT)::

    [ERROR DPL-0050] No fillers found for SLVTN.

* new list (RVT, LVT and SLVT), 3 min 12 s::

    [INFO DPL-0001] Placed 61411 filler instances.
    [INFO FLW-0990] After the ECO, extracted: setup WNS 3.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 1 endpoints; 2623 slew violations

  check_placement passed. The figures are the base's at the ECO's
  targets, since this trial repairs nothing.

The flow's final report and GDS steps (``do-6_report``, ``do-gds`` with
the ECO's settings, SLVT libraries loaded) then ran on the filled trial
database in 8 min 22 s without an error. ``signoff run
signoff/match_slice_eco.toml --only drc,lvs`` on that trial (its database
and GDS given by ``-D eco=...``, own output folder) found a second fault::

    FAIL  lvs          6 of 7 items passed, 180 s
            fail gds/wires: 12 wires, vias or pins of the database are missing from the GDS: on M2 at 200.634 2.817 um, on M2 at 214.314 4.743 um, on M2 at 98.616 5.895 um, on M2 at 228.576 7.137 um, on M2 at 296.394 13.383 um and 7 more

The five named points lie in RVT scan flops that the trial did not touch.
Their nets' wires in the trial's DEF had lost the router's patch shapes
(``RECT`` in DEF) and were encoded in another order. A fresh session on
clean-1's final database showed the cause: ``extract_parasitics`` encodes
every wire again and drops every patch (DEF written before it: 100,259
``RECT`` shapes in NETS; after it: 0). The fill stage, like the ECO script
it came from, extracted before it wrote its database, so every ECO
database so far (eco-2's too, whose sign-off ran only ``--only
lock,timing``) lacked the patches. The fill stage now writes its database
before it extracts (commit 78b3416). The base's flow writes no database
after an extraction in the same session: route_extract.tcl only writes
the SPEF, and route_repair.tcl reads the database again.

The same ``--only drc,lvs`` on the first trial also failed the drc group,
on metal that the patches would have given::

    FAIL  drc          2 of 7 items passed, 651 s
            fail rule/V1.M2.EN.2: 16045 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M3.S.6: 984 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M2.S.6: 164 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
            fail rule/V1.S.3: 5 of 'Min. corner-to-corner spacing between two V1 instances ...' ...

Second trial, the same scratch database through the mended fill stage,
then the final report and GDS, then the same partial sign-off run. The
filled database holds all 100,259 patch shapes (DEF written from it)::

    PASS  lvs          7 of 7 items passed, 183 s
    PASS  drc          3 of 3 items passed, 483 s

Third trial, the second round (eco/eco_vt.tcl of f3925e2) on the second
trial's filled database and extraction, in a scratch folder. Clean-1's
base misses the ECO's 10 ps hold uncertainty by 2.7 ps, and this round
adds no cell, so it would stop at its hold check; for this trial only,
a copy of eco/targets.sdc with 5 ps of hold uncertainty stood in. It ran
in 3 min 22 s::

    [INFO FLW-0990] After swaps for transition: setup WNS 5.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS 2.3 ps, 0 endpoints; 52 slew violations
    [INFO FLW-0998] Threshold-voltage swaps: 527 cells
    [INFO DPL-0001] Placed 61411 filler instances.

so the refill after swaps runs. The flow's final report and GDS on its
database, then the same partial sign-off run::

    PASS  lvs          7 of 7 items passed, 207 s
    PASS  drc          3 of 3 items passed, 547 s

These trials show that the ECO's stages after the route run and give a
GDS that passes sign-off's drc and lvs groups with SLVT cells and
swapped cells in it. They do not stand for the ECO's result: their
database is clean-1's with swaps only, and no other sign-off group ran
on them.

What it decided
---------------

The base needs nothing more for the release: its sign-off and
``--release`` run pass from the committed files. The ECO revision needs
one run of ``make eco`` on the mended scripts (about 2 h 50 min, most of
it the detailed route) and then ``make signoff``, which now finds the ECO
up to date after the base's new sign-off run, since the ECO's stamp reads
the extraction without its date. The second round, the ECO's sign-off,
views, change list, our checks of the ECO and its ``--release`` run have
not run on clean-1's base.
