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
  // byte register, the three filter stages and the encoder registers.
  localparam int IN_FLIGHT = 12;

  logic [1:0]  incoming;
  logic [3:0]  write_second;
  logic [3:0]  read_second;
  logic [1:0]  bank_write;
  logic [3:0]  bank_index [2];
  logic [31:0] bank_data [2];
  logic [3:0]  bank_read_index [2];
  logic [31:0] bank_read [2];
  logic [31:0] entry [2][16];
  logic [31:0] stored_first;
  logic [31:0] stored_second;
  logic [31:0] head_first;
  logic [31:0] head_second;
  logic        available_one;
  logic        available_two;
  logic [1:0]  taken_filled;
  logic        held_fill_first;
  logic        held_fill_second;
  logic [1:0]  held_filled;
  logic [1:0]  taken_valid;
  logic [1:0]  held_valid;
  logic [31:0] held_second;
  logic [5:0]  count_q;
  logic [4:0]  read_q;
  logic [4:0]  write_q;
  logic [1:0]  valid_q;
  logic [31:0] slot_q [2];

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

    assign bank_read_index[b] = (read_q[0] == 1'(b)) ? read_q[4:1] : read_second;
    assign bank_read[b] = entry[b][bank_read_index[b]];
  end

  // READ SIDE
  assign read_second = read_q[4:1] + {3'd0, read_q[0]};
  assign stored_first = read_q[0] ? bank_read[1] : bank_read[0];
  assign stored_second = read_q[0] ? bank_read[0] : bank_read[1];

  // The two oldest records, counting the incoming ones behind the stored ones.
  always_comb begin
    if (count_q == 6'd0)
      head_first = in_record[31:0];
    else
      head_first = stored_first;
    if (count_q > 6'd1)
      head_second = stored_second;
    else if (count_q == 6'd1)
      head_second = in_record[31:0];
    else
      head_second = in_record[63:32];
  end

  assign available_one = (count_q != 6'd0) | in_valid[0];
  assign available_two = (count_q > 6'd1) | ((count_q == 6'd1) & in_valid[0]) | in_valid[1];

  // EGRESS SLOTS
  // out_ready arrives late in the cycle, so the next state is prepared both
  // for slots that are taken (or empty) and for slots that are held, and
  // out_ready only picks one. Empty slots behave as taken ones.
  assign taken_filled = {1'b0, available_one} + {1'b0, available_two};
  assign held_fill_first = ~valid_q[0] & available_one;
  assign held_fill_second = (valid_q[0] & ~valid_q[1] & available_one) | (~valid_q[0] & available_two);
  assign held_filled = {1'b0, held_fill_first} + {1'b0, held_fill_second};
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 6'd0;
      read_q <= 5'd0;
      write_q <= 5'd0;
      valid_q <= 2'b00;
    end else begin
      write_q <= write_q + 5'(incoming);
      if (out_ready) begin
        count_q <= count_q + 6'(incoming) - 6'(taken_filled);
        read_q <= read_q + 5'(taken_filled);
        valid_q <= taken_valid;
      end else begin
        count_q <= count_q + 6'(incoming) - 6'(held_filled);
        read_q <= read_q + 5'(held_filled);
        valid_q <= held_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready | ~valid_q[0])
      slot_q[0] <= head_first;
    if (out_ready)
      slot_q[1] <= head_second;
    else
      slot_q[1] <= held_second;
  end

  assign out_valid = valid_q;
  assign out_record = {slot_q[1], slot_q[0]};
  assign space_ok = count_q <= 6'(32 - IN_FLIGHT);

endmodule
