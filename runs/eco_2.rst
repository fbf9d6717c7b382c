ECO run eco-2 on full-4
=======================

Run eco-2 is the ECO's first complete route, ``make eco`` of commit cd352c3
on full-4's final database and sign-off extraction, with the detailed route
on 14 threads. It decided that the ECO needs a second round after its
route: the first round's repairs, made on placement estimates for the nets
they touch, missed setup and transition once routed and extracted. That
round (eco/eco_vt.tcl, threshold-voltage swaps only, no new cell and no new
route) was then written and run on eco-2's routed database.

The machine that held the run's build folder was replaced before the run
was recorded, so its logs, databases and layout picture are gone. The
figures below were copied from the logs while they were read during the
run; nothing here can be read again, and the run is not a result of record
for the ECO revision.

First round
-----------

At the start, in the script's view at the ECO's targets (10 ps hold
uncertainty, 100 ps data transition) on full-4's sign-off extraction:
setup +4.3 ps, hold -2.9 ps on one endpoint, 2,515 pins over the data
transition target.

- ``repair_design`` resized 510 cells and inserted 2,212 buffers. The
  stronger-driver ladder then gave the port buffers of ``scan_out[13]`` to
  ``scan_out[15]`` a BUFx4 in place of a BUFx3, and two more drivers one
  size up; the SDFHx1 flop behind one filter window register had no
  stronger twin. No pin was then over the target less the 10% margin.
- Setup repair brought setup to +0.8 ps; 42 hold buffers brought hold to
  +5.0 ps.
- 2,254 cells added in all; 4,858 nets lost their wires and were routed
  again.

Detailed route: 14 threads, 2 h 07 min, peak 24.9 GB. Violations by pass
16,003, 2,521, 2,237, 43, then down to 2 and 0. Wire 408,941 um (full-4:
406,364 um), no antenna violation.

On the route's own extraction the first round read::

    setup -24.4 ps, 39 endpoints, TNS -398.7 ps; hold +4.4 ps; 28 pins over 100 ps (worst 105 ps)

The worst setup path ran from the synchronized core reset through a lane's
head-valid logic and its feeder to a configuration table write-data
register, through buffers that the first round had put on long wires.
``signoff run signoff/match_slice_eco.toml --only lock,timing`` on that
database agreed: setup -24.4 ps in func at SS, and 28 pins over the
transition limit, the worst ``place11537/A`` at 0.105 ns.

Second round
------------

eco/eco_vt.tcl of that time (before its SLVT step was added), on the
routed and extracted database:

- Transition: the drivers of 7 pins went to their LVT twins, and the input
  drivers of 2 drivers that were LVT already. One pin stayed over: an input
  of ``g_lane[0].u_lane/u_config/_2871_``, driven by the AO21x1 LVT cell
  ``_2870_``, at about 100.3 to 100.6 ps. This is why the SLVT step for
  drivers that are LVT already was added.
- Setup: 188 cells to LVT on the paths with less than 5 ps of slack, setup
  +5.5 ps.
- Hold then read -5.3 ps; one filter window register's flop went back to
  RVT and hold read +1.9 ps with setup still met.
- 195 cells swapped, none added; the routed wires stand.

The flow's final report and GDS steps then ran on that database. The whole
``signoff run`` of ``match_slice_eco`` did not run on it before the machine
was replaced.

What it decided
---------------

- The ECO's first round cannot leave setup margin for its own long-wire
  buffers on estimates alone; the second round on the extraction recovers
  it without a further route.
- One transition miss needs an SLVT twin, so the second round, the views of
  the ECO revision and the final steps load the SLVT libraries, and our
  checks of the ECO revision hold the SLVT share to the base's 25% limit.
