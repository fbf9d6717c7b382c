Clock trees
===========

The clock trees are built in the CTS stage of ``flow/backend.mk`` by two hook
scripts. ``cts_trunk.tcl`` runs before the tree builder. It takes the 13
macro clock pins off their clock, builds each clock's trunk from its west
pin along the north band to the centre of the strip, one arm per group of
registers and a tap at each group's centroid, and hands the taps and the 216
gated clocks to the tree builder with ``-clk_nets``. ``cts_repair.tcl`` runs
after it. It balances the trees, joins each macro to a leaf of the register
tree, reads the SDC again with ``clock_tree_built`` set and repairs setup and
hold at the slow and the fast corner.

The groups are taken by location. On ``core_clk`` each lane's span of the
strip below the top of the macro row is one group and the north band is
another. On ``pkt_clk`` each lane's span is one group. The lanes meet halfway
between their macros.

Experiments
-----------

The experiments ran on the placement of experiment B (53,920 cells, LVT next
to RVT), with clock wires estimated on M5. The figures are the mean of the
early and late arrival of the rising edge at the register clock pins, over
the registers on ``in_*`` and ``out_*`` paths (port registers) and over all
registers. The brackets give the port register furthest from the mean.

.. list-table::
   :header-rows: 1

   * - Tree
     - Port registers, ``core_clk``, SS (ps)
     - Port registers, ``pkt_clk``, SS (ps)
     - All registers, ``core_clk``, SS (ps)
   * - Tree builder alone, from the pins
     - 455.1 to 511.8, mean 470.3 (+41.5)
     - 432.8 to 447.7, mean 441.3 (-8.5)
     - 432.7 to 535.4
   * - Trunk and arms, groups by name, no balance
     - 495.5 to 527.2, mean 514.6 (-19.1)
     - 398.0 to 463.5, mean 405.2 (+58.3)
     - 461.9 to 557.4
   * - Trunk and arms, groups by location, balanced
     - 540.8 to 558.9, mean 551.1 (-10.3)
     - 505.3 to 522.4, mean 512.7 (+9.7)
     - 535.6 to 583.6

The tree builder alone builds one tree from the west pin and puts lane 0's
egress registers 41 ps after the mean, which fails the 30 ps that sign-off
allows. It balances clock gates against free registers well (``pkt_clk``
spans only 46 ps).

With our own trunk, the tree builder skipped every tap while our buffers
carried source type TIMING (CTS-0105, "already has clock buffer"), so they are
left unmarked. Given a tap, it splits the tap's sinks into a
tree for the clock gates and one for the free registers, and balances
neither against the other::

    [INFO CTS-0011]  Clock net "core_clk_arm_lane0_net" for macros has 64 sinks.
    [INFO CTS-0011]  Clock net "core_clk_arm_lane0_net_regs" for registers has 810 sinks.
    [INFO CTS-0036]  inserted 0 delay buffers

In lane 0 the free registers then came 33 ps before the gated ones, and on
``pkt_clk`` the FIFO pointers 85 to 136 ps before the FIFO entries. Two
ingress registers placed 153 um from their leaf buffer came 58 ps late.
Grouping by location ended those long leaves, and the balance below ended
the split between gated and free registers.

Balance
-------

Each tree root on a tap gets ``BUFx2_ASAP7_75t_R`` delay buffers in front of
it until the mean late arrival of its registers at SS is within half a
buffer of the latest root of its clock. One buffer in front of the root
furthest behind measures the step, and the others get their count at once.
The trunk and arms are buffered every 50 um or less, so that their delay is
mostly in cells and tracks the delay buffers across corners. In a first
version the tree builder moved each arm's only buffer to the group's
centroid, which left a 165 um wire on the centre net and 106 ps in one arm at
FF against 27 ps in another.

On place-5 (RTL 8b5019a) the balance read::

    [INFO FLW-0958] Delay buffer step 27.6 ps
    [INFO FLW-0957] core_clk: 998 registers below clkbuf_regs_2_, 3 delay buffers, mean arrival 614.0 (latest 625.9 before)
    [INFO FLW-0957] core_clk: 1920 registers below clkbuf_0_core_clk_tap_lane1_net, 2 delay buffers, mean arrival 628.3 (latest 625.9 before)
    [INFO FLW-0957] pkt_clk: 35 registers below clkbuf_0_pkt_clk_tap_fifo0_net, 6 delay buffers, mean arrival 576.9 (latest 587.1 before)

Open points
-----------

* The insertion delay is about 625 ps at SS on ``core_clk``, against about
  460 ps for the tree builder alone. The trunk, arms and delay buffers are
  common to most paths, but the 5% derates act on the rest.
* The macro clock pins join the leaf net that clocks most of the registers
  launching into the macro. With the platform's clock wire estimate the
  macro clocks then arrive up to 79 ps after those registers (the project's
  clock group check on the tree stage), which costs hold buffers on the
  macro inputs. The routed figures are in the first full pass.
* The balance is measured at SS only.
