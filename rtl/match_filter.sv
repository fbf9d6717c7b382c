// Literal windows and the partial match vector AND of one lane.
module match_filter (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            byte_valid,
  input  logic            byte_last,
  input  logic            byte_cut,
  input  logic [7:0]      byte_context,
  input  logic [13:0]     byte_offset,
  input  logic [3:0][31:0] pmv,
  input  logic            window_write,
  input  logic [4:0]      window_literal,
  input  logic [27:0]     window_value,     // {first_end, last_end}
  output logic [27:0]     window_read,      // a cycle after window_literal
  output logic [31:0]     hit,              // stage 2, registered by the encoder
  output logic            hit_last,
  output logic [7:0]      hit_context,
  output logic [13:0]     hit_offset,
  output logic            hit_parity,       // parity of last, context and offset
  output logic            hit_valid,
  output logic            hit_cut,          // end record slot of a truncated packet
  output logic            busy
);

  logic [27:0] window [32];
  logic [31:0] in_window;
  logic        valid_1_q;
  logic        last_1_q;
  logic [7:0]  context_1_q;
  logic [13:0] offset_1_q;
  logic        valid_2_q;
  logic        cut_1_q;
  logic        cut_2_q;
  logic        last_2_q;
  logic [7:0]  context_2_q;
  logic [13:0] offset_2_q;
  logic [31:0] in_window_q;
  logic [27:0] window_read_q;

  // WINDOW REGISTERS
  // The windows are not reset, because the host writes a window before it
  // sets the literal's table bits and the sweep clears every partial match
  // vector.
  for (genvar i = 0; i < 32; i++) begin : g_window
    logic        gated_clk;
    logic [27:0] window_q;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (window_write && window_literal == 5'(i)),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk)
      window_q <= window_value;

    assign window[i] = window_q;
    assign in_window[i] = (window_q[27:14] <= offset_1_q) && (offset_1_q <= window_q[13:0]);
  end

  // The readback select is registered here, next to the windows, rather
  // than in the configuration unit.
  always_ff @(posedge clk)
    window_read_q <= window[window_literal];

  assign window_read = window_read_q;

  // STAGE VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1_q <= 1'b0;
      valid_2_q <= 1'b0;
      cut_1_q <= 1'b0;
      cut_2_q <= 1'b0;
    end else begin
      valid_1_q <= byte_valid;
      valid_2_q <= valid_1_q;
      cut_1_q <= byte_cut;
      cut_2_q <= cut_1_q;
    end
  end

  // WINDOW CHECK
  always_ff @(posedge clk) begin
    last_1_q <= byte_last;
    context_1_q <= byte_context;
    offset_1_q <= byte_offset;
    last_2_q <= last_1_q;
    context_2_q <= context_1_q;
    offset_2_q <= offset_1_q;
    in_window_q <= in_window;
  end

  // HIT VECTOR
  // The encoder registers its summaries of the hit vector together with the
  // byte's fields, and masks them with the valid bit.
  assign hit = pmv[0] & pmv[1] & pmv[2] & pmv[3] & in_window_q;
  assign hit_last = last_2_q;
  assign hit_context = context_2_q;
  assign hit_offset = offset_2_q;
  assign hit_parity = ^{last_2_q, context_2_q, offset_2_q};
  assign hit_valid = valid_2_q;
  assign hit_cut = cut_2_q;
  assign busy = valid_1_q | valid_2_q | cut_1_q | cut_2_q;

endmodule
