Run record-1: release 1.1's run of record, base signed off, ECO stopped
=======================================================================

Record-1 is ``make signoff SIGNOFF_FLAGS=--release`` as one command in a
fresh clone with an empty build folder, started at 18:55 UTC at 249809a.
The clone was pulled to 599acc5 before the command reached ``make eco``
(the new commits changed the ECO's route, check-eco-wires, the trial top
and one trace script, none of the base's stage inputs). For its first
hour a development route of 14 threads ran beside it on the same
machine, so its times are upper bounds.

The ECO's route did not converge, and the run was stopped there. What is
below is what finished.

Base
----

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished (UTC)
     - Time
   * - Synthesis to placement
     - 19:11
     - 16 min
   * - Clock tree
     - 19:16
     - 5 min
   * - Global route
     - 19:27
     - 11 min
   * - Detailed route (14 threads)
     - 20:26
     - 59 min
   * - Route repair, final report, GDS
     - 20:31
     - 6 min
   * - ``signoff run --release`` (12 threads)
     - 20:40
     - 9 min
   * - ``make checks checks-bad``
     - about 20:50
     - about 10 min

The route took the same violation counts in every pass as dev-1 and
dev-2 (19,996 / 2,786 / 1,828 / 26 / 2 / 2 / 0), and the sign-off figures
equal theirs:

.. code-block:: text

   figures: ... placed_cells=57523 cell_area_um2=8783.2 wire_length_um=4.0634e+05 power_mw=91.573 period_ns=0.8888 setup_slack_ns=0.012274 hold_slack_ns=0.001574 ...
   SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

report.json has ``"release": true``, IR drop 1.098% (VSS), 0 router
violations, 0 DRC deck markers and port skew 40.0 ps for ``core_clk``.
Our checks of the base passed and each failed on its bad input.

ECO
---

``make eco-repair`` gave the same repair as dev-2: 123 instances added,
221 nets to route again. The route stage gave 3,387 untouched nets their
wires back from the base and held 57,511 nets as special wires. Its first
attempt (12 passes, 16 min) ended with 17 violations at the pins of new
buffers under held M2 wires:

.. code-block:: text

   [INFO ECO-ROUTE] attempt 1: 17 violations after the last pass (1061 s)
   [INFO ECO-ROUTE] attempt 1: 90 held nets by the violations lie out of reach of the ECO's cells and stay, ...
   [INFO ECO-ROUTE] attempt 1: 484 held nets released (near a violation after the last pass of attempt 1), ...

The second and third attempts ended with more violations, not fewer:

.. code-block:: text

   [INFO ECO-ROUTE] attempt 2: 801 held nets released (near a violation after the last pass of attempt 2), ...
   [INFO ECO-ROUTE] attempt 3: 31 violations after the last pass (2018 s)
   [INFO ECO-ROUTE] attempt 3: 438 held nets released (near a violation after the last pass of attempt 3), ...

The cause is in the route stage: ``read_guides`` skips special nets
(GRT-0250, "has guides but is not routed by the global router and will be
skipped"), so every released net was routed without its global route. On
the small example design, a net made special before ``read_guides`` had 0
guides and 2 after it was made regular and the guides were read again.
The fourth attempt was stopped by hand at 21:34, and ``make signoff``
went on with the views and checks, so record-1 cannot sign off the ECO
revision. 58543b4 reads the guides again after each release, and the
first release takes only the nets that a violation names or overlaps.
Run on dev-2's repair, it released 15 nets after a first attempt that
again ended at 17 violations, and its second attempt stopped at once:

.. code-block:: text

   [INFO ECO-ROUTE] attempt 1: 15 held nets released (near a violation after the last pass of attempt 1), ...
   [ERROR DRT-0218] Guide is not connected to design for net clknet_leaf_2_core_clk_tap_north_net
   [ERROR ECO-ROUTE] detailed route stopped: DRT-0218

14 of the 15 released nets failed so. The repair stage's global routes of
nets that it did not touch do not reach their pins (DRT-0215 "not covered
by guide" on their pins), so a released net needs guides built from its
own old wires.

The ECO revision was therefore not signed off in record-1, and its views,
its checks, the trial top on its views and its correlation did not run.
