Literal match slice: interface
==============================

This note gives what is seen at the ports of ``match_slice`` and in its
configuration registers, fully enough to verify the block from. The plan
(doc/plan.rst) gives the structure behind it. All numbers here assume
``LANES = 3``; with two lanes the lane index runs over 0 and 1 only.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Meaning
   * - ``core_clk``
     - in
     - Core clock, 888.8 ps. Clocks everything but the FIFO write side.
   * - ``pkt_clk``
     - in
     - Packet clock, 1250 ps, asynchronous to ``core_clk``. Clocks the
       ingress ports and the FIFO write side.
   * - ``core_rst_n``
     - in
     - Core reset, active low, asynchronous at the pin.
   * - ``pkt_rst_n``
     - in
     - Packet reset, active low, asynchronous at the pin.

Each reset pin feeds one two-flop synchronizer in each clock domain, and
every register is reset synchronously from its domain's copies. Both clocks
must run while a reset is asserted, and a reset pulse must last at least four
cycles of each clock.

.. list-table::
   :header-rows: 1

   * - Event
     - Effect
   * - ``core_rst_n`` asserted
     - The ingress logic, every lane, queue and the context store are
       cleared, every packet in the lanes and queues is lost, and every lane
       FIFO is flushed on both sides. The status counters are cleared.
       ``out_valid`` is low from the ``core_clk`` edge at which the
       synchronized reset asserts, and ``in_ready`` is low from the
       ``pkt_clk`` edge at which its ``pkt_clk`` copy asserts.
   * - ``core_rst_n`` released
     - The context store runs the initialization sweep (256 ``core_clk``
       cycles), which writes the root row (64 zero bits: every pointer to
       the root and an empty vector) into every row of every table and the
       root states with good parity into every context. No lane reads a
       beat from its FIFO until the sweep ends. Beats may be written into the
       FIFOs during the sweep.
   * - ``pkt_rst_n`` asserted
     - The ingress logic, but for its drop counter, is cleared and every
       lane FIFO is flushed on both sides. ``in_ready`` is low from the
       ``pkt_clk`` edge at which the synchronized reset asserts. Lanes,
       queues, tables, windows, contexts and counters keep their contents.
   * - ``pkt_rst_n`` asserted, lanes
     - A data packet that is open in a lane has lost its remaining beats.
       The lane closes it when the ``core_clk`` copy of the packet reset
       asserts: it scans the bytes already in its beat register, sends the
       packet's end record marked as cut (see End of packet), saves no
       context, forwards no states and counts one protocol error. A
       configuration packet that was open is closed in the same way and
       counted, without a record; commands that the lane had already taken
       from its FIFO are applied, the rest are flushed. A packet is open in
       the lane from the cycle in which the lane takes its first beat from
       the FIFO until it takes its last beat. A data packet whose last beat
       the lane has already taken ends normally, with its end record and
       save. A lane with no open packet is not affected, even if the
       ingress had an open packet for it whose first beat was still in the
       FIFO. The ports do not show when a lane takes a beat, so a packet
       that starts or ends near the reset may end normally, end in a cut
       record or send nothing.

The first transfer after a reset can take place at the first edge at which
``in_ready`` (or ``out_valid``) is high again. ``scan_en`` must be low in
functional operation.

Ingress
-------

All ingress ports are sampled on the rising edge of ``pkt_clk``.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``in_valid``
     - 1
     - A beat is offered.
   * - ``in_ready``
     - 3
     - Bit l: lane l can take a beat. It does not depend on ``in_valid``
       or on any other ingress input in the same cycle.
   * - ``in_data``
     - 64
     - Payload or a configuration word. Byte 0 is in bits [7:0] and is
       scanned first.
   * - ``in_keep``
     - 8
     - Byte enables. All ones except on the last beat of a data packet,
       where they are contiguous from bit 0 and not zero.
   * - ``in_sop``, ``in_eop``
     - 1, 1
     - First and last beat of a packet. A one-beat packet has both.
   * - ``in_lane``
     - 2
     - Lane of the packet, valid on every beat. 3 means all lanes and is
       legal only for configuration packets.
   * - ``in_context``
     - 8
     - Flow context of a data packet, sampled on the first beat.
   * - ``in_config``
     - 1
     - The packet is a configuration packet, sampled on the first beat.

A beat for lane l (0 to 2) moves when ``in_valid`` and ``in_ready[l]`` are
high at a ``pkt_clk`` edge. A beat for lane 3 moves when ``in_valid`` and
every bit of ``in_ready`` are high, and is written into every lane's FIFO.
Beats of packets for different lanes may interleave. Beats of one lane are in
order and never interleave two packets.

The ingress logic keeps an open flag for each lane and one for lane 3. It
drops beats that break the rules below and counts each drop in the ingress
drop counter (status address 3). A dropped beat still moves, so the sender is
never blocked by a fault.

.. list-table::
   :header-rows: 1

   * - Beat
     - Outcome
   * - First beat, lane 0 to 2, that lane not open
     - Written; the lane becomes open (unless the beat is also last).
   * - First beat, lane 0 to 2, that lane already open
     - Written; the lane FIFO's reader closes the earlier packet as
       truncated (see End of packet) and counts one protocol error.
   * - Non-first beat, lane 0 to 2, that lane not open
     - Dropped and counted.
   * - Any beat for lane 0 to 2 while a lane-3 packet is open
     - Dropped and counted.
   * - First beat for lane 3 with ``in_config`` low
     - The whole packet (up to its last beat) is dropped; counted once.
   * - First beat for lane 3 while any lane 0 to 2 is open
     - The whole packet is dropped; counted once.
   * - First beat for lane 3 otherwise
     - Written into every lane FIFO; lane 3 becomes open.
   * - Non-first beat for lane 3, no lane-3 packet open or being dropped
     - Dropped and counted.

A dropped lane-3 packet still needs every ``in_ready`` bit high to move, like
any lane-3 beat.

Each lane FIFO holds 8 entries of 83 bits: data (64), keep (8), first (1),
last (1), context (8) and config (1). For a configuration packet the context
field holds the packet's ``in_lane`` value (3 for a packet for all lanes), so
a lane can tell a shared configuration packet from its own.

Egress
------

All egress ports are sampled or driven on the rising edge of ``core_clk``.
Each lane has its own channel of two record slots.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Meaning
   * - ``out_valid``
     - 6
     - Bit 2l+k: slot k of lane l holds a record. Slot 1 is valid only with
       slot 0.
   * - ``out_record``
     - 192
     - Slot k of lane l is ``out_record[32*(2l+k) +: 32]``.
   * - ``out_ready``
     - 3
     - Bit l: the rule evaluator takes every valid slot of lane l at this
       edge.

A lane's records leave in order. Slot 0 holds the older of two records. The
channel presents the two oldest records of the lane's queue. When
``out_valid[2l]`` and ``out_ready[l]`` are high at an edge, both valid slots
are taken. ``out_valid`` and ``out_record`` come straight from registers.

Records
-------

Every record is 32 bits. Bit 31 tells the kind, and bit 30 makes the parity
of the whole record even (the XOR of all 32 bits is 0).

Match record (bit 31 = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - kind
     - 0
   * - 30
     - parity
     - Even parity over the record.
   * - 29
     - last
     - The record ends its packet (see End of packet).
   * - 28:27
     - count
     - Hits on this byte: 1, 2, or 3 for three or more. 0 marks an end
       record without a hit.
   * - 26:19
     - context
     - Flow context of the packet.
   * - 18:14
     - literal
     - Literal number, 0 to 31. In an end record without a hit, bit 14 is
       the cut flag and bits 18:15 are 0.
   * - 13:0
     - offset
     - Offset of the literal's last byte in its packet, or in an end
       record the offset of the packet's last scanned byte. 0 is the
       packet's first scanned byte; the count saturates at 16383.

Readback record (bit 31 = 1):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 31
     - kind
     - 1
   * - 30
     - parity
     - Even parity over the record.
   * - 29:27
     - source
     - 0 to 3: table of machine 0 to 3. 4: window. 5: context. 6: status.
   * - 26:25
     - chunk
     - Which 16-bit part of the value this is, 0 for bits [15:0].
   * - 24
     - final
     - The last record of this response.
   * - 23:16
     - address
     - Table row, literal number, context index or status address.
   * - 15:0
     - data
     - The 16-bit chunk. Bits above a value's width read 0.

End of packet
-------------

Every data packet whose first beat the lane reads ends in exactly one match
record with ``last`` set, so the rule evaluator can close the packet's
verdict on it and can tell two packets of one context apart. A packet that
the ingress drops, or whose first beat a reset flushes from the lane FIFO,
sends no record at all. These rules assume legal ``in_keep`` values.

* If the packet's last scanned byte has hits, its last record (the second
  record where the byte has two or more hits) has ``last`` set. The byte's
  first record has ``last`` clear when a second record follows.
* If that byte has no hit, the lane sends an end record: ``last`` 1,
  ``count`` 0, cut flag 0, the packet's context and the offset of its last
  scanned byte.
* A packet that the lane closes as truncated ends in an end record with the
  cut flag set, its context, and the offset of the last byte that was
  scanned from it. Hits on that byte give their records with ``last``
  clear, and the end record follows them. A lane truncates a packet that
  is open in it when the packet reset reaches it (see Clocks and resets),
  or when a first beat reaches it (a protocol error).
* A configuration packet sends no end record.
* Packets lost to ``core_rst_n`` send no end record. Records can still
  leave in the cycles before ``out_valid`` falls, and they belong to packets
  that are lost. The rule evaluator drops its open verdicts for this slice
  when ``core_rst_n`` is released. No record leaves the slice from the fall
  of ``out_valid`` until the sweep has ended.

An end record of a packet that is not truncated is on ``out_record`` in the
same cycle as a match record of the packet's last byte would be (see
Latency). The end record of a truncated packet takes a pipeline cycle that
carries no byte, after the packet's last scanned byte and before the first
byte of the next packet. It follows every record of that packet and comes
before every record of the next one, with no fixed latency.
End records wait under ``out_ready`` backpressure like any other record,
and they come before the readback records of a later configuration packet
in the same lane.

Scanning
--------

Each lane scans its data packets one byte per ``core_clk`` cycle, in order.
Bytes whose keep bit is 0 are not scanned. The byte offset is 0 at the
packet's first scanned byte and counts up by one per byte, saturating at
16383.

For every scanned byte the lane forms the 32-bit hit vector::

    hit[i] = pmv0[i] & pmv1[i] & pmv2[i] & pmv3[i]
             & (first_end[i] <= offset) & (offset <= last_end[i])

where ``pmvm`` is the partial match vector of machine m's state after the
byte. Machine m consumes bits [2m+1:2m] of the byte and moves from state s to
``pointer[symbol]`` of table row s. The count is the number of set bits of
``hit``, saturated at 3. The two lowest-numbered literals with a set bit give
records, the lower number first. Hits beyond two are lost and added to the
lost-record counter (one for each lost hit).

Start states:

* A data packet whose context equals that of the data packet just before it
  in the lane's stream (no configuration packet between them, and the
  earlier packet not truncated) starts from the final states of that packet.
* Otherwise the lane loads the context's states from the context store. A
  load that finds bad parity in either half starts every machine from the
  root (state 0) and adds one to the lane's context error counter.
* At the end of every data packet that is not truncated the lane saves the
  states after its last byte to the packet's context.

Latency. A record's byte leaves the lane buffer in cycle 0 and the record is
on ``out_record`` in cycle 5, fixed, as long as ``out_ready`` of that lane has
been high and the lane's queue holds no older record. This holds for end
records of packets that are not truncated, counted from the packet's last
scanned byte. The queue holds 32
records. A lane stops scanning while its free queue space is smaller than the
records that may still be in flight (end records included), so no record is
ever lost to a full queue.

Throughput. With ``out_ready`` high and the FIFO never empty, a lane scans one
byte per cycle. A packet whose states are forwarded waits until the final
states of the packet before it are captured for its save. After a packet of
n scanned bytes it starts after at most 3 - n idle cycles, and none from
three bytes on. While other lanes' saves hold the context store, the lane's
own save can wait up to ``LANES - 1`` cycles, and the forwarded packet then
up to ``LANES - 1`` cycles more, so it never waits after a packet of
``LANES + 2`` bytes or more. A packet that loads its context starts after one
idle cycle, provided the previous packet's last beat holds at least four bytes
(five where that packet is one beat whose states were forwarded without an
idle cycle) and the context store grants the load at once; otherwise the lane
waits for the load.

Configuration
-------------

A configuration packet (``in_config`` high on its first beat) carries one
64-bit command word per beat. ``in_keep`` is ignored for configuration
beats. A lane applies the commands of a packet in order, at the packet's
place in its own stream, after every earlier packet of that lane has been
scanned, so no command meets a packet in flight. Read responses enter the
lane's queue behind every record of earlier packets.

Command word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - opcode
   * - 57:56
     - machine (table commands)
   * - 47:40
     - address: table row, context index, or literal in [44:40]
   * - 33:0
     - payload (window and context writes)

.. list-table::
   :header-rows: 1

   * - Opcode
     - Command
     - Effect
     - Response
   * - 1
     - table write
     - The next beat of the packet is written to row ``address`` of
       machine ``machine``'s table. If the packet ends with the command
       beat, nothing is written.
     - none
   * - 2
     - table read
     - Reads row ``address`` of machine ``machine``.
     - 4 records, source = machine, chunks 0 to 3.
   * - 3
     - window write
     - Literal ``address[4:0]`` gets ``first_end = payload[27:14]`` and
       ``last_end = payload[13:0]``.
     - none
   * - 4
     - window read
     - Reads literal ``address[4:0]``'s window as the 28-bit value
       ``{first_end, last_end}``.
     - 2 records, source 4, address = literal.
   * - 5
     - context write
     - Context ``address`` gets ``payload[33:0]`` as given, parity bits
       included.
     - none
   * - 6
     - context read
     - Reads context ``address`` (34 bits).
     - 3 records, source 5.
   * - 7
     - status read
     - Reads the four status counters.
     - 4 records, source 6, addresses 0 to 3, chunk 0.

Other opcodes do nothing (0 is the usual filler). Table and window writes
apply in every lane that the packet reaches. In a packet for all lanes
(``in_lane`` = 3) only lane 0 answers table, window and status reads.

Context writes and reads are legal only in a configuration packet of one
lane (``in_lane`` 0 to 2). The context store is shared, and a command applied
at one lane's place in its stream is not ordered with the saves and loads of
the other lanes. In a packet for all lanes no lane applies or answers a
context command, and lane 0 counts one protocol error for each. The host
sends a context write on the lane that carries the flow, where the lane's
own order (save of the packet before, the command, load of the packet after)
protects it.

Table row (64 bits): [63:56] pointer for symbol 3, [55:48] symbol 2, [47:40]
symbol 1, [39:32] symbol 0, [31:0] partial match vector. State 0 is the root.

Context word (34 bits): [8m+7:8m] state of machine m, [32] even parity of
[15:0], [33] even parity of [31:16] (so each 17-bit group holds an even
number of ones).

Window registers are not reset, so they keep their values through both
resets and are unknown after power-up. The host writes every window before
the literal's table bits are set; after the sweep every partial match vector
is 0, so an unwritten window cannot cause a hit. An unconstrained literal gets
the window [0, 16383], so a literal that spans two packets of one flow hits
at its end offset in the later packet. A literal with a Snort-style offset
and depth gets [offset + length - 1, offset + depth - 1].

Status counters
---------------

All counters are 16 bits, saturate at 65535, and are cleared by
``core_rst_n`` only.

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Scope
   * - 0
     - context loads with bad parity
     - lane
   * - 1
     - protocol errors: truncated packets, and context commands in packets
       for all lanes (lane 0 only)
     - lane
   * - 2
     - hits lost beyond two on one byte
     - lane
   * - 3
     - ingress drops (see Ingress)
     - shared, every lane reads the same value

Shared resources and ordering
-----------------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Accesses to the context store in one cycle
     - One access per cycle. Order: the sweep, then saves, then
       configuration accesses, then loads, round-robin among lanes within a
       class. The order among the loads of different lanes is free: a load
       only reads, so it decides only which lane waits a cycle, and no
       value at the ports depends on it. Accesses to one context take
       effect in grant order, so a later write wins and a load sees every
       earlier grant.
   * - A lane's save and its own later load
     - The save is always granted first.
   * - A context write or read in a configuration packet and a load of the
       packet behind it in the same lane
     - The load is requested only after the configuration packet's commands
       are done, so it sees the write.
   * - A context command in a packet for all lanes and a save or load in
       any lane
     - The command is rejected and counted (see Configuration), so it never
       meets another lane's save or load.
   * - One context carried by two lanes at the same time
     - Each lane starts from the state saved last before its own load, and
       the later save wins. This is allowed and not counted as an error.
   * - Table write and read of one row in one configuration packet
     - In command order; the read returns the written row.
   * - Table or window write and packets of the lane
     - Commands apply between packets, so a packet sees either none or all
       of a configuration packet's writes.
   * - Two records in one cycle
     - Both enter the queue in one cycle; the lower literal number is older.
       On the last byte of a packet that is not truncated, the older
       record has ``last`` clear and the younger has it set.
   * - A packet's end record and its hit records
     - The end record is the packet's last record.
   * - Readback records and match records
     - In lane stream order.
