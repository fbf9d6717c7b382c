`timescale 1ns/1ps

module latency_tb;

  localparam int LANES = 3;
  localparam int STIM_MAX = 65536;
  localparam real CORE_NS = 0.8888;
  localparam real PKT_NS = 1.25;
  localparam real DRIVE_NS = 0.1;
  localparam int RESET_CYCLES = 8;       // pkt_clk
  localparam int WAIT_LIMIT = 20000;     // core_clk cycles for a drain or a beat

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
  logic core_rst_n;
  logic pkt_rst_n;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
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
  logic [LANES-1:0] out_ready = '1;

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
  always #(CORE_NS / 2) core_clk = ~core_clk;

  initial begin
    #0.313;
    forever #(PKT_NS / 2) pkt_clk = ~pkt_clk;
  end

  // EVENTS
  // Each core_clk edge samples the registers as they stood in the cycle before it. A byte line gives the cycle in
  // which the byte sat in the lane's byte register, a record line the cycle in which the record was on out_record.
  int cycle = 0;
  int received [LANES];

  always @(posedge core_clk) cycle <= cycle + 1;

  for (genvar l = 0; l < LANES; l++) begin : g_probe
    initial received[l] = 0;

    always @(posedge core_clk) begin
      if (dut.g_lane[l].u_lane.u_feeder.byte_valid_q)
        $display("byte %0d %0d %0d %0d %0d", l, cycle, dut.g_lane[l].u_lane.u_feeder.byte_context_q,
                 dut.g_lane[l].u_lane.u_feeder.offset_q, dut.g_lane[l].u_lane.u_feeder.byte_last_q);
      for (int k = 0; k < 2; k++)
        if (out_valid[2*l+k] && out_ready[l]) begin
          $display("record %0d %0d %0d %08h", l, cycle, k, out_record[32*(2*l+k) +: 32]);
          received[l]++;
        end
    end
  end

  // STIMULUS
  // The words are those of the testbench cases: op in [127:124], then lane, first, last and config in [123:119],
  // context in [79:72], keep in [71:64] and data in [63:0]. out_ready stays high throughout.
  logic [127:0] stim [STIM_MAX];

  task automatic idle_inputs();
    in_valid = 1'b0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_config = 1'b0;
  endtask

  task automatic offer(logic [127:0] word);
    int waited = 0;
    int lane = int'(word[123:122]);
    in_valid = 1'b1;
    in_lane = word[123:122];
    in_sop = word[121];
    in_eop = word[120];
    in_config = word[119];
    in_context = word[79:72];
    in_keep = word[71:64];
    in_data = word[63:0];
    do begin
      @(posedge pkt_clk);
      if (++waited > WAIT_LIMIT) stop("a beat waited too long for in_ready");
    end while (!(lane == 3 ? &in_ready : in_ready[lane]));
    #(DRIVE_NS);
    idle_inputs();
  endtask

  // A drain word counts the records that each lane must have sent before the stimulus goes on.
  task automatic drain(logic [127:0] word);
    int waited = 0;
    while (received[0] < int'(word[51:32]) || received[1] < int'(word[71:52]) || received[2] < int'(word[91:72])) begin
      @(posedge core_clk);
      if (++waited > WAIT_LIMIT) stop("a drain waited too long for its records");
    end
    repeat (word[31:0]) @(posedge pkt_clk);
    #(DRIVE_NS);
  endtask

  task automatic pulse(bit core, int cycles);
    if (core) core_rst_n = 1'b0;
    else pkt_rst_n = 1'b0;
    repeat (cycles) @(posedge pkt_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
  endtask

  task automatic stop(string reason);
    $display("stopped: %s", reason);
    $finish;
  endtask

  initial begin
    string path;
    logic [127:0] word;

    if (!$value$plusargs("stimulus=%s", path)) stop("no +stimulus=");
    for (int i = 0; i < STIM_MAX; i++) stim[i] = '0;
    $readmemh(path, stim);
    idle_inputs();
    in_data = '0;
    in_keep = '0;
    in_lane = '0;
    in_context = '0;
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge pkt_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;

    for (int index = 0; index < STIM_MAX; index++) begin
      word = stim[index];
      case (word[127:124])
        4'd0: break;
        4'd1: offer(word);
        4'd2: begin
          repeat (word[31:0]) @(posedge pkt_clk);
          #(DRIVE_NS);
        end
        4'd3: drain(word);
        4'd4: pulse(1'b1, int'(word[31:0]));
        4'd5: pulse(1'b0, int'(word[31:0]));
        default: ;                       // egress modes and markers; out_ready stays high
      endcase
    end
    repeat (200) @(posedge core_clk);
    $display("done %0d cycles", cycle);
    $finish;
  end

endmodule
