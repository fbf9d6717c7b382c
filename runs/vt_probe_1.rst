Probe vt-probe-1: threshold-voltage swaps alone on clean-1
===========================================================

Probe vt-probe-1 runs the ECO's second round, eco/eco_vt.tcl of commit
f3e3cc2 with its SLVT step, on clean-1's base database rather than on a
routed ECO database: clean-1's final database, its sign-off extraction at
SS for both corners of the script, and the ECO's targets (10 ps hold
uncertainty, 100 ps data transition). It was run by hand through ORFS's
``run`` target in a scratch folder (the flow's 4-thread setting), beside clean-1's ECO
route, and it wrote nothing that the project keeps. It first exercised
the SLVT step, which no run had reached, and it asks how far the ECO's
transition target can be met without a new cell and without a new route.

What it printed (the swap lines left out)::

    [INFO FLW-0990] Routed ECO database, extracted: setup WNS 3.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 1 endpoints; 2632 slew violations
    [INFO FLW-0990] After swaps for transition: setup WNS 5.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 3 endpoints; 52 slew violations
    [INFO FLW-0995] Setup round 1: 0 cells to LVT
    [INFO FLW-0990] After swaps for setup: setup WNS 5.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 3 endpoints; 52 slew violations
    [INFO FLW-0990] Hold round 1, 0 cells back to RVT: setup WNS 5.1 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 3 endpoints; 52 slew violations
    Error: eco_vt.tcl, 236 hold is missed after the swaps

The label "Routed ECO database" is the script's own; here it is the
base's database. The script stops, as written, because the swaps cannot
mend hold and this database starts with a hold miss at the ECO's 10 ps
uncertainty.

- 576 drivers were swapped for transition: 517 to LVT and 59 from LVT to
  SLVT. 31 drivers that were LVT already and had no faster twin at the
  first step had their input drivers swapped instead.
- The pins over 100 ps fell from 2,632 to 52, and setup rose from +3.7 to
  +5.1 ps, since the swapped cells are faster.
- Hold stayed at -2.7 ps and now misses on 3 endpoints, not 1.

What it decided
---------------

The SLVT step runs. And the ECO's first round need not insert the 2,183
transition buffers that it inserts now (clean-1's ECO part), each of which
needs a route and costs setup (-47.5 ps after that repair in the script's
view): threshold-voltage swaps, which keep every wire, meet all but about
52 of the 2,632 transition misses. If the first round swapped first and
buffered or resized only what is left, with the hold buffers for the few
hold misses, far fewer nets would need a new route. That ordering has not
been written or run.
