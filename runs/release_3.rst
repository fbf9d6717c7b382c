Run release-3: the run of record for release 1.0
================================================

Run release-3 is ``make signoff`` as one command in the clone of runs
release-1 and release-2, pulled to commit 68fd01c (the commit that adds
the ECO revision's recorded main figures to runs/signoff.csv), started at
01:58:22. Its build folder held clean-1's base stages and release-2's ECO
stages; none ran again, since their inputs' content is unchanged (the ECO's
stamp reads the base sign-off's new extraction by a digest without its
date, and found it equal). Thread counts are the committed defaults.
``signoff run --release`` of the ECO revision (4 threads) ran beside it
from 01:58, and that of the base (4 threads) from 02:43.

Outcome: both revisions give SIGNOFF PASS in the whole sign-off run and
in the ``--release`` run, our checks of both pass and fail on each bad
input, and every view is up to date and was read in release-2.
``make signoff`` exited with status 0 after 59 min 17 s (02:57:39).

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - Whole ``signoff run`` of ``match_slice`` (12 threads)
     - 18 min, report.json at 02:16:45
     - ``SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``;
       every main figure equal to clean-1's (setup +11.849 ps, hold +2.282 ps, 57,523 cells, 8,783.15 um2,
       91.57 mW, 406,360.6 um)
   * - ``make checks checks-bad``
     - about 20 min
     - every check passes; ``every check failed on its bad input``
   * - ``make eco``
     - seconds
     - up to date
   * - Whole ``signoff run`` of ``match_slice_eco`` (12 threads)
     - 18 min (1,089 s), report.json at 02:54:19
     - ``SIGNOFF PASS match_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``
   * - ``make views``
     - seconds
     - every view of both revisions up to date
   * - ``make checks-eco checks-eco-bad``
     - 3 min
     - every check passes; ``every ECO check failed on its bad input``

The ECO revision's sign-off, excerpt::

    PASS  frozen       6 of 6 items passed, 342 s
    PASS  lvs          7 of 7 items passed, 446 s
    PASS  electrical   13 of 13 items passed, 227 s
    PASS  slack        36 of 36 items passed, 246 s
    PASS  clocks       16 of 16 items passed, 624 s
    PASS  routing      5 of 5 items passed, 790 s
    PASS  drc          3 of 3 items passed, 1084 s
    PASS  ir           2 of 2 items passed, 1089 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS match_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its main figures equal those that the ``--record`` run of release-2 wrote
(runs/signoff.csv); the before-and-after table is in runs/release_2.rst.

Release runs
------------

.. list-table::
   :header-rows: 1

   * - Run
     - Start
     - Time
     - Result
   * - ``signoff run signoff/match_slice_eco.toml --release -j 4``, own output folder
     - 01:58
     - 41 min (2,457 s)
     - ``SIGNOFF PASS match_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``,
       report.json ``release: true``; the record check compares all 18 main figures with
       runs/signoff.csv
   * - ``signoff run signoff/match_slice.toml --release -j 4``, own output folder
     - 02:43
     - 37 min (2,239 s)
     - ``SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults``,
       report.json ``release: true``, setup +11.849 ps and hold +2.282 ps as in the whole run

Our checks, excerpt::

    PASS  SLVT share of logic cells 0.00%, limit 25%
    PASS  hold buffer area 2.37%, limit 7%
    PASS  16 chains of at most 800 flops cover every scan flop, and every bit shifts through in order
    PASS  clock transition at SS: 11176 clock pins, worst 58.3 ps, at most 100 ps
    PASS  clock transition at FF: 11176 clock pins, worst 47.7 ps, at most 100 ps
    every check failed on its bad input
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

(the first block is the base's, the second the ECO revision's; the FAIL
lines are the ECO checks' bad inputs).

CI on a clean clone of 89ae5aa (the commit after 68fd01c that adds the
release-2 record and the change list) with an empty HOME: ``.ci/run``
passed in 832 s, beside the base's ``--release`` run on 4 threads.

What it decided
---------------

Both revisions are signed off on the committed files, and the release is
tagged ``v1.0`` on the commit that adds this record, whose files other than
documents, run records and eco/changes.csv equal 68fd01c's. A ``make
signoff`` of both revisions from an empty build folder in one go (about
7 h 40 min by its parts) has not run; the base did so in clean-1, and the
ECO's stages ran from clean-1's base here and in release-2.
