`timescale 1ns/1ps

module four_state_tb;

  localparam int LANES = 3;
  localparam real CORE_NS = 0.8888;
  localparam real PKT_NS = 1.25;
  localparam real DRIVE_NS = 0.1;
  localparam int RESET_CYCLES = 16;      // pkt_clk cycles with both reset pins low
  localparam int ACT_EDGES = 3;          // two synchronizer stages, then the register itself
  localparam int IDLE_CYCLES = 400;      // core_clk cycles, the initialization sweep takes 256
  localparam int DRAIN_CYCLES = 200;
  localparam int RECORDS = 112;          // 8 readback records and one match record for every byte

  logic core_clk = 1'b0;
  logic pkt_clk = 1'b0;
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
  always #(CORE_NS / 2) core_clk = ~core_clk;

  initial begin
    #0.313;
    forever #(PKT_NS / 2) pkt_clk = ~pkt_clk;
  end

  // SAMPLING
  // Chains 0 to 12 shift on core_clk and 13 to 15 on pkt_clk, so each scan_out bit is sampled with its clock.
  int core_edges = 0;
  int pkt_edges = 0;
  int core_samples = 0;
  int pkt_samples = 0;
  int unknowns = 0;
  int unknown_in_ready = 0;
  int unknown_out_valid = 0;
  int unknown_scan_out = 0;
  int records = 0;
  int beats = 0;

  task automatic report_unknown(string text, string clock, int edge_count, inout int count);
    count++;
    unknowns++;
    if (unknowns <= 10) $display("X  %s at %s edge %0d (%0.3f ns)", text, clock, edge_count, $realtime);
  endtask

  always @(posedge core_clk) begin
    core_edges++;
    if (core_edges > ACT_EDGES) begin
      core_samples++;
      if ($isunknown(out_valid))
        report_unknown($sformatf("out_valid %b", out_valid), "core_clk", core_edges, unknown_out_valid);
      if ($isunknown(scan_out[12:0]))
        report_unknown($sformatf("scan_out[12:0] %b", scan_out[12:0]), "core_clk", core_edges, unknown_scan_out);
      for (int l = 0; l < LANES; l++)
        if (out_valid[2*l] === 1'b1 && out_ready[l] === 1'b1) records += 1 + (out_valid[2*l+1] === 1'b1);
    end
  end

  always @(posedge pkt_clk) begin
    pkt_edges++;
    if (pkt_edges > ACT_EDGES) begin
      pkt_samples++;
      if ($isunknown(in_ready))
        report_unknown($sformatf("in_ready %b", in_ready), "pkt_clk", pkt_edges, unknown_in_ready);
      if ($isunknown(scan_out[15:13]))
        report_unknown($sformatf("scan_out[15:13] %b", scan_out[15:13]), "pkt_clk", pkt_edges, unknown_scan_out);
    end
  end

  // VERDICT
  task automatic finish_run();
    $display("sampled out_valid and scan_out[12:0] at %0d core_clk edges", core_samples);
    $display("sampled in_ready and scan_out[15:13] at %0d pkt_clk edges", pkt_samples);
    $display("first sample at edge %0d of each clock after both reset pins fell", ACT_EDGES + 1);
    $display("traffic: %0d beats in, %0d records out", beats, records);
    $display("samples with X or Z: in_ready %0d, out_valid %0d, scan_out %0d", unknown_in_ready, unknown_out_valid,
             unknown_scan_out);
    if (unknowns != 0)
      $display("FAIL  %0d samples with X or Z on a control output", unknowns);
    else if (records != RECORDS)
      $display("FAIL  %0d records left the block, %0d expected, so the traffic did not run as planned", records,
               RECORDS);
    else
      $display("PASS  no X or Z on in_ready, out_valid or scan_out");
    $finish;
  endtask

  // INGRESS
  task automatic idle_inputs();
    in_valid = 1'b0;
    in_data = '0;
    in_keep = '0;
    in_sop = 1'b0;
    in_eop = 1'b0;
    in_lane = '0;
    in_context = '0;
    in_config = 1'b0;
  endtask

  // A beat gives up after 1000 cycles, so that an in_ready stuck low ends the run.
  task automatic send(int lane, bit first, bit last, bit is_config, logic [7:0] flow, logic [7:0] keep,
                      logic [63:0] data);
    int waited = 0;
    in_valid = 1'b1;
    in_lane = lane[1:0];
    in_sop = first;
    in_eop = last;
    in_config = is_config;
    in_context = flow;
    in_keep = keep;
    in_data = data;
    forever begin
      @(posedge pkt_clk);
      if (lane == 3 ? &in_ready : in_ready[lane]) break;
      waited++;
      if (waited > 1000) begin
        $display("in_ready %b was not high for a beat of lane %0d in 1000 pkt_clk cycles", in_ready, lane);
        finish_run();
      end
    end
    beats++;
    #(DRIVE_NS);
    idle_inputs();
  endtask

  function automatic logic [63:0] command(int opcode, int machine, int address, logic [33:0] payload);
    return {4'(opcode), 2'b00, 2'(machine), 8'd0, 8'(address), 6'd0, payload};
  endfunction

  // Every machine's root row points back to the root and carries literal 0, and literal 0 has the open window, so
  // every scanned byte hits literal 0 once.
  task automatic configure();
    send(3, 1, 0, 1, 8'd3, 8'hff, command(3, 0, 0, {6'd0, 14'd0, 14'd16383}));
    for (int m = 0; m < 4; m++) begin
      send(3, 0, 0, 1, 8'd3, 8'hff, command(1, m, 0, '0));
      send(3, 0, 0, 1, 8'd3, 8'hff, 64'h0000_0000_0000_0001);
    end
    send(3, 0, 0, 1, 8'd3, 8'hff, command(2, 1, 0, '0));
    send(3, 0, 1, 1, 8'd3, 8'hff, command(7, 0, 0, '0));
  endtask

  task automatic packet(int lane, logic [7:0] flow, int length);
    for (int offset = 0; offset < length; offset += 8) begin
      int left = length - offset;
      send(lane, offset == 0, left <= 8, 0, flow, left >= 8 ? 8'hff : 8'((1 << left) - 1),
           {$urandom, $urandom});
    end
  endtask

  initial begin
    core_rst_n = 1'b0;
    pkt_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    out_ready = '1;
    idle_inputs();

    repeat (RESET_CYCLES) @(posedge pkt_clk);
    #(DRIVE_NS);
    core_rst_n = 1'b1;
    pkt_rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(posedge core_clk);

    configure();
    for (int l = 0; l < LANES; l++) packet(l, 8'(16 + l), 21 + 8 * l);
    packet(0, 8'd16, 5);
    packet(2, 8'd40, 12);
    #(DRIVE_NS);
    repeat (DRAIN_CYCLES) @(posedge core_clk);

    finish_run();
  end

endmodule
