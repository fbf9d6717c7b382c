Probe eco-probe-5: the ECO with swaps first, on clean-1
=======================================================

Probe eco-probe-5 runs ``make eco-route`` of commit a000276 in a scratch
work folder, from clean-1's final database and sign-off extraction
(``ECO_START``, ``ECO_START_DONE`` and ``ECO_SPEF_DIR`` set to clean-1's
files). In that commit the ECO's first round swaps the drivers of
transition misses to their LVT and then SLVT twins before it inserts any
buffer, and a cell swapped in place keeps its wires. Probe vt-probe-1
(runs/vt_probe_1.rst) had shown that swaps alone meet most of the 100 ps
target.

First round
-----------

Legalization and the repairs, in the script's view at the ECO's targets::

    [INFO FLW-0990] Start database at the ECO's targets: setup WNS 3.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 1 endpoints; 2632 slew violations
    [INFO FLW-0989] Transition: 1467 drivers from R to L threshold voltage
    [INFO FLW-0989] Transition: 200 drivers from L to SL threshold voltage
    [INFO FLW-0990] After threshold-voltage swaps for transition: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 6 endpoints; 259 slew violations
    [INFO RSZ-0034] Found 57 slew violations.
    [INFO RSZ-0038] Inserted 82 buffers in 57 nets.
    [INFO FLW-0995] Transition round 1: 0 drivers of pins over the target less the margin
    [INFO FLW-0990] After transition repair: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS -2.7 ps, 6 endpoints; 0 slew violations
    [INFO RSZ-0046] Found 53 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 48 hold buffers.
    [INFO FLW-0990] After hold repair: setup WNS 5.7 ps, TNS 0.0 ps, 0 endpoints; hold WNS 5.0 ps, 0 endpoints; 0 slew violations
    [INFO FLW-0991] ECO: 130 instances added, 234 nets to route again

Only the 130 new cells were free to move in legalization, by at most
15.2 um; no cell of clean-1's database moved. Setup met without repair.

.. list-table:: First round on clean-1, before routing (script's view)
   :header-rows: 1

   * - Figure
     - Old order (clean-1's ECO part, 1e7328f)
     - Swaps first (this probe, a000276)
   * - Threshold-voltage swaps
     - 0 (9 by setup repair)
     - 1,667 (1,467 to LVT, 200 to SLVT)
   * - Transition buffers
     - 2,183
     - 82
   * - Setup after the transition repair
     - -47.5 ps
     - +5.7 ps
   * - Hold buffers
     - 36
     - 48
   * - Cells added
     - 2,220
     - 130
   * - Nets to route again
     - 4,813
     - 234
   * - Setup, hold after the round
     - +1.6 ps, +5.0 ps
     - +5.7 ps, +5.0 ps

The swaps read more misses here (259 at 100 ps) than in vt-probe-1 (52),
because the first round estimates each touched net from its placement,
where vt-probe-1 kept the extraction for every net, and because its
threshold is the target less 10% rather than 2%.

Detailed route
--------------

The router read 592,328 guides, one set for every net, not only for the
234 with new pins, and its first pass sweeps the whole die, about 3 to 4
minutes for each tenth on 14 threads::

    Completing 10% with 0 violations.
    Completing 20% with 0 violations.
    Completing 30% with 4389 violations.
    Completing 40% with 4389 violations.

    Completing 100% with 10806 violations.
    [INFO DRT-0199]   Number of violations = 15022.
    [INFO DRT-0267] cpu time = 06:58:06, elapsed time = 00:34:33, memory = 20105.42 (MB), peak = 23734.02 (MB)

Where the violations lie was not looked at. The first pass ended with
15,022 violations, against 16,003 in eco-2 with 4,858 nets to route and
19,717 in clean-1's full route. That suggests that the router, as the
ECO calls it, routes the whole design again whatever the number of
touched nets (not confirmed in the router's code), so the ECO's route
stays near two hours. Its second pass had begun when this record
was written; the end of the working session stops it. The probe gives no
routed database, no sign-off and no change list.

What it decided
---------------

The first round now swaps first (commit a000276): far fewer new cells,
setup kept at the ECO's targets without repair, and the SLVT share stays
small (200 SLVT cells of about 47,000 logic cells). The route is not
shorter for it, by its first pass: to shorten it, the router must keep
the untouched nets' wires, which this call seems not to do.
