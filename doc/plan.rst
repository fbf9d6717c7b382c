Literal match slice: specification and plan
============================================

``match_slice`` scans payload bytes for one service group's 32 fast-pattern
literals and sends a match record for every hit to the rule evaluator. It is
one block of the DPI processor, which carries 16 of them. The block is built
on ASAP7 with OpenROAD-flow-scripts and our own floorplan, power-grid,
clock-tree and repair scripts, and is signed off flat as one level.

Matching follows the bit-split Aho-Corasick construction with partial match
vectors, as surveyed in the reference document on pattern-matching mechanisms
in FPGAs (section 4.3, the split Aho-Corasick and partial match vector
designs). Each byte is split into four 2-bit symbols. Machine m (0 to 3)
consumes bits [2m+1:2m] of every byte and walks its own Aho-Corasick automaton
over a 4-letter alphabet. Every state carries a 32-bit partial match vector
(PMV): bit i is set when literal i's symbol string, as machine m sees it, is a
suffix of the string that the state stands for, counting every output along
its failure chain. Literal i ends at a byte exactly when bit i is set in all
four PMVs after that byte. doc/interface.rst gives everything that is seen at
the ports.

Targets
-------

These are the specification's figures. Timing is at SS, 0.63 V, 100 C with
5% on-chip variation, and hold also at FF.

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - After the ECO
   * - ``core_clk``
     - 888.8 ps (1.125 GHz)
     - same
   * - ``pkt_clk``
     - 1250 ps (800 MHz), asynchronous
     - same
   * - Scan shift clocks
     - 10 ns
     - same
   * - Setup uncertainty
     - 30 ps core, 35 ps packet
     - same
   * - Hold uncertainty
     - 5 ps
     - 10 ps
   * - Max transition, data nets
     - 150 ps
     - 100 ps
   * - Max transition, clock nets
     - 100 ps
     - 100 ps
   * - Hold buffer area
     - at most 7% of cell area
     - at most 10%
   * - Ingress input / output delay
     - 500 ps / 400 ps (``in_ready``)
     - same
   * - Egress output / input delay
     - 400 ps / 500 ps (``out_ready``)
     - same
   * - Scan port delays
     - 5 ns
     - same
   * - Port drivers and loads
     - BUFx4_ASAP7_75t_R, 5 fF
     - same
   * - SLVT cells
     - at most 25% of cells
     - same
   * - Lane-buffer exit to egress port
     - fixed, at most 8 cycles
     - same
   * - Sustained throughput, three lanes
     - at least 26.5 Gb/s (27.0 peak)
     - same
   * - Utilization at the start
     - 52%, outline about 4:1, fixed at RTL freeze
     - frozen
   * - Signal layers
     - M1 to M7
     - same
   * - Static IR drop
     - 3% per rail, with 3 mW per table macro and 1 mW for the context macro
     - same
   * - Scan
     - 16 chains of at most 800 flops
     - same
   * - ECO movement
     - n/a
     - at most 3% of placed instances

Utilization here is standard-cell area, taps included, over core area less
macro area. The sign-off figure ``utilisation_pct`` also counts the macros, so
it reads higher for the same placement (about 68% at our start).

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``ingress_demux``
     - pkt
     - Ingress rules, one open flag per lane and for lane 3, drop counter
       (Gray), ``in_ready``.
   * - ``lane_fifo`` (x3)
     - both
     - 8 x 83-bit dual-clock FIFO with Gray pointers; the lane buffer.
   * - ``lane`` (x3)
     - core
     - ``byte_feeder``, four ``state_machine``, ``match_filter``,
       ``hit_encoder``, ``record_queue``, ``lane_config``.
   * - ``context_store``
     - core
     - Context macro, arbiter, initialization sweep.
   * - Wrappers
     -
     - ``table_ram``, ``context_ram``, ``clock_gate``, ``sync_cell``,
       ``reset_sync``.

Lane pipeline
-------------

Cycle 0 is the cycle in which a byte sits in the byte register, the lane
buffer's exit.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - Each machine's symbol selects one of four next-state pointers on the
       macro's read port. The address mux (pointer, held state, loaded
       state, configuration address, sweep row) drives the address pins.
       The window comparators start on the byte offset.
   * - 1
     - The four PMVs of the new states leave the macros and are registered
       beside each macro. The window vector is registered.
   * - 2
     - AND of the four PMVs, the window vector and the byte-valid bit. The
       encoder registers a summary of each octet of the hit vector (its
       lowest hits and whether it holds one, two or three) and the quad
       counts for the lost-hit count.
   * - 3
     - The encoder takes the two lowest-numbered hits from the octet
       summaries and builds up to two records. The count field comes from
       at-least-one, -two and -three flags, not from a full population
       count. On a packet's last byte without a hit it builds the packet's
       end record instead.
   * - 4
     - Records enter the 32-entry queue, two in and two out per cycle. An
       empty queue loads its output registers straight from the encoder.
   * - 5
     - The queue's output registers drive ``out_valid`` and ``out_record``.

The latency from lane-buffer exit to the egress port is therefore 5 cycles,
fixed, against the specification's 8. The byte loop of each machine (macro
read, pointer select, address mux, macro address setup) is the one path that
cannot take another stage, because every byte depends on the state after the
one before it.

The lost-hit count is added up over two more cycles before it reaches the
status counter, so a status read waits in decode until that sum is done. The
lane FIFO keeps its head entry's control fields (configuration, context,
first, last) in a register, so the feeder's decisions start from flops, and a
window read takes one more cycle because the readback mux output is
registered beside the windows.

A stalled machine re-reads its current row from the held-state register, a
rising-edge copy of its address pins, because the macro gives no valid data
without a read. The byte-valid bit keeps a re-read PMV from hitting twice.

Every data packet ends in one record marked last (see End of packet in the
interface), because the rule evaluator closes a packet's verdict on it. A
truncated packet's end record, marked as cut, travels in a byte-register
slot that carries no byte. The slot follows the packet's last scanned byte,
waits for queue space like a byte, steps no machine and makes no hit, and
the lane counts it as busy, so a readback record cannot overtake it. Such a
slot costs no throughput: a truncated packet never forwards its states, so
the next packet spends a cycle on its load in any case.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Size (um)
     - Row
   * - ``fakeram_256x64``
     - 12 (4 per lane)
     - 16.72 x 42.00
     - [63:32] pointers for symbols 3 to 0, [31:0] PMV
   * - ``fakeram7_256x34``
     - 1
     - 8.93 x 42.00
     - [31:0] four states, [33:32] even parity of each half

Both macros have typical-only Liberty views. Every figure that depends on
their timing is an estimate, and the constraints derate them by 10%. The kit
gives a clock-to-output of 218 ps and 50 ps of setup and hold on every input.

Table write data comes from a lane register that never loads at an edge
where a macro writes, the sweep included. Its hold check to the write data
pins is moved one cycle earlier by a multicycle hold exception on those paths
only, backed by an RTL assertion on that rule. The address pins sample at
every read as well as at every write, so they keep their hold check. Every
other macro input (chip and write enables, and the address mux's symbol,
held, loaded, configuration and sweep branches) gets hold buffers where it
needs them. The next-state pointer from the macro's own read data enters
only the mux's last stage and arrives about 218 ps after the clock, so no
hold buffer lands on the byte loop.

Size estimate
-------------

The first synthesis replaces these figures (see RTL freeze below).

.. list-table::
   :header-rows: 1

   * - Part
     - Flops
     - Cells after synthesis
   * - Beat register, serializer, offsets, lookahead
     - 150
     - 700
   * - Four machines: address muxes, held states
     - 70
     - 500
   * - Match filter: PMV registers, windows (32 x 28), comparators, AND
     - 1,080
     - 3,800
   * - Encoder, queue (32 x 32), lane configuration
     - 1,150
     - 3,900
   * - One lane
     - 2,450
     - 8,900
   * - Three lanes
     - 7,350
     - 26,700
   * - Three lane FIFOs, demux, pointers
     - 2,100
     - 5,000
   * - Context store, resets, top
     - 200
     - 1,000
   * - Total
     - 9,650
     - 32,700

Scan, the clock tree, repair and hold buffers bring this to about 45,000 to
50,000 cells as placed. ``LANES`` may be 2 or 3; we build 3, which is the
count nearest the specification's 50,000 cells and the only one that meets
26.5 Gb/s.

Floorplan
---------

The block is a long east-west strip between the payload buffer (north) and
the rule evaluator (south). The core is sized from the first synthesis:

* Macro area is 12 x 702.2 + 375.1 = 8,802 um2.
* Core area is macro area plus standard-cell area / 0.52. With the
  estimate's 7,000 um2 of cells this is 22,260 um2, or about 300 x 75 um at
  4:1.
* The macro row is 12 x 16.72 + 8.93 = 209.6 um of macros plus six pair
  channels of 12 to 14 um, about 288 um, so the width is set by the row and
  leaves about 12 um for gaps.

The macros stand in one row across the middle, 42 um tall, pins on their
vertical edges (R0 or MY only, since their M4 pins need horizontal access).
Lanes 0, 1 and 2 run west to east, about 100 um each. In each lane the four
macros form two facing pairs (MY then R0), so both macros of a pair face one
channel that holds their address muxes, held states and PMV registers. The
context macro sits at the centre of the row, between the two pairs of lane 1.

.. list-table::
   :header-rows: 1

   * - Band
     - Contents
     - Share of cell area
     - Height at 52%
   * - North
     - Ingress pins, demux, one FIFO above each lane, context store logic
     - about 25%
     - about 11 um
   * - Macro row
     - 13 macros, six channels
     - about 15%
     - 42 um
   * - South
     - Per lane: windows and comparators, AND, encoder, queue; egress pins
       below each lane
     - about 60%
     - about 27 um

Window registers and comparators move into the channels if the south band
runs denser. Halos keep cells about 2 um off the macros' pin edges. The
channels are free area like the bands: global placement spreads the cells at
one density over both (about 63%), so the ECO finds room everywhere. A
density cap on the channels was tried in run full-1 and dropped, because the
placer counts a capped blockage as a full one and so packed the bands to 80
to 97%.

Pins: ingress centred on the north edge, each lane's egress on the south edge
below it, clocks, resets and scan on the west edge.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - shift
     - Domain
   * - ``core_clk``
     - 888.8 ps
     - 10 ns
     - Everything but the FIFO write side
   * - ``pkt_clk``
     - 1250 ps
     - 10 ns
     - FIFO write side, demux, ``in_ready``

The clocks are asynchronous. The only crossings are the FIFO Gray pointers,
the FIFO entries that those pointers qualify, the ingress drop counter
(Gray), and the reset pins. Each crossing path gets a maximum delay of one
core period with clock latency ignored, and no hold check. No clock group or
blanket false path is used.

``core_clk`` enters at the west edge and runs, unloaded, to the centre of the
strip, where it splits into balanced east and west arms that feed one leaf
tree per lane and one for the north band. The port registers of all lanes
must arrive within 30 ps of their mean, which a tree tapped along a 300 um
trunk cannot give. ``pkt_clk`` reaches the three FIFO write sides the same
way.

The table macros' clock pins sit on the register tree, so that their
arrival matches the flops that launch into them. Each macro has a leaf
buffer of its own beside its clock pin, hung on the net above the leaf that
clocks most of those flops, or one level higher where that brings it closer
to their mean. A macro's 25 fF clock pin on a register leaf, 17 to 83 um
from the leaf buffer, had taken the pin to 167 ps at SS and the leaf's
registers over 75 ps (run full-2).

The egress registers of each lane (those that capture ``out_ready`` or drive
``out_valid`` and ``out_record``) get a delay stage of their own, aimed at
15 ps after the ``core_clk`` mean. The ``out_ready`` paths are the block's
shortest (see Port budgets), while the output paths from the same registers
have hundreds of picoseconds to spare, and the port skew limit leaves room
for it.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``clock_gate``, test enable on
``scan_en``) gate the window registers per literal, the queue entries and the
FIFO entries.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget inside the block
   * - ``in_*`` to first register (``pkt_clk``)
     - 1250 - 500 - 35 = 715 ps
   * - Register to ``in_ready`` (``pkt_clk``)
     - 1250 - 400 - 35 = 815 ps
   * - Register to ``out_*`` (``core_clk``)
     - 888.8 - 400 - 30 = 459 ps
   * - ``out_ready`` to register (``core_clk``)
     - 888.8 - 500 - 30 = 359 ps

``out_ready`` therefore drives only the queue's pop logic of its own lane, and
every egress output comes straight from a register.

Hold budget at the macros
-------------------------

The macros need 50 ps of hold, 55 ps with the 10% derate, plus 5 ps of hold
uncertainty. A flop's clock-to-output at FF is about 15 to 20 ps, so a path
from a flop into a macro pin needs about 40 ps more, two to three hold
buffers. Without the exception the 768 write-data pins would each need
them. With it, about 200 pins remain (the 96 address pins through their mux
branches, chip and write enables), well inside the 7% hold-buffer budget.

Transition
----------

Data transition is repaired after global routing with a 20% margin, to
120 ps against the 150 ps limit, and once more on the final global routes,
because the routes move as repair and hold buffers are added and the
extracted wires read up to 6% more than the global routes (run full-2). The
margin also leaves less for the ECO to do at its 100 ps. The 100 ps on clock
nets at SS and FF is held by our own check (``make checks``) on every input
pin of a clock net, the tree's own buffers included, since the sign-off
command judges clock pins at TT against its own 60 ps bar and held a macro
clock buffer's input to the data limit (107.7 ps at SS in run record-4).
The route repair stage holds every such pin to 90 ps on its extraction and
puts a repeater in front of the pins over it.

Repair margins
--------------

The flow's timing repair after the clock tree and after global routing
works on estimated parasitics. On run full-3, sign-off's extraction of the
routed design read about 2 ps less setup slack and about 9 ps less hold
slack than that estimate, on the ``out_ready`` paths and on short scan
hops. The repair therefore aims at 5 ps of setup slack and 12 ps of hold
slack (``PNR_SETUP_MARGIN``, ``PNR_HOLD_MARGIN``). That cost 2,212 hold
buffers more than a 5 ps hold margin, 2.29% of cell area in hold buffers
against the 7% limit (experiment margins-1), and run full-4 signed off
with setup +13.3 ps and hold +2.1 ps. The clean-checkout run of record,
clean-1 (commit 1e7328f), signed off with setup +11.8 ps and hold +2.3 ps
and 2.37% of cell area in hold buffers. After routing, the route repair stage
extracts the design and repairs only where setup or hold is missed there,
or a clock net pin reads over 90 ps; a design that meets all three keeps
its routes. Where it repairs, it routes only the nets that it touched,
with every other net held (eco/eco_route.py, as for the ECO).

Scan
----

Every flop is a rising-edge scan flop, stitched by our own script into 16
chains by location: 3 on ``pkt_clk`` (about 720 flops each, the FIFO write
sides) and 13 on ``core_clk`` (about 675 each). Each clock's flops are split
by height into stripes, and a chain runs east along the upper half of its
stripe and back west along the lower half, so that it starts and ends near
the west edge, where its ports are. Chains that ran along columns had ended
up to 180 um from their ``scan_out`` pins. No chain ends on a
synchronizer's first stage. Every chain ends on a flop that the reset sets
and that loads only from ports and other reset flops, so no ``scan_out`` is
unknown in functional mode after reset; the one nearest the west edge and
the chain's last flop is taken. After global placement each scan pin moves
along the west edge to the height of the cells on its net. Scan ports are
constrained in the ``shift`` mode, 5 ns in and out at 10 ns.

Power grid
----------

M1 and M2 rails, M5 vertical and M6 horizontal straps over the core and the
macros, connected to the macros' M4 supply pins. Supply pins are on the top
strap layer. The static drop must stay within 3% per rail at the typical
corner, with 3 mW per table macro and 1 mW for the context macro on top of
their own Liberty power.

The drop is computed by the sign-off command at the typical corner (TT,
0.7 V, 25 C), from the power of the routed netlist with its parasitics on the
activity of the sustained workload run at the signed-off period, plus the
macro figures above. Each supply is fed over its pins, which are the whole
M6 straps. That is the block's case: the chip grid lands on the M6 straps
along their length, so the drop that the chip sees inside the block is the
drop from any M6 strap to the farthest rail. The typical corner is where
the specification sets the 3% budget. The drops of the chip grid above the
straps add to the block's own, so the block's share is what it measures,
and the rest of the 3% is left to the chip.

Verification
------------

The reference model (model/) builds the four tables and the windows from a
literal group and predicts every record for a packet stream. The testbench
(tb/) is written from doc/interface.rst, drives the model's stimulus and
checks every record in order against the model's predictions. Its runs cover
configuration and readback, spanning literals (back to back and with another
flow between), windows, two and three hits on one byte, backpressure,
protocol errors, a context write followed by a packet of that context, each
reset alone in mid-traffic with a transfer in the first cycle after it ends,
the end record of every packet (no hit on the last byte, one, two and three
hits there, packets of one context back to back, and packets cut by each
reset and by a protocol error), and a sustained workload of at least 100
packets per lane of 64 to 1,500 bytes that prints ``FIGURE gbps``.

RTL freeze
----------

The RTL is frozen at the commit that rejects context commands in lane-3
packets (second review, R2). Later RTL changes need a reason from a report,
a review or a failing test, and are listed here with it.

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - Every data packet ends in one record marked last, an end record
       without a hit where its last byte has none, and a truncated packet
       in an end record marked as cut. The packet reset closes an open
       packet in each lane at once.
     - Second review, R4: the rule evaluator could not see when a packet's
       last byte was scanned, and two packets of one context gave records
       that were not separated. The change was reviewed before the RTL
       (rows R4.1 to R4.6 of the review table).
   * - The ingress drop counter's Gray count (``pkt_clk``) and the
       registers that take its steps (``core_clk``) are cleared by the
       core reset alone, each by its own domain's copy. A packet reset
       leaves them running.
     - A failing test: a beat dropped in the ``pkt_clk`` cycle before
       ``pkt_rst_n`` falls, or after the fall while ``in_ready`` was still
       high, was not counted. The packet reset cleared the two sides of
       the crossing at different times and threw away the step in flight,
       while the interface keeps every counter through a packet reset.

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen value
   * - Die
     - 316.224 x 82.08 um (core 311.904 x 77.76 um, 2.16 um margin,
       4.01:1), fixed
   * - Synthesis
     - 51,134 cells including the 13 macros
   * - Placed
     - 55,679 standard cells and 8,261.2 um2 with the 3,312 taps (52,367
       and 8,164.6 um2 without them), 10,929 scan flops
   * - Utilization at the start
     - 51.74% (7,995 um2 of cells and taps in 15,452 um2 of core less
       macros)

The outline was derived from the netlist frozen at R2 (52% utilization,
aspect 4, height on a 2.16 um grid) and is now set in the flow as fixed
numbers, so a later RTL change moves the utilization, not the outline. The
floorplan reports the utilization at the start against 52%, and the
floorplan check in CI holds the outline. The synthesis, placed and
utilization figures above come from run place-6 (``make place``), before the
R4 change.
