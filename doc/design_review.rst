Design review of the plan
=========================

The plan was reviewed once, before design work, for ordinary operation (O),
limits, errors and mode changes (E), and budgets (B). Each row gives the
failing case, its severity, the fix that is now in the plan, and the test or
run that covers it. The bench runs named here are the ``+test=`` runs of
tb/match_slice_tb.sv.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Lane 0 holds packet A (flow X, ends "ab"), C (flow Y), B (flow X,
       starts "c"). B's load is granted while A still scans and returns X's
       state from before A, so "abc" is lost. A context write in a
       configuration packet ahead of B is overtaken the same way.
     - high
     - Prefetch only the packet right after the current one. A lane's own
       save is granted before its later load. Forward only from the data
       packet just before. A load waits for a configuration packet ahead of
       it.
     - Runs ``span`` (spanning literal with another flow between; context
       write then a packet of that context).
   * - O2
     - One shared ingress FIFO blocks on bursty lane order: with 64-byte
       packets in order 0,0,1,1,2,2 lanes 1 and 2 starve, 16 Gb/s.
     - high
     - One dual-clock FIFO per lane, each with its own ``in_ready`` bit.
     - Run ``workload`` (bursty lane order, ``FIGURE gbps`` at least
       26.5).
   * - O3
     - 26.5 Gb/s leaves 0.3% margin at 64-byte packets. One idle cycle per
       packet gives 27 L/(L+1), which fails below 53 bytes, and a short run
       spends the margin on fill.
     - medium
     - No idle cycle when states are forwarded. The workload is defined: at
       least 100 packets per lane, 64 to 1,500 bytes, timed from the first
       scanned byte to the last.
     - Run ``workload``.
   * - O4
     - The usual window (first end = offset + length - 1) drops every match
       that spans packets, since the literal ends at offset 0 or 1 of the
       second packet.
     - medium
     - Unconstrained literals get [0, 16383]; offset and depth literals get
       [offset + length - 1, offset + depth - 1], which rightly rejects
       spanning hits for them.
     - Runs ``basic`` and ``span`` against the model; model tests.
   * - O5
     - The FIFO entry was one bit short (84 for 85 fields).
     - low
     - Per-lane FIFOs carry 83 bits, without a lane field.
     - Runs ``config`` and ``lane3`` (configuration packets through every
       lane FIFO).
   * - O6
     - No rule for the 256-state limit: 32 distinct 10-byte literals can need
       277 states.
     - low
     - The model rejects a group that does not fit. 32 literals of up to 9
       bytes always fit.
     - Model tests (a group that does not fit, and 32 literals of 9 bytes).
   * - E1
     - ``core_rst_n`` falls 20 ps before a ``pkt_clk`` edge: ``in_ready``
       is still 1 and a beat is taken but half written; ``in_ready`` can go
       metastable. ``pkt_rst_n`` alone leaves a half-written beat in
       unreset core logic.
     - high
     - Each reset pin feeds only two-flop synchronizers in each domain.
       Every register is reset synchronously. Ports are held not ready from
       the synchronized edge. A reset lasts at least four slow cycles with
       clocks running. Every flop is scannable.
     - Runs ``core_reset`` and ``pkt_reset`` (each reset alone in
       mid-traffic, a transfer in the first cycle after it ends).
   * - E2
     - The FIFO holds a lane-0 first beat, a lane-3 configuration beat and a
       lane-0 last beat. Copying the lane-3 beat closes lane 0's packet
       mid-flow; holding it waits on a beat behind it.
     - high
     - A lane-3 packet starts only when no lane has an open packet, and
       nothing interleaves with it. The ingress drops and counts a
       violation.
     - Run ``protocol`` (that stream, with the drop counted in status).
   * - E3
     - Lane-3 context writes land at three different times, so a save by the
       lane carrying the flow between two copies is overwritten.
     - medium
     - Context commands are rejected in lane-3 packets and counted by lane
       0 (R2 below replaced the first fix, in which lane 0 applied them).
       Configuration outranks loads in the arbiter.
     - Run ``lane3`` (lane-3 context write while another lane carries that
       context).
   * - E4
     - Falling-edge chain heads cannot meet the 5 ns ``scan_in`` budget at a
       10 ns shift clock, and OpenROAD's scan insertion cannot build the
       planned chains.
     - low to medium
     - No falling-edge flops. The table macros' write data is held across
       the write edge, with a multicycle hold exception on those paths backed
       by an RTL assertion; the other macro inputs, the address pins
       included (R1), get hold buffers. Chains are stitched by our own
       script.
     - Shift-mode timing at sign-off; scan shift simulation; RTL assertion
       in the bench runs.
   * - E5
     - The context parity check cannot be reached from the ports, since
       every path writes good parity, so its branch is never covered.
     - low to medium
     - A raw context write stores all 34 bits as given.
     - Run ``protocol`` (bad parity loads the root and counts an error).
   * - E6
     - The ASAP7 platform bars scan flops and clock gates: its config sets
       DONT_USE_CELLS after the design's config.
     - low
     - DONT_USE_CELLS is set on make's command line.
     - First synthesis shows SDFH and ICG cells (run record of the first
       synthesis).
   * - B1
     - Windows, comparators, AND, encoder and queues are about 60% of cell
       area in a 20 x 305 um south band: 71% at the start, before growth.
     - high
     - Band heights follow their contents near 52%. Window logic may move
       into the channels. The plan states its utilization definition.
     - First placement's density map and our utilization script.
   * - B2
     - A falling-edge held-state register makes the byte loop a half-cycle
       path (418 ps arrival against 376 ps required).
     - medium to high
     - The held state is a rising-edge copy of the address pins, with hold
       buffers into the address mux.
     - Placed timing of the byte loop (run records).
   * - B3
     - A trunk fed from the west edge skews the lanes' port registers by
       about 130 ps, against sign-off's 30 ps window for ASAP7 port
       registers.
     - high
     - An unloaded trunk to the strip's centre, then balanced east and west
       arms.
     - Sign-off ``clocks`` check and our skew script (first routed run).
   * - B4
     - The locked limits: ``cells`` is twice the planned size; the ECO's
       targets are not locked; the 100 ps clock-net limit and the ECO's
       100 ps data limit are held by the SDC and the electrical check;
       ``power.macro_mw`` adds to the macros' own power; the handshake
       return budgets are the plan's choice.
     - decision
     - Kept as stated. The 50,000-cell size is tracked by our own count of
       placed cells.
     - Placed-cell count in the run table.
   * - B5
     - The ECO may not fit: with hold repaired to 5 ps, thousands of paths
       fail at 10 ps in the densest band, and at most 3% of instances may
       move.
     - medium
     - Placement room is designed into the bands and channels from the first
       floorplan, and the ECO script is tried on the first routed database.
     - ECO trial on the first routed database.
   * - B6
     - CI may run well past 20 minutes: synthesis plus timing-driven
       placement of a flat 50,000-cell block.
     - medium
     - CI places without timing-driven mode; the time is measured.
     - The CI log, recorded in the README.

Second review
-------------

A second reading of the plan against the requirements gave four more cases
(R). Each was tried on the design as it stood. R4 changed the RTL after its
freeze, so the change got a review of its own before the RTL was written,
which worked concrete cases through the interface text and the lane
pipeline. Its findings are rows R4.1 to R4.6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The hold exception covered the table macros' address pins, which
       sample at every read too. A symbol or configuration address that
       changes at a read edge could miss the macro's 50 ps hold while STA
       checked it a cycle early.
     - high
     - The exception covers the write data pins only, and the assertion
       checks only the write data register (sweep included). The address
       pins keep their hold check and get buffers on the mux branches.
     - Sign-off ``slack`` (hold at FF on every ``addr_in`` pin); assertion
       ``table_data_stable`` in every bench run, seen to fire on a broken
       rule.
   * - R2
     - A lane-3 context write was applied by lane 0 at its own place in its
       stream, unordered with lane 1's save of the same flow, so lane 1
       could overwrite it or load before it.
     - high
     - Context writes and reads are rejected in lane-3 packets, and lane 0
       counts a protocol error for each. A context command travels on the
       lane that carries the flow.
     - Run ``lane3`` (rejected write while lane 1 carries the flow, and
       with lane 0 stalled by ``out_ready``); run ``config``.
   * - R3
     - After a packet reset alone, continuation beats of the cut packet
       could join it, so a cut table write or a literal split by the reset
       could take effect.
     - medium
     - None needed. The packet reset clears the ingress open flags, so
       continuation beats are dropped and counted, and the lane closes the
       cut packet at the next first beat without a save.
     - Run ``pkt_reset`` (cut table write of row 17 read back unchanged,
       "AB" before and "CD" after the reset give no hit).
   * - R4
     - The rule evaluator closes each packet's verdict a set window after
       its last byte, but cannot see the lane-buffer exit. A packet with no
       hit on its last byte showed nothing at egress, and two packets of one
       context back to back gave records that were not separated.
     - high
     - Every data packet ends in one record marked last: the younger hit
       record of its last byte, or an end record without a hit (count 0) at
       the same 5-cycle latency. A truncated packet ends in an end record
       marked as cut.
     - Runs ``basic``, ``span``, ``protocol``, ``pkt_reset`` and
       ``core_reset``; the latency check on end records.
   * - R4.1
     - The latency check matched a record to its byte by context, offset
       and last flag. The older record of a last byte with two hits now has
       last clear, so it found no byte and failed (shown with a patched
       encoder on run ``basic``).
     - medium
     - The check matches on context and offset, times end records like hit
       records and checks cut records for order only.
     - ``make checks`` (latency) and its bad input in ``make checks-bad``.
   * - R4.2
     - "Every data packet ends in one record marked last" was false for
       packets that the ingress drops, for a packet whose first beat a reset
       flushes from the lane FIFO, and for an illegal last beat with no keep
       bit set.
     - medium
     - The rule covers every data packet whose first beat the lane reads,
       names the exceptions and assumes legal keep values.
     - Run ``protocol`` (dropped packets give no record).
   * - R4.3
     - After ``core_rst_n`` falls, ``out_valid`` stays up for two or three
       edges, so the evaluator can take hit records of packets that never
       get an end record, with no defined point to drop them.
     - medium
     - The evaluator drops its open verdicts for the slice when
       ``core_rst_n`` is released. No record leaves from the fall of
       ``out_valid`` until the sweep ends.
     - Run ``core_reset``.
   * - R4.4
     - After a packet reset the cut record waited for the lane's next first
       beat, without bound. A lane with no more traffic never closed the
       packet.
     - medium
     - The lane closes an open packet when its ``core_clk`` copy of the
       packet reset asserts, and sends the cut record after the bytes
       already in its beat register.
     - Run ``pkt_reset``.
   * - R4.5
     - The ordering rule for two records on a last byte and the offset field
       contradicted the cut case.
     - low
     - Both rows now state the cut case.
     - Interface text.
   * - R4.6
     - Only the interface had changed. A cut record added to the encoder as
       a third record of the last byte would overflow the queue's two
       records a cycle, and a slot that skipped the queue-space check or the
       drain check could overflow the queue or be overtaken by a readback
       record.
     - medium
     - The cut record travels in a byte-register slot that carries no byte,
       waits for queue space and counts as busy. Model, cases, testbench,
       plan and freeze list follow the change.
     - Runs ``protocol`` and ``pkt_reset`` with a nearly full queue, and a
       configuration packet right behind a cut packet.
