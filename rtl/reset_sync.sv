// Two-flop synchronizer that brings a reset pin into one clock domain.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // Both edges of the pin are synchronized, so the copy asserts and releases
  // on a clock edge and no flop downstream needs an asynchronous reset.
  logic meta_q;
  logic sync_q;

  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  assign rst_n_out = sync_q;

endmodule
