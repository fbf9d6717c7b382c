Run dev-1: release 1.1's fixes on one build
===========================================

Dev-1 is a build of main on a machine shared with other runs, so its
times are not a run of record. The base came from an empty build folder at
the views commit d78e7df; its clock tree, global route and detailed route
were built with the clock-tree fix of 61f71c0. ``make signoff`` then ran
from the route repair on, and ``make views`` and ``make check-eco-wires``
ran again at 420fe1a and f624ee3.

Repeatable builds
-----------------

Two builds of 1.0's code from empty were byte-identical through
placement and went apart at 4_1_cts.odb: 53 egress delay buffers (and
their 106 nets) stood at the same places under other names. The clock pins
were sorted by their object names, which are addresses, before the
buffers were numbered. With the pins sorted by name, two further builds
gave byte-identical 4_1_cts.odb, 4_cts.odb, 5_1_grt.odb, route guides,
5_2_route.odb and 5_3_fillcell.odb at 14 route threads, with the same
violations in every router pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 19996.
   [INFO DRT-0199]   Number of violations = 2786.
   [INFO DRT-0199]   Number of violations = 1828.
   [INFO DRT-0199]   Number of violations = 26.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.

The route took 49 min in one build and 77 min in the other, which ran at
a lower priority beside other work.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO revision
   * - Verdict
     - SIGNOFF PASS, 29 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, func SS
     - +12.3 ps
     - +16.0 ps
   * - Hold, SS / FF
     - +18.0 / +1.6 ps
     - +9.2 / +4.4 ps
   * - Cells added, resized, moved
     - n/a
     - 123, 1,533, 0
   * - Nets rerouted (sign-off's count)
     - n/a
     - 4,059
   * - IR drop, VSS
     - 1.10%
     - 1.09%

``make checks checks-bad checks-eco checks-eco-bad`` passed in
``make signoff``, before check-eco-wires was added.

The ECO's route
---------------

The ECO's route is still 1.0's: it destroys the touched nets' wires and
runs detailed_route over the whole design, which has no incremental mode.
Its first pass read 15,245 violations, and one DRT-1231 stop
(``g_lane[0].u_lane/u_queue/_7298_/SI``) cost a second start.
check-eco-wires on the ECO's final database against the base's:

.. code-block:: text

   changed clock net clknet_0_core_clk_tap_lane2_net: 25 shapes before, 25 after, 8 gone, 8 new, ...
   run time 25 s
   FAIL  3809 of 57511 untouched nets changed their wires (711 of 1833 clock nets)

So the route moves wires of 3,809 nets that the ECO did not touch, 711
clock nets among them. A route that holds them is open.

Views
-----

``make views`` rewrote and read back every view of both revisions
(exit 0). Each SDC view, timed at its own mode and corner, gave sign-off's
worst input and output setup and hold within 0.5 ps. For the ECO revision
(read_check.log):

.. code-block:: text

   func SS:  ... input hold 11.38 ps (sign-off 11.38), output setup 199.54 ps (sign-off 199.54), output hold 137.67 ps (sign-off 137.67)
   func FF:  ... input hold 4.38 ps (sign-off 4.38), output setup 333.63 ps (sign-off 333.63), output hold 61.54 ps (sign-off 61.53)
   shift SS: ... input hold 48.31 ps (sign-off 48.31), output setup 318.38 ps (sign-off 318.38), output hold 105.85 ps (sign-off 105.85)
   shift FF: ... input hold 5.17 ps (sign-off 5.17), output setup 601.59 ps (sign-off 601.59), output hold 47.15 ps (sign-off 47.15)
 The shift models now have 16 hold arcs (1.0: 2), one for each
``scan_in`` bit, and every model has setup arcs for both resets, to
``pkt_clk`` as well. ``make views-bad`` passed: 1.0's shift model at FF and each revision's
func SS SDC read at FF failed the read check.

Not run
-------

``--release`` runs, the trial top on the ECO revision's views, the
and the correlation of the models with flat timing.
