Probe eco-probe-6: route guides for the touched nets only
=========================================================

Probe eco-probe-6 asks whether the ECO's detailed route gets shorter when
only the nets that the ECO touched keep route guides. It runs
``make eco-route`` of commit 6f3560c in a scratch clone, with ten lines
added to that clone's eco/eco.tcl after ``global_route -end_incremental``:
every signal net that was not touched and still has its wires loses its
guides (``dbNet clearGuides``). It starts from clean-1's final database
and sign-off extraction (``ECO_START``, ``ECO_START_DONE`` and
``ECO_SPEF_DIR`` set to clean-1's files). The change was never committed
to eco/eco.tcl.

The first round repeated eco-probe-5's figures line for line (setup
+5.7 ps, hold +5.0 ps, 130 cells added, 234 nets to route), and then::

    [INFO FLW-0993] PROBE: guides cleared on 54060 routed nets
    [INFO DRT-0157] Number of guides:     114080
    [INFO DRT-0184] Done with 44702 vertical wires in 12 frboxes and 39138 horizontal wires in 3 frboxes.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 10% with 0 violations.
        elapsed time = 00:02:33, memory = 12012.11 (MB).
        Completing 20% with 0 violations.
        elapsed time = 00:05:12, memory = 18187.66 (MB).
        Completing 30% with 5764 violations.
        elapsed time = 00:12:45, memory = 20886.07 (MB).
        Completing 40% with 5764 violations.
        elapsed time = 00:16:40, memory = 21115.83 (MB).

Track assignment read far fewer guides (114,080 against 592,328), but
the first pass swept the die at eco-probe-5's pace for its first fifth
(2 min 33 s against 2 min 25 s for a tenth) and used as much memory, and
at 30% it counted more violations than eco-probe-5 (5,764 against
4,389). From 30% on it shared the cores with the base's sign-off run, so
its later times do not compare. The router, as called here, still
routes every net in each of its windows; taking guides away only takes
away its hints. Its make was stopped at 40% of the first pass, which
ended the log, but the router process itself was not in the signal's
process group and ran on, unseen, for another hour beside the run of
record until it was found by its memory (24.4 GB) and killed at 18:28.
Its later output was not kept. It gives no routed database.

What it decided
---------------

The ECO keeps the guides of every net, as in eco-probe-5, and its
detailed route stays near two hours; the run of record takes that time.
