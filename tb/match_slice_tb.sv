module match_slice_tb;

  localparam int LANES = 3;
  localparam int STIM_MAX = 131072;
  localparam int EXPECTED_MAX = 131072;
  localparam int LATENCY = 5;            // lane buffer exit to egress port, core cycles
  localparam int START_RESET = 8;        // pkt_clk cycles of reset at the start
  localparam int QUIET_CYCLES = 600;     // idle egress that ends a drain
  localparam int STALL_CYCLES = 8000;    // watchdog, core cycles without progress
  localparam int READY_SETTLE = 48;      // out_ready high this long before a latency check
  localparam int WRITE_MARGIN = 24;      // core cycles a beat must lead its first byte's scan
  localparam int BEAT_WINDOW = 24;       // beats the FIFO and feeder can hold, with room
  localparam int WINDOW_SLACK = 2000;    // core cycles, for that bound
  localparam int GUESS_LIMIT = 64;
  localparam int PACKET_MAX = 8192;      // per lane, for the latency check
  localparam int BEAT_MAX = 65536;
  localparam real PKT_PERIOD_NS = 1.25;
  localparam real PKT_PHASE_NS = 0.313;
  localparam real DRIVE_NS = 0.1;
  localparam real MIN_GBPS = 26.5;

  // PORTS
  logic core_clk;
  logic pkt_clk;
  logic core_rst_n;
  logic pkt_rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic in_valid;
  logic [LANES-1:0] in_ready;
  logic [63:0] in_data;
  logic [7:0] in_keep;
  logic in_sop;
  logic in_eop;
  logic [1:0] in_lane;
  logic [7:0] in_context;
  logic in_config;
  logic [2*LANES-1:0] out_valid;
  logic [64*LANES-1:0] out_record;
  logic [LANES-1:0] out_ready;

  match_slice dut (
    .core_clk   (core_clk),
    .pkt_clk    (pkt_clk),
    .core_rst_n (core_rst_n),
    .pkt_rst_n  (pkt_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_keep    (in_keep),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_lane    (in_lane),
    .in_context (in_context),
    .in_config  (in_config),
    .out_valid  (out_valid),
    .out_record (out_record),
    .out_ready  (out_ready)
  );

  // CLOCKS
  // Bench processes see flops already updated at an edge, so every port and
  // reset pin is copied 1 ps before each rising edge and judged from the copy.
  real core_period_ns;
  logic [2*LANES-1:0] out_valid_seen;
  logic [64*LANES-1:0] out_record_seen;
  logic core_rst_seen;
  logic [LANES-1:0] in_ready_seen;
  logic pkt_rst_seen;
  logic core_rst_seen_pkt;
  realtime pkt_edge_at;                  // time of the last rising pkt_clk edge

  initial begin : core_clock
    real high_ns;
    real low_ns;
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.8888;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    low_ns = core_period_ns - high_ns;
    forever begin
      #(low_ns - 0.001);
      out_valid_seen = out_valid;
      out_record_seen = out_record;
      core_rst_seen = core_rst_n;
      #0.001 core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  initial begin : pkt_clock
    pkt_clk = 1'b0;
    pkt_edge_at = 0;
    #(PKT_PHASE_NS);
    forever begin
      #(PKT_PERIOD_NS / 2.0 - 0.001);
      in_ready_seen = in_ready;
      pkt_rst_seen = pkt_rst_n;
      core_rst_seen_pkt = core_rst_n;
      #0.001 pkt_clk = 1'b1;
      pkt_edge_at = $realtime;
      #(PKT_PERIOD_NS / 2.0) pkt_clk = 1'b0;
    end
  end

  // RUN STATE
  string test_name;
  logic [127:0] stim [0:STIM_MAX-1];
  bit alone_segment [0:STIM_MAX-1];     // beat lies between drains with one lane busy
  int stim_index;
  logic [95:0] expected [0:EXPECTED_MAX-1];
  int lane_entries [LANES][EXPECTED_MAX];   // expected lines of each lane
  int lane_boundary [LANES][EXPECTED_MAX];  // boundary ordinal of each of them
  int lane_size [LANES];
  int position [LANES];                  // next entry to match
  int matched [LANES];                   // records matched so far
  int resets_done;
  longint cycle;
  longint progress_cycle;
  longint cycle_limit;
  bit waiting;
  bit finished;
  bit failed;
  int egress_mode;
  bit [LANES-1:0] hold_ready;
  bit hold_armed;
  bit trace;                             // +trace prints every record taken

  // throughput window
  bit window_open;
  longint window_bits;
  bit first_seen;
  realtime first_arrival;
  realtime last_arrival;
  bit last_has_flag;

  // $finish ends the run only after the current time step, so callers return
  task automatic fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("BENCH FAIL %s (test %s, cycle %0d)", message, test_name, cycle);
    $finish;
  endtask

  function automatic string record_text(logic [31:0] record);
    if (record[31])
      return $sformatf("%08h (readback source %0d chunk %0d final %0d address %0d data %04h)",
                       record, record[29:27], record[26:25], record[24], record[23:16], record[15:0]);
    if (record[28:27] == 2'd0)
      return $sformatf("%08h (%s end last %0d context %0d offset %0d)", record, record[14] ? "cut" : "clean",
                       record[29], record[26:19], record[13:0]);
    return $sformatf("%08h (match last %0d count %0d context %0d literal %0d offset %0d)",
                     record, record[29], record[28:27], record[26:19], record[18:14], record[13:0]);
  endfunction

  // CASE FILES
  task automatic load_case();
    string stimulus_path;
    string expected_path;
    string case_root;
    int file;
    int kind;
    int lane;
    int count [LANES];
    longint budget;
    int first;
    int op;
    logic [3:0] lanes_used;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      fail("no +test=<name> given");
    end
    if (!$value$plusargs("cases=%s", case_root)) case_root = "tests/cases";
    stimulus_path = $sformatf("%s/%s/stimulus.hex", case_root, test_name);
    expected_path = $sformatf("%s/%s/expected.hex", case_root, test_name);
    foreach (stim[i]) stim[i] = '0;
    foreach (alone_segment[i]) alone_segment[i] = 1'b0;
    foreach (expected[i]) expected[i] = '0;

    file = $fopen(stimulus_path, "r");
    if (file == 0) fail($sformatf("cannot open %s", stimulus_path));
    $fclose(file);
    file = $fopen(expected_path, "r");
    if (file == 0) fail($sformatf("cannot open %s", expected_path));
    $fclose(file);
    $readmemh(stimulus_path, stim);
    $readmemh(expected_path, expected);

    // per-lane lists
    foreach (count[l]) count[l] = 0;
    foreach (lane_size[l]) lane_size[l] = 0;
    for (int i = 0; ; i++) begin
      if (i == EXPECTED_MAX) fail("expected.hex has no end line");
      kind = expected[i][95:92];
      if (kind == 0) break;
      if (kind != 1 && kind != 2) fail($sformatf("expected.hex line %0d has kind %0d", i + 1, kind));
      if (expected[i][33:32] == 2'd3) fail($sformatf("expected.hex line %0d names lane 3", i + 1));
      if (expected[i][65:64] != 2'd0 && expected[i][65:64] != expected[i][33:32])
        fail($sformatf("expected.hex line %0d gives lanes %0d and %0d", i + 1, expected[i][33:32], expected[i][65:64]));
      lane = expected[i][33:32];
      if (kind == 2) count[lane]++;
      lane_entries[lane][lane_size[lane]] = i;
      lane_boundary[lane][lane_size[lane]] = count[lane];
      lane_size[lane]++;
    end

    // absolute watchdog from the amount of work
    budget = 50000;
    for (int i = 0; ; i++) begin
      if (i == STIM_MAX) fail("stimulus.hex has no end word");
      case (stim[i][127:124])
        4'd0: break;
        4'd1: budget += 16;
        4'd2, 4'd4, 4'd5: budget += 2 * longint'(stim[i][31:0]) + 16;
        4'd3: budget += QUIET_CYCLES + longint'(stim[i][31:0]) + 16;
        default: ;
      endcase
    end
    cycle_limit = budget;

    // stretches between drains and resets where a single lane has traffic
    first = 0;
    lanes_used = 0;
    for (int i = 0; i < STIM_MAX; i++) begin
      op = stim[i][127:124];
      if (op == 4'd1) lanes_used |= 4'b1 << stim[i][123:122];
      if (op == 4'd0 || op == 4'd3 || op == 4'd4 || op == 4'd5) begin
        for (int j = first; j < i; j++) alone_segment[j] = $countones(lanes_used) == 1 && !lanes_used[3];
        first = i + 1;
        lanes_used = 0;
      end
      if (op == 4'd0) break;
    end
  endtask

  // EXPECTED RECORDS
  // The lane number shares bits [33:32] with mask bits [1:0]. Every record
  // field that holds bits 1:0 also holds bit 2, so those take bit 2's mask.
  function automatic logic [31:0] mask_of(logic [95:0] entry);
    return {entry[63:35], {3{entry[34]}}};
  endfunction

  function automatic int next_boundary(int lane, int from);
    for (int i = from; i < lane_size[lane]; i++)
      if (expected[lane_entries[lane][i]][95:92] == 4'd2) return i;
    return -1;
  endfunction

  task automatic compare(int lane, logic [31:0] record);
    logic [95:0] entry;
    int boundary;
    forever begin
      if (position[lane] >= lane_size[lane]) begin
        fail($sformatf("lane %0d record %0d %s arrived after its expected list ended",
                       lane, matched[lane], record_text(record)));
        return;
      end
      entry = expected[lane_entries[lane][position[lane]]];
      if (entry[95:92] == 4'd2) begin
        position[lane]++;
        continue;
      end
      if (((record ^ entry[31:0]) & mask_of(entry)) == 32'd0) begin
        position[lane]++;
        matched[lane]++;
        return;
      end

      // records before a boundary may be cut short by its reset
      boundary = next_boundary(lane, position[lane]);
      if (boundary >= 0 && lane_boundary[lane][boundary] <= resets_done) begin
        position[lane] = boundary;
        continue;
      end
      fail($sformatf("lane %0d record %0d (expected.hex line %0d): expected %08h mask %08h, got %s",
                     lane, matched[lane], lane_entries[lane][position[lane]] + 1,
                     entry[31:0], mask_of(entry), record_text(record)));
      return;
    end
  endtask

  // done, or done but for records lost to a reset that has happened
  function automatic bit lane_done(int lane, bit allow_loss);
    int from = position[lane];
    if (allow_loss) begin
      for (int i = lane_size[lane] - 1; i >= from; i--)
        if (expected[lane_entries[lane][i]][95:92] == 4'd2 && lane_boundary[lane][i] <= resets_done) begin
          from = i;
          break;
        end
    end
    for (int i = from; i < lane_size[lane]; i++)
      if (expected[lane_entries[lane][i]][95:92] == 4'd1) return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit all_done(bit allow_loss);
    for (int l = 0; l < LANES; l++)
      if (!lane_done(l, allow_loss)) return 1'b0;
    return 1'b1;
  endfunction

  // LATENCY
  // The lane buffer exit is not visible at the ports, so the 5-cycle latency is
  // checked through spacing. With out_ready high, every record arrives a fixed
  // time after its byte is scanned, and a lane scans one byte per cycle. A
  // chain is a packet and the packets after it that forward its states (same
  // context, no configuration packet between). Along a chain, arrival cycle
  // minus the byte's position in the chain is constant, so within a packet a
  // record arrives exactly (offset - first offset) cycles after the packet's
  // first record, and a forwarded packet continues with no idle cycle. A chain
  // loads its context, so it may start any time after the previous chain has
  // been scanned. The exception is a stretch between drains in which no other
  // lane has traffic: the context store then grants at once, and after a last
  // beat of at least four bytes the chain must start after one idle cycle. A
  // chain may pause only where the bench wrote a beat too late to keep the lane
  // FIFO from running empty. Records are placed by context, offset and last
  // flag, and while several placements fit, each is followed. An end record
  // is placed on its packet's last byte like a hit, and the older of two
  // records there has last clear. A cut record has no fixed latency, so the
  // lane starts over behind it. The check stops
  // for the rest of a run at a reset or a dropped or truncated beat, and a lane
  // starts over after out_ready was low within READY_SETTLE cycles or behind a
  // readback record of the same burst.
  typedef struct {
    int flow;
    longint length;                      // scanned bytes written so far
    bit complete;
    int chain;
    longint start;                       // chain position of the first byte
    int first_beat;
    int tail;                            // bytes of the last beat
    bit alone;
  } packet_t;

  typedef struct {
    int chain;
    longint start;
    longint written;                     // core cycle of the FIFO write
  } beat_t;

  typedef struct {
    int chain;
    longint shift;                       // arrival cycle minus chain position
    int packet;
    longint position;
  } guess_t;

  packet_t packets [LANES][PACKET_MAX];
  int packet_count [LANES];
  beat_t beats [LANES][BEAT_MAX];
  int beat_count [LANES];
  longint chain_length [LANES][PACKET_MAX];
  int chain_first [LANES][PACKET_MAX];
  int chain_count [LANES];
  bit chain_exact [LANES][PACKET_MAX];   // a load that must take one idle cycle
  guess_t guesses [LANES][GUESS_LIMIT];
  int guess_count [LANES];
  guess_t next_guesses [GUESS_LIMIT];
  int next_count;
  bit next_overflow;
  bit anchored [LANES];
  int first_live [LANES];
  bit chain_break [LANES];
  bit config_between [LANES];
  bit tracking;
  longint rejected_start;
  bit timed_start;
  int loads_timed;
  int latency_checked;

  function automatic void start_tracking();
    for (int l = 0; l < LANES; l++) begin
      packet_count[l] = 0;
      beat_count[l] = 0;
      chain_count[l] = 0;
      guess_count[l] = 0;
      anchored[l] = 1'b0;
      first_live[l] = 0;
      chain_break[l] = 1'b1;
      config_between[l] = 1'b0;
    end
  endfunction

  function automatic void add_data_beat(int lane, logic [127:0] word, bit alone);
    int bytes = $countones(word[71:64]);
    int last;
    int chain;
    if (packet_count[lane] == PACKET_MAX || beat_count[lane] == BEAT_MAX) begin
      tracking = 1'b0;
      return;
    end
    if (word[121]) begin
      last = packet_count[lane];
      if (chain_break[lane] || last == 0 || packets[lane][last - 1].flow != int'(word[79:72])) begin
        chain_length[lane][chain_count[lane]] = 0;
        chain_first[lane][chain_count[lane]] = last;
        chain_exact[lane][chain_count[lane]] = alone && last > 0 && !config_between[lane]
                                               && packets[lane][last - 1].alone && packets[lane][last - 1].complete
                                               && packets[lane][last - 1].tail >= 4;
        chain_count[lane]++;
      end
      chain = chain_count[lane] - 1;
      packets[lane][last].flow = word[79:72];
      packets[lane][last].length = 0;
      packets[lane][last].complete = 1'b0;
      packets[lane][last].chain = chain;
      packets[lane][last].start = chain_length[lane][chain];
      packets[lane][last].first_beat = beat_count[lane];
      packets[lane][last].tail = 0;
      packets[lane][last].alone = alone;
      packet_count[lane]++;
      chain_break[lane] = 1'b0;
      config_between[lane] = 1'b0;
    end
    last = packet_count[lane] - 1;
    chain = packets[lane][last].chain;
    beats[lane][beat_count[lane]].chain = chain;
    beats[lane][beat_count[lane]].start = chain_length[lane][chain];
    beats[lane][beat_count[lane]].written = cycle;
    beat_count[lane]++;
    packets[lane][last].length += bytes;
    chain_length[lane][chain] += bytes;
    if (word[120]) begin
      packets[lane][last].complete = 1'b1;
      packets[lane][last].tail = bytes;
    end
  endfunction

  // the older of two records on a packet's last byte has last clear
  function automatic bit fits(int lane, int k, int flow, int offset, bit last, bit older);
    bit ends_here = packets[lane][k].complete && offset == packets[lane][k].length - 1;
    return packets[lane][k].flow == flow && offset < packets[lane][k].length
           && (last == ends_here || (ends_here && older));
  endfunction

  function automatic int beat_of(int lane, int k, int offset);
    return packets[lane][k].first_beat + offset / 8;
  endfunction

  function automatic bit too_old(int lane, int beat, longint arrival);
    return beat + BEAT_WINDOW < beat_count[lane]
           && arrival > beats[lane][beat + BEAT_WINDOW].written + WINDOW_SLACK;
  endfunction

  function automatic bit too_new(int lane, int beat, longint arrival);
    return arrival < beats[lane][beat].written + LATENCY + 2;
  endfunction

  // a beat of the chain ahead of the last record was written too late for the guess
  function automatic bit starved(int lane, guess_t guess, longint arrival);
    int first = packets[lane][guess.packet].first_beat
                + int'((guess.position - packets[lane][guess.packet].start) / 8);
    for (int j = first; j < beat_count[lane] && beats[lane][j].chain == guess.chain; j++) begin
      if (beats[lane][j].start > arrival - guess.shift) break;
      if (beats[lane][j].written + WRITE_MARGIN + LATENCY > guess.shift + beats[lane][j].start) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit late_start(int lane, int chain, longint arrival);
    int beat = packets[lane][chain_first[lane][chain]].first_beat;
    return beats[lane][beat].written + WRITE_MARGIN + LATENCY > arrival;
  endfunction

  function automatic void add_guess(int chain, longint shift, int packet, longint spot);
    for (int i = 0; i < next_count; i++)
      if (next_guesses[i].chain == chain && next_guesses[i].shift == shift) return;
    if (next_count == GUESS_LIMIT) begin
      next_overflow = 1'b1;
      return;
    end
    next_guesses[next_count] = '{chain: chain, shift: shift, packet: packet, position: spot};
    next_count++;
  endfunction

  // packets before the earliest guess are behind the lane for good
  function automatic void drop_anchor(int lane);
    if (anchored[lane] && guess_count[lane] > 0) begin
      first_live[lane] = guesses[lane][0].packet;
      for (int i = 1; i < guess_count[lane]; i++)
        if (guesses[lane][i].packet < first_live[lane]) first_live[lane] = guesses[lane][i].packet;
    end
    anchored[lane] = 1'b0;
    guess_count[lane] = 0;
  endfunction

  function automatic void keep_guesses(int lane);
    for (int i = 0; i < next_count; i++) guesses[lane][i] = next_guesses[i];
    guess_count[lane] = next_count;
  endfunction

  task automatic follow(int lane, logic [31:0] record, longint arrival);
    int flow = record[26:19];
    int offset = record[13:0];
    bit last = record[29];
    bit older = !record[29] && record[28:27] >= 2'd2;
    guess_t guess;
    longint base;
    longint spot;
    int beat;
    int k;
    int tail;

    if (offset >= 16383) return;
    rejected_start = -1;
    timed_start = 1'b0;
    next_count = 0;
    next_overflow = 1'b0;

    if (!anchored[lane]) begin
      // packets that can no longer be scanned
      while (first_live[lane] < packet_count[lane] && packets[lane][first_live[lane]].complete) begin
        tail = beat_of(lane, first_live[lane], int'(packets[lane][first_live[lane]].length) - 1);
        if (!too_old(lane, tail, arrival)) break;
        first_live[lane]++;
      end

      for (k = first_live[lane]; k < packet_count[lane]; k++) begin
        if (!fits(lane, k, flow, offset, last, older)) continue;
        beat = beat_of(lane, k, offset);
        if (too_new(lane, beat, arrival)) break;
        if (too_old(lane, beat, arrival)) continue;
        spot = packets[lane][k].start + offset;
        add_guess(packets[lane][k].chain, arrival - spot, k, spot);
      end
      if (next_count > 0 && !next_overflow) begin
        keep_guesses(lane);
        anchored[lane] = 1'b1;
      end
      return;
    end

    for (int g = 0; g < guess_count[lane]; g++) begin
      guess = guesses[lane][g];

      // same chain, no pause
      spot = arrival - guess.shift;
      if (spot >= guess.position) begin
        for (k = guess.packet; k < packet_count[lane] && packets[lane][k].chain == guess.chain; k++) begin
          if (spot < packets[lane][k].start) break;
          if (spot < packets[lane][k].start + packets[lane][k].length) begin
            if (fits(lane, k, flow, offset, last, older) && spot - packets[lane][k].start == offset)
              add_guess(guess.chain, guess.shift, k, spot);
            break;
          end
        end
      end

      // same chain after a pause the bench caused
      if (starved(lane, guess, arrival)) begin
        for (k = guess.packet; k < packet_count[lane] && packets[lane][k].chain == guess.chain; k++) begin
          if (!fits(lane, k, flow, offset, last, older)) continue;
          spot = packets[lane][k].start + offset;
          if (spot < guess.position || arrival - spot <= guess.shift) continue;
          if (too_new(lane, beat_of(lane, k, offset), arrival)) break;
          add_guess(guess.chain, arrival - spot, k, spot);
        end
      end

      // a later chain, once this one has been scanned
      base = guess.shift + chain_length[lane][guess.chain];
      for (int c = guess.chain + 1; c < chain_count[lane]; c++) begin
        for (k = chain_first[lane][c]; k < packet_count[lane] && packets[lane][k].chain == c; k++) begin
          if (!fits(lane, k, flow, offset, last, older)) continue;
          beat = beat_of(lane, k, offset);
          if (too_new(lane, beat, arrival)) break;
          spot = packets[lane][k].start + offset;
          if (arrival < base + spot || too_old(lane, beat, arrival)) continue;
          if (c == guess.chain + 1 && chain_exact[lane][c] && !late_start(lane, c, base + 1)) begin
            if (arrival - spot != base + 1) begin
              rejected_start = base + 1 + spot;
              continue;
            end
            timed_start = 1'b1;
          end
          add_guess(c, arrival - spot, k, spot);
        end
        base += chain_length[lane][c];
      end
    end

    if (next_count == 0 && rejected_start >= 0) begin
      fail($sformatf("latency: lane %0d record %s arrived at cycle %0d; its packet loads its context with no other lane busy and must start after one idle cycle, which puts the record at cycle %0d",
                     lane, record_text(record), arrival, rejected_start));
      return;
    end
    if (next_count == 0) begin
      guess = guesses[lane][0];
      spot = -1;
      for (k = guess.packet; k < packet_count[lane] && packets[lane][k].chain == guess.chain; k++)
        if (fits(lane, k, flow, offset, last, older) && packets[lane][k].start + offset >= guess.position) begin
          spot = guess.shift + packets[lane][k].start + offset;
          break;
        end
      if (spot >= 0)
        fail($sformatf("latency: lane %0d record %s arrived at cycle %0d, but the earlier records of its packet chain place it at cycle %0d",
                       lane, record_text(record), arrival, spot));
      else
        fail($sformatf("latency: lane %0d record %s arrived at cycle %0d, before its packet chain could have reached it",
                       lane, record_text(record), arrival));
      return;
    end
    latency_checked++;
    if (timed_start && next_count == 1) loads_timed++;
    if (next_overflow) begin
      drop_anchor(lane);
    end else begin
      keep_guesses(lane);
    end
  endtask

  // END OF PACKET
  // Every data packet that a lane reads ends in exactly one match record with
  // last. At each drain every packet that the ingress has ended (last beat, or
  // a first beat on an open lane) has sent that record. A reset can flush a
  // first beat, so after one the counts start again at the next drain.
  int packets_ended [LANES];
  int last_records [LANES];
  int ended_base [LANES];
  int last_base [LANES];
  bit ends_counted;

  task automatic count_ends(string where);
    for (int l = 0; l < LANES; l++) begin
      if (ends_counted && packets_ended[l] - ended_base[l] != last_records[l] - last_base[l])
        fail($sformatf("lane %0d: %0d data packets ended %s, but %0d records with last arrived", l,
                       packets_ended[l] - ended_base[l], where, last_records[l] - last_base[l]));
      if (!ends_counted) begin
        ended_base[l] = packets_ended[l];
        last_base[l] = last_records[l];
      end
    end
    ends_counted = 1'b1;
  endtask

  // INGRESS RULES
  // Open flags as the ingress logic keeps them; any beat that it drops or that
  // truncates a packet ends the latency check for the run.
  bit lane_open [LANES];
  bit lane_config [LANES];
  bit all_open;
  bit all_dropping;

  function automatic void irregular();
    tracking = 1'b0;
  endfunction

  function automatic void note_beat(logic [127:0] word);
    int lane = word[123:122];
    bit sop = word[121];
    bit eop = word[120];
    bit config_packet = word[119];

    if (lane == 3) begin
      if (all_dropping) begin
        if (eop) all_dropping = 1'b0;
      end else if (sop) begin
        if (!config_packet || all_open || lane_open[0] || lane_open[1] || lane_open[2]) begin
          irregular();
          all_dropping = !eop;
        end else begin
          all_open = !eop;
          for (int l = 0; l < LANES; l++) begin
            chain_break[l] = 1'b1;
            config_between[l] = 1'b1;
          end
        end
      end else if (all_open) begin
        if (eop) all_open = 1'b0;
      end else begin
        irregular();
      end
      return;
    end

    if (all_open || all_dropping) begin
      irregular();
      return;
    end
    if (sop) begin
      if (lane_open[lane]) irregular();
      if (lane_open[lane] && !lane_config[lane]) packets_ended[lane]++;
      if (eop && !config_packet) packets_ended[lane]++;
      lane_open[lane] = !eop;
      lane_config[lane] = config_packet;
      if (config_packet) begin
        chain_break[lane] = 1'b1;
        config_between[lane] = 1'b1;
      end
    end else if (!lane_open[lane]) begin
      irregular();
      return;
    end else if (eop) begin
      lane_open[lane] = 1'b0;
      if (!lane_config[lane]) packets_ended[lane]++;
    end
    if (tracking && !lane_config[lane]) add_data_beat(lane, word, alone_segment[stim_index]);
  endfunction

  // INGRESS
  // Inputs change 100 ps after an edge, never at it. A reset pin may change
  // later in the cycle, up to 100 ps before the next edge.
  task automatic pkt_step();
    @(posedge pkt_clk);
    #(DRIVE_NS);
  endtask

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = {$urandom, $urandom};
    in_keep = $urandom;
    in_sop = $urandom;
    in_eop = $urandom;
    in_lane = $urandom;
    in_context = $urandom;
    in_config = $urandom;
  endtask

  task automatic drive_beat(logic [127:0] word);
    in_valid = 1'b1;
    in_lane = word[123:122];
    in_sop = word[121];
    in_eop = word[120];
    in_config = word[119];
    in_context = word[79:72];
    in_keep = word[71:64];
    in_data = word[63:0];
  endtask

  // the beat moves at the edge just passed
  function automatic bit beat_moved(logic [127:0] word);
    return word[123:122] == 2'd3 ? &in_ready_seen : in_ready_seen[word[123:122]];
  endfunction

  task automatic offer(logic [127:0] word);
    drive_beat(word);
    waiting = 1'b1;
    do
      pkt_step();
    while (!beat_moved(word));
    waiting = 1'b0;
    progress_cycle = cycle;
    note_beat(word);
    idle_inputs();
  endtask

  // A reset word gives the pulse in pkt_clk cycles in bits [31:0], the time
  // from the last pkt_clk edge to the fall of the pin in ps in bits [47:32]
  // (0 for DRIVE_NS), and in bits [51:48] the number of beat words after it
  // that are offered from the fall on, one at each pkt_clk edge. Each of them
  // must move: the pin passes a two-flop synchronizer, and in_ready falls
  // only at the edge at which the synchronizer's output asserts. The pin
  // rises as long after an edge as it fell.
  task automatic pulse_reset(bit core, int index);
    logic [127:0] word = stim[index];
    int cycles = word[31:0];
    real fall_ns = word[47:32] == 0 ? DRIVE_NS : word[47:32] / 1000.0;
    int moving = word[51:48];
    real wait_ns;
    logic [127:0] beat;

    if (cycles < 4) fail($sformatf("reset of %0d pkt_clk cycles is shorter than 4", cycles));
    if (fall_ns < DRIVE_NS || fall_ns > PKT_PERIOD_NS - DRIVE_NS)
      fail($sformatf("stimulus word %0d: reset pin falls %0.3f ns after the edge, outside %0.3f to %0.3f ns",
                     index + 1, fall_ns, DRIVE_NS, PKT_PERIOD_NS - DRIVE_NS));
    if (moving > cycles) fail($sformatf("stimulus word %0d: %0d beats offered in a reset of %0d cycles",
                                        index + 1, moving, cycles));
    idle_inputs();
    resets_done++;
    tracking = 1'b0;
    ends_counted = 1'b0;
    hold_ready = '1;
    hold_armed = 1'b0;
    wait_ns = pkt_edge_at + fall_ns - $realtime;
    if (wait_ns < -0.0005)
      fail($sformatf("stimulus word %0d: reset pin due %0.3f ns after the edge, which has passed", index + 1, fall_ns));
    if (wait_ns > 0) #(wait_ns);
    if (core) core_rst_n = 1'b0;
    else pkt_rst_n = 1'b0;
    for (int k = 1; k <= moving; k++) begin
      stim_index = index + k;
      beat = stim[stim_index];
      if (beat[127:124] != 4'd1) fail($sformatf("stimulus word %0d follows a reset word as a beat but has op %0d",
                                                stim_index + 1, beat[127:124]));
      drive_beat(beat);
      pkt_step();
      if (!beat_moved(beat)) begin
        fail($sformatf("beat of stimulus word %0d did not move at pkt_clk edge %0d after the reset pin fell (in_ready %b); in_ready must stay high until the synchronized reset asserts",
                       stim_index + 1, k, in_ready_seen));
        return;
      end
      note_beat(beat);
      idle_inputs();
    end
    repeat (cycles - moving) pkt_step();
    if (fall_ns > DRIVE_NS) #(fall_ns - DRIVE_NS);
    if (core) core_rst_n = 1'b1;
    else pkt_rst_n = 1'b1;
    hold_armed = 1'b1;
    progress_cycle = cycle;
    for (int l = 0; l < LANES; l++) lane_open[l] = 1'b0;
    all_open = 1'b0;
    all_dropping = 1'b0;
  endtask

  // every record listed before line count of the lane has arrived or was lost to a reset
  function automatic bit lane_reached(int lane, int count);
    int from = position[lane];
    for (int i = count - 1; i >= from; i--)
      if (expected[lane_entries[lane][i]][95:92] == 4'd2 && lane_boundary[lane][i] <= resets_done) begin
        from = i;
        break;
      end
    for (int i = from; i < count; i++)
      if (expected[lane_entries[lane][i]][95:92] == 4'd1) return 1'b0;
    return 1'b1;
  endfunction

  // The generator also gives each lane's count of expected lines so far in
  // bits [91:32], 20 bits a lane. Without them, an idle egress ends the wait.
  task automatic drain(logic [127:0] word);
    int quiet = 0;
    int count [LANES];
    bit counted = 1'b0;
    bit reached;
    for (int l = 0; l < LANES; l++) begin
      count[l] = word[32 + 20 * l +: 20];
      if (count[l] > lane_size[l]) begin
        fail($sformatf("drain word %0d counts %0d lines for lane %0d, which has %0d", stim_index + 1, count[l], l, lane_size[l]));
        return;
      end
      if (count[l] != 0) counted = 1'b1;
    end
    idle_inputs();
    forever begin
      reached = 1'b1;
      for (int l = 0; l < LANES; l++)
        if (!lane_reached(l, count[l])) reached = 1'b0;
      if (counted ? reached : quiet >= QUIET_CYCLES) break;
      if (quiet >= QUIET_CYCLES) begin
        fail(missing_text());
        return;
      end
      @(posedge core_clk);
      quiet = (out_valid_seen == '0) ? quiet + 1 : 0;
      progress_cycle = cycle;
    end
    repeat (word[31:0]) @(posedge core_clk);
    pkt_step();
    progress_cycle = cycle;
    count_ends($sformatf("before drain word %0d", stim_index + 1));
    if (tracking && !all_open && !all_dropping && lane_open[0] == 1'b0 && lane_open[1] == 1'b0 && lane_open[2] == 1'b0)
      start_tracking();
  endtask

  function automatic string missing_text();
    logic [95:0] entry;
    for (int l = 0; l < LANES; l++)
      if (!lane_done(l, 1'b1)) begin
        for (int i = position[l]; i < lane_size[l]; i++) begin
          entry = expected[lane_entries[l][i]];
          if (entry[95:92] == 4'd1)
            return $sformatf("lane %0d record %0d (expected.hex line %0d) never arrived: expected %08h mask %08h",
                             l, matched[l], lane_entries[l][i] + 1, entry[31:0], mask_of(entry));
        end
      end
    return "";
  endfunction

  task automatic finish_run();
    int quiet = 0;
    real seconds;
    real gbps;

    idle_inputs();
    waiting = 1'b1;
    while (!all_done(1'b0) && quiet < QUIET_CYCLES) begin
      @(posedge core_clk);
      quiet = (out_valid_seen == '0) ? quiet + 1 : 0;
    end
    waiting = 1'b0;
    if (!all_done(1'b1)) begin
      fail(missing_text());
      return;
    end
    repeat (QUIET_CYCLES) @(posedge core_clk);
    if (!all_done(1'b1)) begin
      fail(missing_text());
      return;
    end
    count_ends("in the run");
    if (failed) return;

    if (window_bits > 0) begin
      if (!first_seen || !last_has_flag) begin
        fail("the throughput window does not end on a match record of a last byte");
        return;
      end
      seconds = (last_arrival - first_arrival) * 1.0e-9;
      if (seconds <= 0.0) begin
        fail("throughput window has no length");
        return;
      end
      gbps = window_bits / seconds * 1.0e-9;
      $display("FIGURE gbps %0.3f", gbps);
      $display("FIGURE scan_start_ns %0.3f", first_arrival - LATENCY * core_period_ns);
      $display("FIGURE scan_end_ns %0.3f", last_arrival - LATENCY * core_period_ns);
      if (gbps < MIN_GBPS) begin
        fail($sformatf("throughput %0.3f Gb/s is below %0.1f Gb/s", gbps, MIN_GBPS));
        return;
      end
    end
    $display("latency: %0d match records placed on their packet chains, %0d loads timed", latency_checked, loads_timed);
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: %0d records, %0d with last", l, matched[l], last_records[l]);
    $display("FIGURE cycles %0d", cycle);
    finished = 1'b1;
    if (failed) return;
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin : ingress
    logic [127:0] word;

    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_lane = '0;
    in_context = '0;
    in_config = 1'b0;
    resets_done = 0;
    waiting = 1'b0;
    finished = 1'b0;
    failed = 1'b0;
    egress_mode = 0;
    hold_ready = '0;
    hold_armed = 1'b0;
    window_open = 1'b0;
    window_bits = 0;
    first_seen = 1'b0;
    last_has_flag = 1'b0;
    first_arrival = 0;
    last_arrival = 0;
    tracking = 1'b1;
    latency_checked = 0;
    loads_timed = 0;
    all_open = 1'b0;
    all_dropping = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      position[l] = 0;
      matched[l] = 0;
      lane_open[l] = 1'b0;
      lane_config[l] = 1'b0;
      packets_ended[l] = 0;
      last_records[l] = 0;
      ended_base[l] = 0;
      last_base[l] = 0;
    end
    ends_counted = 1'b1;
    stim_index = 0;
    start_tracking();
    trace = $test$plusargs("trace");
    void'($urandom(32'h2f1d_0a47));
    load_case();

    repeat (START_RESET) pkt_step();
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    progress_cycle = cycle;

    for (int index = 0; ; index++) begin
      word = stim[index];
      case (word[127:124])
        4'd0: break;
        4'd1: begin
          stim_index = index;
          offer(word);
        end
        4'd2: begin
          idle_inputs();
          repeat (word[31:0]) pkt_step();
          progress_cycle = cycle;
        end
        4'd3: begin
          stim_index = index;
          drain(word);
        end
        4'd4, 4'd5: begin
          pulse_reset(word[127:124] == 4'd4, index);
          index += word[51:48];
        end
        4'd6: begin
          if (word[31:0] > 3) fail($sformatf("stimulus word %0d sets egress mode %0d", index + 1, word[31:0]));
          egress_mode = word[31:0];
          hold_ready = '0;
        end
        4'd7: begin
          if (word[0]) window_open = 1'b1;
          else window_bits = word[63:0];
        end
        default: fail($sformatf("stimulus word %0d has op %0d", index + 1, word[127:124]));
      endcase
    end
    finish_run();
  end

  // EGRESS
  int ready_run [LANES];
  longint last_take [LANES];
  bit burst_readback [LANES];
  int stall_left [LANES];
  int run_left [LANES];
  logic [LANES-1:0] ready_drive;
  logic [2*LANES-1:0] held_valid;
  logic [64*LANES-1:0] held_record;
  int core_low_edges;
  int core_high_edges;
  bit core_started;

  initial begin
    cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_started = 1'b0;
    held_valid = '0;
    held_record = '0;
    out_ready = '1;
    ready_drive = '1;
    for (int l = 0; l < LANES; l++) begin
      ready_run[l] = 0;
      last_take[l] = -2;
      burst_readback[l] = 1'b0;
      stall_left[l] = 0;
      run_left[l] = 0;
    end
  end

  task automatic take(int lane, logic [31:0] record);
    bit cut;
    if (trace) $display("record lane %0d cycle %0d %s", lane, cycle, record_text(record));
    if (!record[31] && record[28:27] == 2'd0 && (!record[29] || record[18:15] != 4'd0))
      fail($sformatf("lane %0d end record %s must have last set and literal bits 18:15 clear", lane,
                     record_text(record)));
    compare(lane, record);
    progress_cycle = cycle;
    if (hold_armed) hold_ready[lane] = 1'b0;

    if (last_take[lane] < cycle - 1) burst_readback[lane] = 1'b0;
    last_take[lane] = cycle;
    if (record[31]) begin
      burst_readback[lane] = 1'b1;
      return;
    end

    if (record[29]) last_records[lane]++;
    cut = record[28:27] == 2'd0 && record[14];

    if (window_open) begin
      if (!first_seen) first_arrival = $realtime;
      first_seen = 1'b1;
      last_arrival = $realtime;
      last_has_flag = record[29];
    end

    if (tracking) begin
      if (egress_mode != 0 || ready_run[lane] < READY_SETTLE || burst_readback[lane] || cut)
        drop_anchor(lane);
      else
        follow(lane, record, cycle);
    end
  endtask

  always @(posedge core_clk) begin
    #(DRIVE_NS);
    out_ready = ready_drive;
  end

  always @(posedge core_clk) begin : egress
    logic [LANES-1:0] ready_next;
    logic [31:0] slot;
    bit reset_quiet;

    cycle = cycle + 1;

    // out_valid in reset: the pin passes two synchronizer flops and then the
    // output register, so out_valid must be low after the third edge that
    // sampled the pin low, and stay low one edge past the release
    if (!core_rst_seen) begin
      if (core_high_edges > 0) core_low_edges = 0;
      core_high_edges = 0;
      if (core_low_edges >= 3) begin
        core_started = 1'b1;
        if (out_valid_seen != '0) fail($sformatf("out_valid %b while core_rst_n is asserted", out_valid_seen));
      end
      core_low_edges++;
    end else begin
      if (core_low_edges >= 3 && core_high_edges < 2 && out_valid_seen != '0)
        fail($sformatf("out_valid %b before core reset release reached the logic", out_valid_seen));
      core_high_edges++;
    end
    reset_quiet = core_rst_seen && core_high_edges > 3;

    if (core_started) begin
      if ($isunknown(out_valid_seen)) fail($sformatf("out_valid is unknown (%b)", out_valid_seen));
      for (int l = 0; l < LANES; l++) begin
        if (out_valid_seen[2*l+1] && !out_valid_seen[2*l])
          fail($sformatf("lane %0d slot 1 valid without slot 0", l));
        for (int k = 0; k < 2; k++)
          if (out_valid_seen[2*l+k]) begin
            slot = out_record_seen[32*(2*l+k) +: 32];
            if ($isunknown(slot)) fail($sformatf("lane %0d slot %0d record is unknown", l, k));
            if (^slot) fail($sformatf("lane %0d slot %0d record %08h has odd parity", l, k, slot));
          end

        // held records stay put
        if (reset_quiet && held_valid[2*l]) begin
          for (int k = 0; k < 2; k++)
            if (held_valid[2*l+k] && (!out_valid_seen[2*l+k]
                                      || out_record_seen[32*(2*l+k) +: 32] != held_record[32*(2*l+k) +: 32]))
              fail($sformatf("lane %0d slot %0d changed while not taken: %08h then %08h (valid %b)", l, k,
                             held_record[32*(2*l+k) +: 32], out_record_seen[32*(2*l+k) +: 32], out_valid_seen[2*l+k]));
        end
      end

      // transfers
      for (int l = 0; l < LANES; l++) begin
        if (out_valid_seen[2*l] && out_ready[l]) begin
          take(l, out_record_seen[64*l +: 32]);
          if (out_valid_seen[2*l+1]) take(l, out_record_seen[64*l+32 +: 32]);
          held_valid[2*l +: 2] = '0;
        end else begin
          held_valid[2*l +: 2] = out_valid_seen[2*l +: 2];
          held_record[64*l +: 64] = out_record_seen[64*l +: 64];
        end
      end
    end

    // out_ready for the next edge
    for (int l = 0; l < LANES; l++) begin
      ready_run[l] = out_ready[l] ? ready_run[l] + 1 : 0;
      case (egress_mode)
        1: ready_next[l] = $urandom_range(1, 0);
        2: begin
          if (stall_left[l] > 0) begin
            stall_left[l]--;
            ready_next[l] = 1'b0;
          end else if (run_left[l] > 0) begin
            run_left[l]--;
            ready_next[l] = 1'b1;
          end else begin
            stall_left[l] = $urandom_range(40, 0);
            run_left[l] = $urandom_range(8, 1);
            ready_next[l] = stall_left[l] == 0;
          end
        end
        3: ready_next[l] = l != 0;       // lane 0 held off
        default: ready_next[l] = 1'b1;
      endcase
      if (hold_ready[l]) ready_next[l] = 1'b1;
    end
    ready_drive = ready_next;

    // watchdog
    if (!finished) begin
      if (waiting && cycle - progress_cycle > STALL_CYCLES)
        fail($sformatf("no progress for %0d core cycles (lanes at records %0d %0d %0d, in_ready %b, out_valid %b)",
                       STALL_CYCLES, matched[0], matched[1], matched[2], in_ready_seen, out_valid_seen));
      if (cycle_limit > 0 && cycle > cycle_limit)
        fail($sformatf("run longer than %0d core cycles", cycle_limit));
    end
  end

  // INGRESS CHECKS
  // in_ready follows both reset pins through pkt_clk synchronizers, with the
  // same three-edge allowance as out_valid
  int pkt_low_edges;
  int pkt_high_edges;
  int core_low_edges_pkt;
  int core_high_edges_pkt;
  bit pkt_started;

  initial begin
    pkt_low_edges = 0;
    pkt_high_edges = 0;
    core_low_edges_pkt = 0;
    core_high_edges_pkt = 0;
    pkt_started = 1'b0;
  end

  always @(posedge pkt_clk) begin : ingress_checks
    bit held;
    held = 1'b0;

    if (!pkt_rst_seen) begin
      if (pkt_high_edges > 0) pkt_low_edges = 0;
      pkt_high_edges = 0;
      if (pkt_low_edges >= 3) held = 1'b1;
      pkt_low_edges++;
    end else begin
      if (pkt_low_edges >= 3 && pkt_high_edges < 2) held = 1'b1;
      pkt_high_edges++;
    end

    if (!core_rst_seen_pkt) begin
      if (core_high_edges_pkt > 0) core_low_edges_pkt = 0;
      core_high_edges_pkt = 0;
      if (core_low_edges_pkt >= 3) held = 1'b1;
      core_low_edges_pkt++;
    end else begin
      if (core_low_edges_pkt >= 3 && core_high_edges_pkt < 2) held = 1'b1;
      core_high_edges_pkt++;
    end

    if (held) pkt_started = 1'b1;
    if (pkt_started && $isunknown(in_ready_seen)) fail($sformatf("in_ready is unknown (%b)", in_ready_seen));
    if (held && in_ready_seen != '0) fail($sformatf("in_ready %b while a reset holds the ingress logic", in_ready_seen));
  end

endmodule
