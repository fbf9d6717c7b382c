// Beat register, byte serializer and packet context handling of one lane.
module byte_feeder (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [82:0] head_entry,
  output logic        head_take,          // data beats only
  output logic        command_valid,      // the head beat may go to the configuration unit
  input  logic        command_take,
  input  logic        config_idle,

  input  logic        space_ok,
  input  logic        pipeline_busy,
  input  logic [31:0] states,             // held states of the four machines

  output logic [7:0]  byte_data,
  output logic        byte_valid,
  output logic        byte_last,
  output logic        byte_cut,           // end record slot of a truncated packet, no byte
  output logic [7:0]  byte_context,
  output logic [13:0] byte_offset,
  output logic        load_select,
  output logic [31:0] load_states,

  output logic        save_req,
  output logic [7:0]  save_context,
  output logic [31:0] save_states,
  input  logic        save_grant,
  output logic        load_req,
  output logic [7:0]  load_context,
  input  logic        load_grant,
  input  logic        load_valid,
  input  logic [33:0] context_rdata,
  input  logic        sweep_active,
  input  logic        packet_reset,       // core_clk copy of the packet reset

  output logic        parity_error,
  output logic        protocol_error
);

  logic        head_config;
  logic [7:0]  head_context;
  logic        head_first;
  logic        head_last;
  logic [7:0]  head_keep;
  logic [63:0] head_data;
  logic        running;
  logic        head_ready;
  logic        truncate;
  logic        next_data;
  logic        forward_match;
  logic        load_match;
  logic        load_stale;
  logic        continue_beat;
  logic        first_beat;
  logic        take;
  logic        cut_issue;
  logic        cut_done;
  logic        take_load;
  logic        direct_start;
  logic        start;
  logic        emit;
  logic        beat_free;
  logic        beat_final;
  logic [7:0]  byte_pick;
  logic [7:0]  picked;
  logic        stage_last;
  logic        save_block;
  logic        capture_now;
  logic        drained;
  logic        load_raise;
  logic        parity_good;
  logic [13:0] offset_next;

  logic        swept_q;
  logic        data_open_q;
  logic        config_open_q;
  logic        forward_q;
  logic        beat_valid_q;
  logic [63:0] beat_data_q;
  logic [7:0]  beat_mask_q;             // bytes still to scan
  logic        beat_last_q;
  logic [7:0]  beat_context_q;
  logic        beat_first_q;            // next byte is the packet's first
  logic        beat_start_q;            // a loaded start state must be read first
  logic [7:0]  byte_q;
  logic        byte_valid_q;
  logic        cut_pending_q;           // a truncated data packet still owes its end record
  logic        cut_valid_q;
  logic        byte_last_q;
  logic [7:0]  byte_context_q;
  logic [13:0] offset_q;
  logic        load_select_q;
  logic [31:0] load_states_q;
  logic        load_req_q;
  logic        load_wait_q;
  logic        load_ready_q;
  logic [7:0]  load_context_q;
  logic        capture_q;
  logic [7:0]  capture_context_q;
  logic        save_req_q;
  logic        parity_error_q;
  logic        protocol_error_q;
  logic [7:0]  save_context_q;
  logic [31:0] save_states_q;

  // HEAD ENTRY
  assign head_config = head_entry[82];
  assign head_context = head_entry[81:74];
  assign head_first = head_entry[73];
  assign head_last = head_entry[72];
  assign head_keep = head_entry[71:64];
  assign head_data = head_entry[63:0];

  // SWEEP
  // No beat is read before the context store has swept every row once.
  always_ff @(posedge clk) begin
    if (!rst_n)
      swept_q <= 1'b0;
    else
      swept_q <= swept_q | sweep_active;
  end

  assign running = swept_q & ~sweep_active;
  assign head_ready = running & head_valid;

  // PACKET FRAMING
  // The packet reset flushes the lane buffer, so no beat can reach the lane
  // in the cycle it closes a packet.
  assign truncate = ((head_ready & head_first) | packet_reset) & (data_open_q | config_open_q);
  assign next_data = head_ready & head_first & ~head_config & ~data_open_q & ~config_open_q;
  assign forward_match = forward_q & (head_context == beat_context_q);
  assign load_match = load_ready_q & (head_context == load_context_q);
  assign load_stale = next_data & load_ready_q & ~load_match;
  assign continue_beat = head_ready & ~head_first & ~config_open_q;
  assign first_beat = next_data & (forward_match | load_match);

  // BYTE SELECT
  assign byte_pick = beat_mask_q & (~beat_mask_q + 8'd1);
  assign beat_final = (beat_mask_q & (beat_mask_q - 8'd1)) == 8'd0;

  always_comb begin
    picked = 8'd0;
    for (int i = 0; i < 8; i++)
      picked = picked | ({8{byte_pick[i]}} & beat_data_q[8*i +: 8]);
  end

  // SAVE ORDER
  // The final states of a packet sit in the held-state registers until they
  // are copied to the save register, so neither a byte nor a load select may
  // follow while that copy would have to wait for a pending save. The grant
  // is left out to keep the context store's arbiter off the byte issue path.
  assign stage_last = byte_valid_q & byte_last_q;
  assign save_block = (stage_last & capture_q) | ((stage_last | capture_q) & save_req_q);
  assign capture_now = capture_q & ~save_req_q;

  // CUT RECORD
  // The end record of a truncated packet takes the byte register once the
  // packet's last bytes have left the beat register. The next packet's first
  // beat is held back until then, so the slot always comes between them.
  assign cut_issue = cut_pending_q & ~beat_valid_q & space_ok;
  assign cut_done = ~cut_pending_q | cut_issue;

  // BYTE ISSUE
  assign emit = beat_valid_q & ~beat_start_q & space_ok & ~save_block;
  assign start = beat_valid_q & beat_start_q & ~save_block;
  assign beat_free = ~beat_valid_q | (emit & beat_final);
  assign take = (continue_beat | first_beat) & beat_free & cut_done;
  assign take_load = take & head_first & ~forward_match;
  assign direct_start = take_load & ~beat_valid_q & ~save_block;

  // CONFIGURATION HAND-OFF
  // Commands wait until every earlier byte has left the pipeline and its
  // final states are in the save register.
  assign drained = ~beat_valid_q & ~byte_valid_q & ~cut_pending_q & ~cut_valid_q & ~capture_q & ~pipeline_busy;
  assign command_valid = head_ready & drained & ~load_req_q & ~load_wait_q
                       & ((head_first & head_config & ~data_open_q & ~config_open_q) | (~head_first & config_open_q));

  // CONTEXT LOAD
  // A load is raised only after the save of every earlier packet, so the
  // arbiter, which grants saves first, never lets it overtake one.
  assign load_raise = next_data & ~forward_match & ~load_req_q & ~load_wait_q & ~load_ready_q
                    & config_idle & ~capture_q & ~stage_last;
  assign parity_good = ~(^{context_rdata[32], context_rdata[15:0]}) & ~(^{context_rdata[33], context_rdata[31:16]});

  // FRAMING STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_open_q <= 1'b0;
      config_open_q <= 1'b0;
      forward_q <= 1'b0;
    end else if (truncate) begin
      data_open_q <= 1'b0;
      config_open_q <= 1'b0;
    end else if (take) begin
      data_open_q <= ~head_last;
      forward_q <= head_last;
    end else if (command_take) begin
      config_open_q <= ~head_last;
      forward_q <= 1'b0;
    end
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      beat_first_q <= 1'b0;
      beat_start_q <= 1'b0;
    end else if (take) begin
      beat_valid_q <= |head_keep;
      beat_first_q <= head_first;
      beat_start_q <= take_load & ~direct_start;
    end else begin
      beat_valid_q <= beat_valid_q & ~(emit & beat_final);
      beat_first_q <= beat_first_q & ~emit;
      beat_start_q <= beat_start_q & ~start;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      beat_data_q <= head_data;
      beat_mask_q <= head_keep;
      beat_last_q <= head_last;
    end else if (emit) begin
      beat_mask_q <= beat_mask_q & ~byte_pick;
    end
    if (take & head_first)
      beat_context_q <= head_context;
  end

  // BYTE REGISTER
  // The offset saturates at 16383. It steps in groups of four bits, each
  // taken when the carry into it is set.
  always_comb begin
    logic [13:0] stepped;
    logic [3:0]  full;
    logic        carry;
    for (int g = 0; g < 4; g++) begin
      carry = 1'b1;
      for (int i = 4 * g; i < 4 * g + 4 && i < 14; i++) begin
        stepped[i] = offset_q[i] ^ carry;
        carry = carry & offset_q[i];
      end
      full[g] = carry;
    end
    offset_next = offset_q;
    if (~&full) begin
      carry = 1'b1;
      for (int i = 0; i < 14; i++) begin
        if (i % 4 == 0 && i > 0)
          carry = carry & full[i / 4 - 1];
        if (carry)
          offset_next[i] = stepped[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_valid_q <= 1'b0;
      cut_pending_q <= 1'b0;
      cut_valid_q <= 1'b0;
    end else begin
      byte_valid_q <= emit;
      cut_pending_q <= (cut_pending_q & ~cut_issue) | (truncate & data_open_q);
      cut_valid_q <= cut_issue;
    end
  end

  // A cut slot keeps the context and offset of the packet's last scanned
  // byte. Its last flag is cleared, because the encoder forms the cut
  // record's parity on that assumption.
  always_ff @(posedge clk) begin
    if (emit) begin
      byte_q <= picked;
      byte_last_q <= beat_final & beat_last_q;
      byte_context_q <= beat_context_q;
      if (beat_first_q)
        offset_q <= 14'd0;
      else
        offset_q <= offset_next;
    end else if (cut_issue) begin
      byte_last_q <= 1'b0;
    end
  end

  // LOAD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_select_q <= 1'b0;
      load_req_q <= 1'b0;
      load_wait_q <= 1'b0;
      load_ready_q <= 1'b0;
    end else begin
      load_select_q <= start | direct_start;
      if (load_raise)
        load_req_q <= 1'b1;
      else if (load_grant)
        load_req_q <= 1'b0;
      if (load_grant)
        load_wait_q <= 1'b1;
      else if (load_valid)
        load_wait_q <= 1'b0;
      if (load_valid)
        load_ready_q <= 1'b1;
      else if ((take & head_first) | load_stale | (command_take & head_first))
        load_ready_q <= 1'b0;
    end
  end

  // A load with bad parity in either half starts every machine from the root.
  always_ff @(posedge clk) begin
    if (load_raise)
      load_context_q <= head_context;
    if (load_valid)
      load_states_q <= context_rdata[31:0] & {32{parity_good}};
  end

  // ERROR EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_error_q <= 1'b0;
      protocol_error_q <= 1'b0;
    end else begin
      parity_error_q <= load_valid & ~parity_good;
      protocol_error_q <= truncate;
    end
  end

  // SAVE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      save_req_q <= 1'b0;
    end else begin
      capture_q <= stage_last | (capture_q & save_req_q);
      if (capture_now)
        save_req_q <= 1'b1;
      else if (save_grant)
        save_req_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_last)
      capture_context_q <= byte_context_q;
    if (capture_now) begin
      save_context_q <= capture_context_q;
      save_states_q <= states;
    end
  end

  // OUTPUTS
  assign head_take = take;
  assign byte_data = byte_q;
  assign byte_valid = byte_valid_q;
  assign byte_last = byte_last_q;
  assign byte_cut = cut_valid_q;
  assign byte_context = byte_context_q;
  assign byte_offset = offset_q;
  assign load_select = load_select_q;
  assign load_states = load_states_q;
  assign save_req = save_req_q;
  assign save_context = save_context_q;
  assign save_states = save_states_q;
  assign load_req = load_req_q;
  assign load_context = load_context_q;
  assign parity_error = parity_error_q;
  assign protocol_error = protocol_error_q;

endmodule
