`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CYCLES = `SCAN_CYCLES;
  localparam real HALF_NS = 5.0;         // shift clocks at 10 ns

  logic clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [2:0] in_ready;
  logic [5:0] out_valid;
  logic [191:0] out_record;

  match_slice dut (
    .core_clk   (clock),
    .pkt_clk    (clock),
    .core_rst_n (1'b1),
    .pkt_rst_n  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (64'd0),
    .in_keep    (8'd0),
    .in_sop     (1'b0),
    .in_eop     (1'b0),
    .in_lane    (2'd0),
    .in_context (8'd0),
    .in_config  (1'b0),
    .out_valid  (out_valid),
    .out_record (out_record),
    .out_ready  (3'b111)
  );

  // PATTERNS
  // Line t of each file belongs to shift edge t+1: the scan_in bits before it, and the scan_out bits expected after
  // it with a mask of the chains that have a bit there.
  logic [15:0] stimulus [CYCLES];
  logic [15:0] expected [CYCLES];
  logic [15:0] checked [CYCLES];

  int out_errors [16];
  int probe_errors = 0;
  int compared = 0;

  // check_probes compares every scan flop's QN with the scan_in bit that should have reached it.
  `include "scan_probes.svh"

  task automatic report_probe(int index, int t, logic value);
    if (probe_errors < 20) $display("probe %0d edge %0d got %b", index, t + 1, value);
    probe_errors++;
  endtask

  initial begin
    $readmemb("scan_in.mem", stimulus);
    $readmemb("scan_out.mem", expected);
    $readmemb("scan_mask.mem", checked);
    for (int c = 0; c < 16; c++) out_errors[c] = 0;

    for (int t = 0; t < CYCLES; t++) begin
      scan_in = stimulus[t];
      #(HALF_NS) clock = 1'b1;
      #(HALF_NS) clock = 1'b0;

      for (int c = 0; c < 16; c++)
        if (checked[t][c]) begin
          compared++;
          if (scan_out[c] !== expected[t][c]) begin
            if (out_errors[c] < 3)
              $display("scan_out %0d edge %0d got %b expected %b", c, t + 1, scan_out[c], expected[t][c]);
            out_errors[c]++;
          end
        end
      check_probes(t);
    end

    for (int c = 0; c < 16; c++) $display("chain %0d scan_out mismatches %0d", c, out_errors[c]);
    $display("compared %0d scan_out bits and every flop after each of %0d edges, %0d flop values wrong", compared,
             CYCLES, probe_errors);
    $display("done");
    $finish;
  end

endmodule
