First full pass
===============

The frozen RTL (1455284) with the chains of f64a76f went into the back end
for the first time (``make gds`` after place-6): the trunk-and-arm clock
trees, global routing and detailed routing. The flow scripts are those of
dbbb261, and each stage ran with 8 threads. The run is called full-1 in the
run table. Detailed routing had not finished when this record was written,
so fill, GDS and the whole ``signoff run`` are still to come.

Clock trees
-----------

``cts_trunk.tcl`` built each clock's unloaded trunk to the strip's centre and
one arm per group, and ``cts_repair.tcl`` balanced the tree roots at SS::

    [INFO FLW-0953] core_clk north: 692 sinks around (176.9, 75.1) um, 1 arm buffers
    [INFO FLW-0953] core_clk lane1: 1109 sinks around (159.9, 17.0) um, 1 arm buffers
    [INFO FLW-0953] core_clk lane2: 684 sinks around (252.1, 19.7) um, 2 arm buffers
    [INFO FLW-0953] core_clk lane0: 713 sinks around (70.7, 17.4) um, 2 arm buffers
    [INFO FLW-0958] Delay buffer step 27.7 ps
    [INFO FLW-0957] core_clk: 1920 registers below clkbuf_0_core_clk_tap_lane1_net, 2 delay buffers, mean arrival 622.4 (latest 626.2 before)
    [INFO FLW-0957] core_clk: 649 registers below clkbuf_regs_2_, 3 delay buffers, mean arrival 632.8 (latest 626.2 before)
    [INFO FLW-0957] pkt_clk: 1328 registers below clkbuf_0_pkt_clk_tap_fifo1_net, 0 delay buffers, mean arrival 607.6 (latest 616.3 before)

After the tree the SDC was read again with the tree built, and repair at
both corners left setup at -4.8 ps and hold at -31.7 ps in the flow's own
view, with 1,544 hold buffers. The hold misses were shift paths between
lanes (a chain crosses from lane 1's queue into lane 2), where the arms of
two lanes differ by up to 86 ps at FF although their means agree at SS.

Our clock group script (``make check-clocks``) on the globally routed
database, with parasitics estimated from placement, read at SS:

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Spread (ps)
     - Furthest from mean (ps)
   * - Egress, lane 0 / 1 / 2
     - 66 each
     - 8.7 / 6.0 / 7.1
     - 4.8 / 5.2 / 4.9
   * - Egress, all lanes
     - 198
     - 30.9
     - 17.1
   * - Ingress, capturing ``in_*``
     - 122
     - 56.2
     - 40.3
   * - Ingress, launching ``in_ready``
     - 29
     - 49.1
     - 30.3
   * - FIFO write side, lane 1
     - 679
     - 80.3
     - 60.1

The table macros' clocks arrive 31 to 108 ps after the mean of the flops that
launch into their address and write data pins (lane 2 machine 2 is the
furthest). Each macro hangs on the leaf net that clocks most of those flops,
but that leaf's buffer is placed among the flops, and the macro's pin adds a
long wire to it.

Global route
------------

.. image:: images/full_pass_1_grt.png

The picture (cells of the globally routed database) shows the channels
between the macros nearly empty. The placer kept the address muxes, held
states and PMV registers in the bands beside the macro row, so the south
band carries more than the plan's share.

No overflow on any layer::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              277419        139607           50.32%             0 /  0 /  0
    M3              495008        230110           46.49%             0 /  0 /  0
    M4              459049        216580           47.18%             0 /  0 /  0
    M5              536090        110745           20.66%             0 /  0 /  0
    M6              479672        119924           25.00%             0 /  0 /  0
    M7              547833         15318            2.80%             0 /  0 /  0
    Total          2795071        832284           29.78%             0 /  0 /  0

Repair after global route added 38 buffers for slew and 348 hold buffers.
The flow's report then read setup WNS -6.89 ps and TNS -64.9 ps at SS (the
worst path from ``out_ready[0]`` through the pop logic into a queue slot of
lane 0), and hold +4.51 ps at FF.

Detailed route
--------------

The router's first pass (iteration 0) took 44 minutes on 8 threads and left
23,960 violations, most of them on M2 next to the cell pins::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    410      0    201      0     22      0      3      0
    EOL                  0   1004      0    183      0    190      0      9      0      5      0      0
    Metal Spacing       86    505      0   1377      0    811      0     83      0     75      0      0
    Recheck             17   4143      0   2973      0    832      0    131      0     19      0      2
    Short                0   1464     63    461     28    764     34     50      7     68      0      0
    eolKeepOut           0   6117      0    680      0   1061      0     57      0     24      0      0

The router's progress, passes counted from 0:

.. list-table::
   :header-rows: 1

   * - Pass
     - Time (min)
     - Violations after it
   * - 0
     - 44
     - 23,960
   * - 1
     - 62
     - 4,690
   * - 2
     - 65
     - 3,659
   * - 3
     - under way when this record was written
     -

After pass 2 the rest was still mostly on M2 at the cell pins and on M3,
with 48 spacing markers on M1, inside the cells' own pin shapes, which the
router cannot mend::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6
    CutSpcTbl            0      0      0      0    120      0     32      0      3      0
    EOL                  0    205      0     33      0     57      0      2      0      0
    Metal Spacing       48     66      0    542      0    127      0     15      0      2
    Recheck             12    369      0    244      0     36      0      6      0      1
    Short                0    114      2     96      2     72      0      0      0      1
    eolKeepOut           0   1065      0    138      0    243      0      6      0      0

After pass 1 it stood at::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    164      0     49      0      7      0      1      0
    EOL                  0    278      0     35      0     80      0      2      0      2      0      0
    Metal Spacing       53     83      0    629      0    179      0     13      0      5      0      1
    Recheck             19    437      0    331      0     50      0      5      0      1      0      0
    Short                0    158      1    117      0    109      0      1      0      0      0      0
    eolKeepOut           0   1359      0    160      0    349      0      6      0      6      0      0

ECO trial
---------

``flow/scripts/eco_trial.tcl`` was tried first on the globally routed
database (5_1_grt), with parasitics estimated from placement because no SPEF
exists before detailed routing. It sets the ECO's 10 ps of hold uncertainty
and 100 ps on data nets, runs ``repair_design`` and ``repair_timing -hold``,
legalizes with the unchanged cells locked, and counts the changes::

    [INFO FLW-0970] Routed database at the ECO's targets: setup WNS -2.7 ps, TNS -4.8 ps, hold WNS -42.3 ps, 509 hold and 2658 slew violations
    [INFO RSZ-0038] Inserted 791 buffers in 486 nets.
    [WARNING RSZ-0066] Unable to repair all hold violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    [INFO FLW-0970] After the ECO, new and moved nets on global routes: setup WNS -37.8 ps, TNS -1717.0 ps, hold WNS -47.2 ps, 109 hold and 393 slew violations
    [INFO FLW-0971] ECO: 1152 cells added (101.3 um2), 170 resized, 91 moved, 0 removed of 59909 placed; added and moved are 2.07% of the placed instances

So the room is there (2.07% of the 3% cap, with the unchanged cells locked),
but the script as it stands does not reach the targets. The slew repair
costs setup, and hold repair stops almost at once. The worst hold misses are
the queue registers that capture ``out_ready``. At FF they are clocked up to
58 ps after the clock's mean, which is where the port budget counts from,
while the same paths have no setup slack to give to a hold buffer::

    out_ready[2] -> g_lane[2].u_lane/u_queue/row_q[6]   hold -22.3 ps at 10 ps uncertainty
    clock network delay 338.9 ps (mean, launch) against 397.3 ps (capture)

The cure lies in the clock tree, not in the ECO's room: the registers behind
``out_ready`` and ``in_*`` need their own leaf trees balanced to the mean at
both corners. We leave the density caps as they are. The trial on the
detailed-routed database is still to be made.

Own checks
----------

``make checks`` on the globally routed database (its netlist written by
OpenROAD) passed every check: no X or Z on ``in_ready``, ``out_valid`` or
``scan_out`` after reset in the four-state simulation (RTL and netlist),
latency fixed at 5 cycles on basic, span and workload, SLVT share 0%,
hold-buffer area 1.58% of cell area, utilization 51.74% at the floorplan and
57.07% at global route, 16 chains of at most 800 flops with every bit
shifted through in order, and the clock groups above. ``make checks-bad`` on
the same database saw each check fail on its bad input::

    FAIL  3123 samples with X or Z on a control output
    FAIL  latency from the lane buffer exit must be fixed and at most 8 cycles
    FAIL  SLVT share 37.78%, limit 25%
    FAIL  hold buffer area 8.87%, limit 7%
    FAIL  tests/cases/checks/not_a_database.odb is not an OpenROAD database
    FAIL  compared 12287 scan_out bits and every flop after each of 1450 edges, 1408 flop values wrong

(the four-state run with the reset never asserted, the latency run with a
queue that pops every other cycle, planted SLVT and hold-buffer databases, a
file that is not a database for the utilization and clock checks, and two
swapped flops in chain 0 for the scan check).

What was not run
----------------

Detailed routing had not finished when this record was written, so fill,
GDS, the whole ``signoff run`` and the ECO trial on the routed database were
not made, and there are no extracted timing, DRC, LVS, power or IR figures
yet. Before routing, the parts of sign-off that need no layout passed on
this RTL and placement: lock, design, bench, coverage and mutants (RTL
1455284), and size, structure, crossings, equiv, rtl and gatesim on the
placed netlist (``signoff run --only`` with the database pointed at
3_place.odb). placement and macros passed on the globally routed database,
and grid failed there on 8,440 supply pins of cells added by the tree and
repair, which the flow's final step connects (``global_connect`` before
6_final.odb is written).

What we would change
--------------------

* Detailed routing does not converge fast enough: 23,960, 4,690 and 3,659
  violations after passes of 44, 62 and 65 minutes on 8 threads, most of the
  rest on M2 at the cell pins. Continuing it is not enough. The south band
  runs denser than planned while the channels stay nearly empty, so the next
  run should move logic into the channels (a higher channel density cap) and
  give the cells placement padding for pin access, judge the change by the
  router's first pass, and give the router every free thread.
* The registers that capture ``out_ready`` and the FIFO write sides of lane
  1 should get leaf trees of their own, balanced to the clock's mean at both
  corners, so that the ECO's hold repair has room on the handshake paths.
* Each table macro should hang on a leaf buffer placed at its clock pin, so
  that it is not clocked up to 108 ps after the flops that launch into it.
* Chains should not hop between lanes, since arms of different lanes agree
  at SS but not at FF.
