// Record queue of one lane with its egress registers.
module record_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [1:0]  in_valid,       // bit 1 only with bit 0
  input  logic [63:0] in_record,      // older record in [31:0]
  input  logic        out_ready,
  output logic [1:0]  out_valid,
  output logic [63:0] out_record,
  output logic        space_ok
);

  // Up to two records each may still arrive for the byte being issued, the
  // byte register, the two filter stages and the two encoder stages.
  localparam int IN_FLIGHT = 12;

  logic [1:0]      incoming;
  logic [3:0]      write_second;
  logic [1:0]      bank_write;
  logic [3:0]      bank_index [2];
  logic [31:0]     bank_data [2];
  logic [31:0]     bank_read [2];
  logic [31:0]     entry [2][16];
  logic [31:0]     stored_first;
  logic [31:0]     stored_second;
  logic            empty;
  logic            single;
  logic            available_one;
  logic            available_two;
  logic [2:0]      taken_filled;      // bit n: n records leave the queue
  logic [2:0]      held_filled;
  logic            held_fill_first;
  logic            held_fill_second;
  logic [1:0]      taken_valid;
  logic [1:0]      held_valid;
  logic [31:0]     level_in;
  logic [1:0][3:0] row_step;
  logic [2:0][1:0][3:0] row_after;    // bank rows after zero, one or two reads

  // out_ready is applied last, through AND-OR selects behind these signals.
  // keep stops synthesis from moving it in front of their logic.
  (* keep *) logic [31:0]     head_first;
  (* keep *) logic [31:0]     head_second;
  (* keep *) logic [31:0]     held_second;
  (* keep *) logic [31:0]     level_taken;
  (* keep *) logic [31:0]     level_held;
  (* keep *) logic [1:0][3:0] row_taken;
  (* keep *) logic [1:0][3:0] row_held;
  (* keep *) logic            low_taken;
  (* keep *) logic            low_held;

  logic [31:0]     level_q;           // bit k: more than k records stored
  logic            read_low_q;        // bank of the oldest stored record
  logic [1:0][3:0] row_q;             // read row of each bank
  logic [4:0]      write_q;
  logic [1:0]      valid_q;
  logic [31:0]     slot_q [2];

  // WRITE SIDE
  // Every record is written at the write pointer, also one that goes straight
  // to the egress registers, so the entry enables do not depend on out_ready.
  assign incoming = {1'b0, in_valid[0]} + {1'b0, in_valid[1]};
  assign write_second = write_q[4:1] + {3'd0, write_q[0]};

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_write[b] = (write_q[0] == 1'(b)) ? in_valid[0] : in_valid[1];
    assign bank_index[b] = (write_q[0] == 1'(b)) ? write_q[4:1] : write_second;
    assign bank_data[b] = (write_q[0] == 1'(b)) ? in_record[31:0] : in_record[63:32];

    for (genvar i = 0; i < 16; i++) begin : g_entry
      logic        gated_clk;
      logic [31:0] entry_q;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (bank_write[b] && bank_index[b] == 4'(i)),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk)
        entry_q <= bank_data[b];

      assign entry[b][i] = entry_q;
    end

    assign bank_read[b] = entry[b][row_q[b]];
  end

  // READ SIDE
  assign stored_first = read_low_q ? bank_read[1] : bank_read[0];
  assign stored_second = read_low_q ? bank_read[0] : bank_read[1];
  assign empty = ~level_q[0];
  assign single = level_q[0] & ~level_q[1];

  // The two oldest records, counting the incoming ones behind the stored ones.
  always_comb begin
    if (empty)
      head_first = in_record[31:0];
    else
      head_first = stored_first;
    if (level_q[1])
      head_second = stored_second;
    else if (single)
      head_second = in_record[31:0];
    else
      head_second = in_record[63:32];
  end

  assign available_one = ~empty | in_valid[0];
  assign available_two = level_q[1] | (single & in_valid[0]) | in_valid[1];

  // EGRESS SLOTS
  // out_ready arrives late in the cycle, so the next state is prepared both
  // for slots that are taken (or empty) and for slots that are held, and
  // out_ready only picks one. Empty slots behave as taken ones.
  assign taken_filled = {available_two, available_one & ~available_two, ~available_one};
  assign held_fill_first = ~valid_q[0] & available_one;
  assign held_fill_second = (valid_q[0] & ~valid_q[1] & available_one) | (~valid_q[0] & available_two);
  assign held_filled = {held_fill_first & held_fill_second, held_fill_first ^ held_fill_second,
                        ~held_fill_first & ~held_fill_second};
  assign taken_valid = {available_two, available_one};
  assign held_valid = {valid_q[1] | held_fill_second, valid_q[0] | available_one};

  always_comb begin
    if (valid_q[1])
      held_second = slot_q[1];
    else if (valid_q[0])
      held_second = head_first;
    else
      held_second = head_second;
  end

  // QUEUE STATE
  // The fill level is kept as a thermometer code and the read pointer as one
  // row per bank, so the records that leave only select between shifted or
  // stepped copies prepared from registers.
  always_comb begin
    case (incoming)
      2'd1:    level_in = {level_q[30:0], 1'b1};
      2'd2:    level_in = {level_q[29:0], 2'b11};
      default: level_in = level_q;
    endcase
  end

  function automatic logic [31:0] level_out(input logic [31:0] level, input logic [2:0] filled);
    return ({32{filled[0]}} & level) | ({32{filled[1]}} & {1'b0, level[31:1]})
         | ({32{filled[2]}} & {2'b00, level[31:2]});
  endfunction

  always_comb begin
    for (int b = 0; b < 2; b++)
      row_step[b] = row_q[b] + 4'd1;
    row_after[0] = row_q;
    row_after[1] = row_q;
    row_after[1][read_low_q] = row_step[read_low_q];
    row_after[2] = row_step;
  end

  function automatic logic [1:0][3:0] row_out(input logic [2:0] filled);
    return ({8{filled[0]}} & row_after[0]) | ({8{filled[1]}} & row_after[1]) | ({8{filled[2]}} & row_after[2]);
  endfunction

  assign level_taken = level_out(level_in, taken_filled);
  assign level_held = level_out(level_in, held_filled);
  assign row_taken = row_out(taken_filled);
  assign row_held = row_out(held_filled);
  assign low_taken = read_low_q ^ taken_filled[1];
  assign low_held = read_low_q ^ held_filled[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      level_q <= '0;
      read_low_q <= 1'b0;
      row_q <= '0;
      write_q <= 5'd0;
      valid_q <= 2'b00;
    end else begin
      write_q <= write_q + 5'(incoming);
      level_q <= (level_taken & {32{out_ready}}) | (level_held & {32{~out_ready}});
      read_low_q <= (low_taken & out_ready) | (low_held & ~out_ready);
      row_q <= (row_taken & {8{out_ready}}) | (row_held & {8{~out_ready}});
      valid_q <= (taken_valid & {2{out_ready}}) | (held_valid & {2{~out_ready}});
    end
  end

  always_ff @(posedge clk) begin
    slot_q[0] <= (head_first & {32{out_ready | ~valid_q[0]}}) | (slot_q[0] & {32{~out_ready & valid_q[0]}});
    slot_q[1] <= (head_second & {32{out_ready}}) | (held_second & {32{~out_ready}});
  end

  assign out_valid = valid_q;
  assign out_record = {slot_q[1], slot_q[0]};
  assign space_ok = ~level_q[32 - IN_FLIGHT];

endmodule
