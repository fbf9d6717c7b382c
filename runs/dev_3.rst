Run dev-3: the ECO's route in attempts of their own, on dev-2's repair stage
===========================================================================

Dev-3 is a series of routes of eco/eco_route.py on the repair stage that
run dev-2 (runs/dev_2.rst, build b13, base at 130bdc7) had written:
6_1_eco_placed.odb with 123 added cells and 221 touched nets. Each try
ran the script by hand with the thread count given; a build of release
1.1's run of record (record-2) ran beside the second and third tries, so
their times are upper bounds. What each try showed went into the next
version of the script, and the last version is in 307d173.

Tries
-----

.. list-table::
   :header-rows: 1

   * - Try
     - Script
     - Attempts
     - Result
   * - 1 (14 threads)
     - All attempts in one session, 8 passes each but the last; a
       violation at a pin of an ECO cell moves the cell; one at a pin of
       an unchanged cell widens the new net's guides; others release the
       displaced held nets within a window that grows by 1 um an attempt.
     - Attempt 1: 581 / 71 / 35 / 23 / 23 / 21 / 21 / 17 / 17 violations,
       10 cells moved, 2 nets' guides widened. Attempt 2: 133 after its
       first pass, 30 after its eighth; 505 held nets released. Attempt 3
       stopped with DRT-0218 ("Guide is not connected to design") on 282
       of them.
     - Stopped. Attempts 2 and 3 did not read the design again (no
       "Reading design" message, where attempt 1 had one): the router
       keeps its view of the design between calls in one session, and
       the nets released from special in between had no pins in it. An earlier version of this try had stopped
       the same way on its one released net, with guides built from the
       net's old wires.
   * - 2 (6 threads)
     - Each attempt in a session of its own, from a plan file that the
       attempts before it wrote.
     - Attempt 1: the same 17 violations (1,072 s), 10 cells moved, 2
       nets' guides widened. Attempt 2: 567 / 59 / 27 / 18 / 18 / 13 / 13
       / 9 / 9. Seven of the nine were at the two widened pins, whose
       widened guides had not helped; two were a short between a moved
       buffer and its neighbour.
     - Stopped in attempt 3. The short was a fault of the script: it set
       a moved cell's place before its orientation, and setOrient keeps
       the origin, so the three cells turned to MX stood one row low. The
       1 um window released 42 held nets, clock nets among them, for the
       seven violations at the widened pins.
   * - 3 (4 threads)
     - Orientation set before place; no widening; a violation that no
       move serves releases only the displaced held nets that it names or
       overlaps; a pin of an unchanged cell that the ECO moved to another
       net counts, like a pin of a changed cell, for displaced nets.
       Attempt 2 alone, from a plan seeded with try 2's ten moves and the
       release of the two held nets named at the unchanged cells' pins
       (``net8732`` at ``_1838_`` in lane 2's feeder, ``_2375_`` at
       ``_5115_`` in lane 1's queue).
     - 559 / 47 / 8 / 2 / 2 / 0 violations; 981 s. 223 nets with new wires
       (221 touched, 2 released), 57,509 held.
     - Clean. ``make eco`` then ran fill, the second round and the final
       report and GDS on it (the route stage's stamp copied by hand).

The ten moves of try 3 (6_1_eco_route_moves.tsv): seven BUFx2, BUFx3 and
BUFx6f transition buffers and three hold buffers, each from a site where
its output pin lay under held M2 wires, moved 0.5 to 5.9 um:

.. code-block:: text

   instance                                        master              from (um)           to (um)
   g_lane[0].u_fifo/g_entry[1].u_gate/wire16866    BUFx2_ASAP7_75t_L   81.108, 74.520      81.864, 74.250 MX
   g_lane[0].u_fifo/g_entry[1].u_gate/wire16867    BUFx3_ASAP7_75t_R   67.662, 78.030      68.904, 78.300 R0
   g_lane[1].u_lane/u_config/load_slew16881        BUFx6f_ASAP7_75t_R  154.710, 41.040     153.792, 40.770 MX
   g_lane[1].u_lane/wire16887                      BUFx6f_ASAP7_75t_R  151.686, 23.760     149.418, 23.220 R0
   g_lane[2].u_lane/u_queue/load_slew16855         BUFx2_ASAP7_75t_R   258.660, 5.940      258.174, 5.400 R0
   hold16912                                       BUFx2_ASAP7_75t_R   90.720, 22.140      90.990, 22.410 MX
   hold16914                                       BUFx2_ASAP7_75t_R   284.364, 73.980     282.474, 72.900 R0
   hold16917                                       BUFx2_ASAP7_75t_R   284.148, 72.630     287.118, 73.440 R0
   hold16940                                       BUFx2_ASAP7_75t_R   59.616, 23.220      61.182, 23.760 R0
   wire16873                                       BUFx6f_ASAP7_75t_R  269.730, 24.030     274.806, 23.220 R0

The two unchanged-pin violations (``_5115_`` pin ``C``): the old net
``_1288_`` reached the pin by a stacked via to M3 at y = 9.567 um; the
new net ``net16840`` took the access on the track at y = 9.603 um, whose
M2 end came 23 nm from the held M2 end of ``_2375_`` on pin ``B`` (end of
line keep-out). Wider guides did not change that in two attempts.

Our check of untouched nets
---------------------------

``make check-eco-wires check-eco-moved`` on the ECO revision of try 3
(b13's 6_final.odb after ``make eco``):

.. code-block:: text

   touched nets 98, untouched nets 57511; cells on signal nets swapped to a threshold-voltage twin in place 1533
   clock nets 1833 (marked CLOCK 1833 in the start database and 1833 in the ECO's, 0 more through buffers, inverters and clock gates), untouched clock nets 1833
   untouched nets compared 57511 (478798 segments, 609393 vias, 100055 patches in the start database), without wires in both databases 0
   displaced nets 21208 (1048 clock nets), of which 0 changed their wires (0 clock nets)
   PASS  0 of 36303 untouched nets changed their wires (0 of 785 clock nets); 0 of 21208 displaced nets changed
   start 60848 placed instances; 123 added, 1533 resized, 0 moved, 0 removed
   PASS  moved and removed instances 0.00% of 60848, limit 3%

Every net that the ECO did not touch kept its wires shape for shape,
every clock net among them, and so did the two released nets: the router
started from their old wires and left them, once the new nets took other
accesses. (1.0's ECO changed 3,809 nets.) The check's "touched" count is
its own, nets whose pins changed; with the 123 new nets it makes the
route's 221. The displaced set is wide (21,208 nets), since it only says
where the route may release a net; none changed here.

Not done in dev-3: the ECO sign-off of this database, its views and the
other ECO checks. Release 1.1's run of record does all of them with this
script from its own build.
