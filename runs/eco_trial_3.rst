ECO trial 3: hold margin and transition on the routed database
==============================================================

The ECO revision ``match_slice_eco`` must meet 10 ps of hold uncertainty on
both clocks and 100 ps of data transition at SS and FF in both modes, with
no loss of setup, hold buffers within 10% of the cell area and at most 3% of
the placed instances moved. Trial 3 is the first run of ``make eco``
(``eco/eco.mk``, ``eco/eco.tcl``) and starts from run full-2's
``6_final.odb`` with sign-off's extraction of it (``parasitics/SS.spef`` and
``FF.spef`` of the whole sign-off run). Repair and legalization ran on 8
threads and detailed routing on 6, while other runs shared the machine.

We start from ``6_final.odb`` rather than ``5_route.odb`` because sign-off's
SPEF was extracted from exactly that database, so every net that the ECO
leaves alone keeps the parasitics that sign-off judged. The two databases
hold the same cells and wires.

Repair
------

Repair reads the flow's constraints (``flow.sdc``, func and shift paths
together) with ``eco/targets.sdc`` on top, and both extracted corners. The repairs
re-estimate only the nets that they touch. In an earlier session a probe net
away from the changes kept its extracted wire capacitance (1.48 fF) through
every step. The
script's own lines::

    [INFO FLW-0990] Start database at the ECO's targets: setup WNS -9.3 ps, TNS -276.1 ps, 76 endpoints; hold WNS -6.2 ps, 64 endpoints; 3841 slew violations
    [INFO RSZ-0034] Found 1720 slew violations.
    [INFO RSZ-0039] Resized 599 instances.
    [INFO RSZ-0038] Inserted 2468 buffers in 1488 nets.
    [INFO FLW-0990] After transition repair: setup WNS -35.6 ps, TNS -564.1 ps, 108 endpoints; hold WNS -24.2 ps, 81 endpoints; 28 slew violations
    [INFO RSZ-0051] Resized 21 instances: 8 up, 0 up match, 0 down, 13 VT
    [INFO FLW-0990] After setup repair: setup WNS 0.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS -24.2 ps, 81 endpoints; 28 slew violations
    [INFO RSZ-0046] Found 892 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 889 hold buffers.
    [INFO FLW-0990] After hold repair: setup WNS 0.2 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 28 slew violations

Transition repair ran with a 10% slew margin (90 ps) and hold repair with
5 ps of margin on the 10 ps uncertainty. The setup view of the flow is not
sign-off's: at the start it reads -9.3 ps on ``out_ready[0]`` into the lane
0 queue, where sign-off read +2.7 ps (func, SS) on another path, because the
flow session places the port budgets on a reference pin of its own.

Transition repair cost setup (-35.6 ps) by sizing drivers up and loading
their inputs. We therefore run setup repair both before and after hold
repair: hold repair leaves alone an endpoint that misses setup, and a run
with hold first would have left those 108 endpoints without hold buffers.
Setup repair only sizes (buffer removal is off, so no cell of the start
database is taken away). In an earlier session without ``set_dont_use``,
hold repair chose HB4xp67, which the flow bars. The script now reads the
flow's ``DONT_USE_CELLS``, and every new cell is a BUFx.

The 28 pins left over 100 ps are the ones that the ECO must not touch or that
repair does not reach: the clock pins of 10 macros and of some leaf buffers
(the tree is frozen), and 7 ``scan_out`` ports, whose nets run straight from
the last flop of a chain to the pin (``repair_design`` does not buffer a net
into an output port). Both are known misses of the base.

Legalization
------------

Unchanged cells were locked, so only the 3,357 new cells and the 615
resized ones could move::

    Total cells:                    3972
    Diamond Move Success:           3972 (100.00%)
    average displacement        0.1 u
    max displacement           18.4 u
    [INFO FLW-0991] ECO: 3357 instances added, 7117 nets to route again

.. image:: images/eco_trial_3_changes.png

The picture shows the legalized ECO database with the changed cells
highlighted: hold buffers green, transition buffers yellow, resized cells
magenta. The changes are spread over the bands and the channels.

Detailed routing
----------------

The router (``detailed_route`` with the flow's options for ASAP7, fill placed
only afterwards) kept the existing wires and routed the 7,117 nets, but its
first pass still worked through the whole die. It took 67 minutes on 6
threads, where the first pass of full-2's full route took 30 on 12::

    [INFO DRT-0267] cpu time = 00:57:20, elapsed time = 00:09:51  (pin access)
        Completing 10% with 0 violations.
        Completing 50% with 5273 violations.
        Completing 100% with 14683 violations.
    [INFO DRT-0199]   Number of violations = 18628.
    [INFO DRT-0267] cpu time = 06:32:17, elapsed time = 01:07:28, memory = 19718.78 (MB), peak = 21527.13 (MB)

The first attempt, with fill placed ahead of the router (Second full pass,
"ECO on the routed database: first attempt"), read 725,682 violations at
30% of this pass. With fill after the router, this one read 5,273 there. A
third of the 18,628 are shorts on M2 to M6 (2,005 on M2, 1,876 on M3, 1,175
on M4), where the first pass of the full route left mostly end-of-line
keep-outs at the pins. The full route of full-2 needed six more passes and 107 minutes on 12 threads
after its first. Here the second pass had reached half the die after 38
minutes::

    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 50% with 14082 violations.
        elapsed time = 00:37:54, memory = 20313.70 (MB).

when we stopped it (SIGTERM, ``make`` reported ``Terminated``), 1 h 55 min
into detailed routing, to give its memory and cores to the detailed route of
run full-3, whose database the ECO must start from anyway. It was not
restarted.
DRT-1231 did not appear up to then. At this pace the ECO's route on 6
threads takes about as long as the base's full route on 12, so ``make eco``
will need roughly three hours with its default of 12 routing threads.

Own checks
----------

On the legalized ECO database (``make checks-eco`` with ``CHECKS_ECO_DB``
set to it), against full-2's ``6_final.odb``::

    PASS  hold buffer area 1.79%, limit 10%
    PASS  moved and removed instances 0.45% of 59274, limit 3%
    PASS  13 of 13 macros unchanged

``make checks-eco-bad`` saw each check fail on its bad input::

    FAIL  hold buffer area 11.00%, limit 10%
    FAIL  moved and removed instances 3.68% of 59274, limit 3%
    FAIL  12 of 13 macros unchanged, 1 moved, changed or added
    FAIL  tests/cases/checks/not_a_database.odb is not an OpenROAD database

``signoff run signoff/match_slice_eco.toml --only frozen`` on the same
database (ports, pins, pin order, outline, clock tree and logic kept)::

    PASS  frozen       6 of 6 items passed, 164 s

with cells_added 3,357, cells_resized 615 and cells_moved 266, the same
figures as our own check. Of the resized cells, 314 are scan flops given a
stronger output (287 SDFHx1 to SDFHx2), which keeps their names and the clock
tree's sinks.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (full-2, sign-off)
     - ECO trial 3 (flow, before detailed routing)
   * - Setup, worst, SS
     - +2.7 ps func, +265.0 ps shift, TNS 0
     - +0.2 ps, TNS 0 (func and shift paths together)
   * - Hold, worst, at 5 ps / 10 ps uncertainty
     - +1.1 ps (FF) at 5 ps
     - +5.0 ps at 10 ps (margin reached at SS and FF)
   * - Data transition over 100 ps
     - 3,841 pins in the flow's view, 67 over 150 ps at SS
     - 28 pins (macro and leaf clock pins, 7 ``scan_out``)
   * - Cells added
     - n/a
     - 3,357 (2,468 transition, 889 hold)
   * - Cells resized, moved
     - n/a
     - 615, 266 (0.45% of 59,274)
   * - Hold buffers, area
     - 1,317, 96.2 um2 (1.11%)
     - 2,206, 161.1 um2 (1.79%)
   * - Standard-cell area
     - 8,667.4 um2
     - 9,020.9 um2

The list of changed cells is ``eco/changes.csv``, written by
``eco/list_changes.py`` from the legalized database. Detailed routing moves
no cell, so it holds for the routed one too.

What failed or was not run
--------------------------

* Detailed routing did not finish: we stopped the run during the second
  pass for run full-3's route and did not restart it. There is no ECO ``6_final.odb``, GDS,
  final report or extraction yet, and ``signoff run
  signoff/match_slice_eco.toml`` has not run on the whole design. Every ECO figure
  above is the flow's, on parasitics estimated for the changed nets.
* The hold margin of 5 ps is the flow's view at SS and FF. Sign-off also
  times TT, and read hold 3 to 4 ps below the flow on the base. Whether
  5 ps is enough shows only at sign-off.
* The ``scan_out`` ports and the macro clock pins stay over 100 ps until
  the base mends them, so the ECO cannot meet the data or clock transition
  on this base.
* The DRT-1231 retry in ``eco.tcl`` has not been exercised.
* The final report and GDS steps of ``make eco`` ran once on a copy of the
  legalized, unrouted database, to try the targets. The GDS was written
  (87 MB). The final report wrote ``6_final.odb``, its DEF and netlist, and
  then stopped on its own extraction of the unrouted new nets::

      [ERROR STA-1670] .../eco_placed/6_final.spef line 151336, syntax error
