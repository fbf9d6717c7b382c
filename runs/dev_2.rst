Run dev-2: the ECO route that holds untouched nets, on build b13
================================================================

Dev-2 is build b13, made from an empty build folder at 130bdc7 with
``make gds``, the base's sign-off and ``make checks checks-bad``, on a
machine that also ran development work. Its ECO stages were used to
develop the new ECO route (eco/eco_route.py), and its base views served
the model correlation and a first ``make top``. It is not a run of record.

Base
----

The base repeated dev-1 exactly. The detailed route took the same
violation counts in every pass (19,996 / 2,786 / 1,828 / 26 / 2 / 2 / 0)
in 54 min on 14 threads, and the sign-off figures equal dev-1's:

.. code-block:: text

   figures: ... cell_area_um2=8783.2 wire_length_um=4.0634e+05 power_mw=91.573 period_ns=0.8888 setup_slack_ns=0.012274 hold_slack_ns=0.001574 ...
   SIGNOFF PASS match_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make checks checks-bad`` passed, and every check failed on its bad
input.

Wires lost before the route
---------------------------

The repair stage's database (6_1_eco_placed.odb) lacked the wires of
3,387 nets that the ECO did not touch, 249 clock nets among them. Each of
them had wires in the base's final database, and each is on a cell that
took a threshold-voltage twin in place. The incremental global route does
it: on the small design of the flow scripts' examples (gcd), one
``replace_cell`` from BUFx2 R to its LVT twin between ``global_route
-start_incremental`` and ``-end_incremental`` took the wires of both of
its nets (431 nets had wires before the end step, 429 after it). In 1.0 the whole design
was routed again after it, so this went unseen; it accounts for most of
the 3,809 untouched nets that dev-1's check found changed.

The route stage now gives each such net its wires back from the start
database, in the repair stage's database and in the scratch session
alike, since its pins and their shapes are unchanged.

Scratch route
-------------

With the 221 touched nets routed among 57,511 held nets (1,188,399
special shapes), the first pass read 581 violations, against 15,245 for
1.0's route of the whole design. The count then stayed at 17 from pass
12 to pass 64. Every one of them lay at a pin of a new buffer that stands
under the M2 wire of a held net, for example:

.. code-block:: text

   violation type: Short
     srcs: net:g_lane\[2\].u_lane/u_queue/_2600_ net:g_lane\[2\].u_lane/u_queue/net16838
     bbox = (258.8350, 5.9760) - (258.9710, 5.9940) on Layer M2

Here ``load_slew16855`` (BUFx2, at 258.66, 5.94 um) drives net16838, and
_2600_'s M2 wire runs from x = 258.516 to 259.542 um at y = 5.976 um over
its pins. Releasing the 12 held nets that the violations named did not
help: the next attempt ended at 17 violations again, now against other
held nets beside the same pins. The route therefore releases the held nets
near each violation, in a window that grows with each attempt, but only
nets with shapes on M1 to M3 within 2 um of a pin of an added, moved or
resized cell, which check-eco-wires counts as displaced. That version did
not finish on b13: the kernel stopped it (out of memory) while another
14-thread route ran beside it. The scratch route peaked at 29.7 GB.

The version of 58543b4 (guides read again after a release, first release
only of the nets that a violation names or overlaps) released 15 nets
after its first attempt and stopped with DRT-0218 on 14 of them, whose
global routes from the repair stage do not reach their pins
(runs/record_1.rst).

A pass of the scratch route took about 1.5 min however few nets were
left, because the router visits every tile of the die in each pass.

Trial top on the base views
---------------------------

``make top top-picture`` on b13's base views (TOP_VIEWS set to them,
4 threads) ran every stage: floorplan and power check, pins, global route
(1 s), detailed route in 1,400 s (139 violations after the first pass,
then 110, 108 and 0), no pin without an access point, no antenna
violation, no signal net without wires, and the merged GDS read back:

.. code-block:: text

   PASS  .../trial_top.gds: 1 top cell trial_top (333.504 x 185.760 um), 2 x match_slice, 13 fakeram instances under each

The merged GDS, M2 to M9, drawn by flow/top/picture.py (the picture was
drawn by hand with the same script and layer properties that
``make top-picture`` uses, before that target called it):

.. image:: images/dev_2_trial_top.png

Model correlation
-----------------

The base views of b13 were correlated with flat timing; the method, the
cause of the clock-to-output offset and the hold models are in
doc/integration.rst (Model correlation).
