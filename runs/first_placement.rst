First synthesis and placement
=============================

The first full-size synthesis of ``match_slice`` (three lanes, 12 table
macros, one context macro) went through floorplan and timing-driven global
placement at 888.8 ps, with scan flops swapped in, clock gates from the RTL,
5% derates and 30 ps of setup uncertainty. Clocks are ideal at this stage.

Size
----

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - First synthesis (RTL e1303ae)
     - Placed (place-4)
   * - Flops
     - 9,650
     - 10,438
     - 11,033
   * - Cells
     - 32,700
     - 49,673
     - 55,122 (6,138 buffers)
   * - Cell area
     - about 7,000 um2
     - 6,800 um2 (before scan)
     - 8,365.5 um2

The cell count is 52% above the plan's estimate after synthesis, mostly from
the record queue's two-in, two-out logic, the 32-way window readback mux and
the byte feeder. We neither pad nor cut the design for the estimate. With
three lanes the placed count is near the specification's 50,000.

Outline: core 317.088 x 77.760 um (4.08:1), die 321.408 x 82.080 um, macro
row at y = 25.92 um, pair channels 14.0 um and the context channel 12.0 um.
Utilization as the plan defines it is 51.86% at the floorplan and 53.5% after
placement.

Timing
------

place-1 used the stock adder map and RVT cells. Its worst paths were ripple
chains of ``FAx1`` full adders: the encoder's count of lost hits (a 32-bit
population count in one cycle) and the 16-bit status counters, plus the FIFO
head loop (read pointer, 8:1 read mux, feeder ``take``, read pointer)::

    Startpoint: g_lane[1].u_lane/u_filter/hit_q[27]$_DFF_P_
    Endpoint: g_lane[1].u_lane/u_encoder/lost_q[4]$_SDFF_PN0_
    ... 12 x FAx1_ASAP7_75t_R ...
                               1196.27   data arrival time
                               -375.38   slack (VIOLATED)

Two synthesis settings were tried on the same RTL. An empty
``ADDER_MAP_FILE`` lets ABC build the adders from gates (place-2, -94.4 ps).
Adding LVT cells to RVT (``ASAP7_USE_VT = RVT LVT``) gave place-3 at
-15.9 ps with 17% LVT cells and no SLVT. We kept both settings, since the
SLVT limit is untouched.

The RTL was then changed: the lost-hit count is pipelined and the record
count is taken from a saturating detector, and the FIFO head is registered
(place-4). The remaining worst path is the window readback, 48 endpoints per
lane::

    Startpoint: g_lane[0].u_lane/u_config/table_waddr_q[1]$_SDFFE_PN0P_
    Endpoint: g_lane[0].u_lane/u_config/table_wdata_q[14]$_SDFFE_PN0P_
    ... u_filter 32-way 28-bit window mux ...
                                916.52   data arrival time
                                -89.27   slack (VIOLATED)

About 300 ps of it is buffering the literal select across the south band. The
fix is to register the window read value in ``match_filter`` and load
``table_wdata_q`` a cycle later, which the configuration path allows.

Note that place-4 was made from the working tree before its RTL was
committed, so its figures are recorded here and replaced by the next run on
a committed RTL.

.. image:: images/placed.png

Unchecked at this stage: clock trees, hold at FF, routing and IR drop.

Committed RTL (place-5)
-----------------------

``make place`` on RTL 8b5019a, which also pipelines the status counters and
the queue's ``out_ready`` selects, met the placed target::

    detailedplace__timing__setup__ws 14.6019
    detailedplace__timing__setup__tns 0
    detailedplace__timing__hold__ws 23.7761
    detailedplace__design__instance__count__stdcell 55384
    detailedplace__design__instance__area__stdcell 8222.29
    detailedplace__design__instance__utilization__stdcell 0.534452

.. list-table::
   :header-rows: 1

   * - Figure
     - place-4
     - place-5
   * - WNS / TNS (ps)
     - -89.3 / -1,068
     - 0 / 0 (worst slack +14.6)
   * - Flops
     - 11,033
     - 10,928
   * - Cells after synthesis
     - 53,887
     - 51,009
   * - Standard cells placed
     - 55,122
     - 55,384
   * - Cell area placed (um2)
     - 8,365.5
     - 8,222.3
   * - Core (um)
     - 317.088 x 77.760
     - 311.04 x 77.76

The worst remaining path is ``out_ready`` into a queue slot, a port path. The
layout picture above is place-5.
