Run dev-5: corner spacing in the ECO's route, on dev-2's repair stage
=====================================================================

Dev-5 is a series of tries of eco/eco_route.py on the repair stage that
run dev-2 (runs/dev_2.rst, build b13) had written: 123 added cells and 221
touched nets, the same repair as record-2's. Its aim was the failure of
record-2's ECO revision at sign-off: 62 corner-spacing pairs on M2 and M3
(routing) and 23 deck markers (drc), each between a wire that the route
drew and a wire that it held, where the route had reported 0 violations.
Each try ran the script by hand on 14 threads unless it says otherwise.
From 04:40 the build of record-3 ran beside tries 5 and 6.

Probes on a small block
-----------------------

The cause was first probed on a routed gcd block of ASAP7 (the flow's own
example design, built outside the repository): a wire on M2 placed
8 nm past the line end of another net's wire on the next track, the gap
across the tracks being 18 nm. The router's own check (``drt::check_drc``)
found the corner (4 new Corner Spacing markers for 5 probes; the fifth
was a short) when the probe was a regular wire (ROUTED), a regular wire
marked FIXED, or an obstruction, and found none when it was a special
wire. A probe 2 nm past the line end raised no marker in any form. On the
same block, a route of 95 nets with the other 336 held as FIXED wires left
every held net as it was, also the 20 whose wires had been spoiled on
purpose; with the held nets ROUTED, the router changed 5 of the 20.

Tries on b13
------------

.. list-table::
   :header-rows: 1

   * - Try
     - Held nets
     - Result
   * - 1
     - FIXED regular nets in place of special ones.
     - Marking took 130 s (70 s as special). Pin access covered 207,323
       pins (103,538 as special), and the router read 592,293 guides (3,329).
       At 60% of the first pass it stopped with DRT-1231 on pin ``SE`` of
       ``g_lane[0].u_lane/u_queue/g_bank[0].g_entry[0].entry_q[25]$_DFF_P_``,
       of held net ``net13258`` (24 pins): the router still builds a FIXED
       net in its workers and wants access points for its pins. Stopped.
   * - 2
     - Special, and every held shape on M2 and M3 (wires, patches, via
       enclosures) within one global-routing cell of a guide of a net to
       route drawn again as an obstruction of its layer: 472,139
       obstructions in 18,744 cells.
     - Passes 1,541 / 196 / 116 / 84 / 84 (pass 0 of record-2's first
       attempt: 581). In the fifth pass, the first of stubborn tiles, the
       session grew from 22 to 48 GB and the kernel killed it.
   * - 3
     - As 2, but only near guides on the shape's own layer: 353,205
       obstructions.
     - Attempt 1, to pass 4: 1,468 / 196 / 116 / 84 / 84; the 84 (M2:
       Short 20, Lef58EolKeepOut 52, Metal Spacing 11, Lef58SpacingEndOfLine
       1) moved the same ten buffers as record-2 and released five displaced
       nets. Attempt 2 (368,834 obstructions), 8 passes: 1,439 / 129 / 54 /
       15 / 15 / 1 / 1 / 1, at 21 GB. The one left was a Lef58EolKeepOut
       between the new wire of ``g_lane[1].u_lane/table_data[41]`` at pin
       A1 of the unchanged cell ``g_lane[1].u_lane/u_config/_2861_`` and
       three obstructions mirrored from held net ``_1313_`` at pin B of the
       same cell. A third attempt with 24 passes held it at 1 to pass 10;
       stopped.
   * - 4
     - As 3, attempt 2 again with a copy of the script that copies the
       wires into the repair stage's database despite the violation.
     - The router's check on that database, in which every net is
       regular: no marker in a 2.5 x 2.2 um window around the stuck
       violation (the same window on record-2's database finds its corner
       marker there), so the obstructions, rectangles rather than the held
       net's merged shape, had raised a false one. On the whole die (1.5
       min, 33.5 GB): 751 markers, 20 of them on a routed net: Corner
       Spacing 8, each between a new net and a held one, and 12 of one net
       alone. The same check of record-2's ECO database found 62 Corner
       Spacing markers on routed nets, exactly sign-off's 62 pairs, and
       the same 12 one-net markers, which sign-off did not report. Each of
       the 8 lay where the new net ran on M3 two to 23 global-routing cells
       from its own M3 guides, outside the mirrored cells.
   * - 5
     - As 2 (guides on any layer), the first attempt to pass 4, the
       others too; the check of the routed database after a clean attempt.
     - Attempt 1: 84, the same moves and releases as try 3. Attempts 2 and
       3 (484,423 and 491,724 obstructions) ended at pass 4 with 15 and 14
       violations, of which attempt 2 released two more displaced nets and
       attempt 3 could change nothing. Stopped: ending at pass 4 cut off
       the passes that had taken try 3 from 15 to 1.
   * - 6
     - As 5, attempts after the first to pass 8; attempt 2 from try 3's
       plan (the same moves and releases as try 5's attempt 1), on 6
       threads beside record-3's build.
     - 484,423 obstructions; 1,505 / 128 / 54 / 15 / 15 / 1 / 1 / 1 (15 min,
       22 GB). The one left was try 3's false Lef58EolKeepOut, against
       mirrored metal alone, so the attempt wrote its database for the
       check. The check found 745 markers, 1 of them between a routed net
       and another: a Lef58EolKeepOut on M3 at (58.338, 7.963) between new
       net ``g_lane[0].u_lane/u_queue/net12758`` and held net
       ``g_lane[0].u_lane/u_queue/net9262``, at the spot of one of try 4's
       eight corners.
   * - 7
     - Attempt 3 from try 6's plan and its check's marker, on 6 threads.
     - The marker released ``net9262``, a displaced net; 485,804
       obstructions; 1,503 / 129 / 55 / 15 / 15 / 1 / 1 / 1 (16 min), the one
       left again try 3's false one. The check (6 threads, 3 min 36 s,
       10.0 GB) found 743 markers, **0 between a routed net and another
       net**: 227 nets with new wires (221 touched, 6 released), 57,505 held,
       10 ECO cells moved.

The check as a stage part
-------------------------

The check of the routed database now runs in strips of 40 um (overlapping
by 1 um) in a session of its own. On try 4's database (4 threads) it took
5 min and 10.0 GB, found the same 751 markers as the whole-die check, kept
the 8 between a routed net and another net, and failed
(``eco_route.py --check-only``), as it should on that database.
