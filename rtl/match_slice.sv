// Bit-split Aho-Corasick literal match slice, top level.
module match_slice #(
  parameter int LANES = 3
) (
  input  logic                   core_clk,
  input  logic                   pkt_clk,
  input  logic                   core_rst_n,
  input  logic                   pkt_rst_n,

  input  logic                   scan_en,
  // scan_in is read only once the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]            scan_out,

  input  logic                   in_valid,
  output logic [LANES-1:0]       in_ready,
  input  logic [63:0]            in_data,
  input  logic [7:0]             in_keep,
  input  logic                   in_sop,
  input  logic                   in_eop,
  input  logic [1:0]             in_lane,
  input  logic [7:0]             in_context,
  input  logic                   in_config,

  output logic [2*LANES-1:0]     out_valid,
  output logic [64*LANES-1:0]    out_record,
  input  logic [LANES-1:0]       out_ready
);

  assign scan_out = '0;

  // RESETS
  logic core_reset_core_n;  // core_rst_n in core_clk
  logic core_reset_pkt_n;   // core_rst_n in pkt_clk
  logic pkt_reset_pkt_n;    // pkt_rst_n in pkt_clk
  logic pkt_reset_core_n;   // pkt_rst_n in core_clk
  logic either_reset_core_n;
  logic either_reset_pkt_n;

  reset_sync u_core_reset_core (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_core_n)
  );

  reset_sync u_core_reset_pkt (
    .clk       (pkt_clk),
    .rst_n_in  (core_rst_n),
    .rst_n_out (core_reset_pkt_n)
  );

  reset_sync u_pkt_reset_pkt (
    .clk       (pkt_clk),
    .rst_n_in  (pkt_rst_n),
    .rst_n_out (pkt_reset_pkt_n)
  );

  reset_sync u_pkt_reset_core (
    .clk       (core_clk),
    .rst_n_in  (pkt_rst_n),
    .rst_n_out (pkt_reset_core_n)
  );

  // Either reset flushes the lane buffers.
  assign either_reset_core_n = core_reset_core_n & pkt_reset_core_n;
  assign either_reset_pkt_n  = core_reset_pkt_n & pkt_reset_pkt_n;

  // INGRESS
  logic [LANES-1:0] fifo_full;
  logic [LANES-1:0] fifo_write;
  logic [82:0]      fifo_entry;
  logic [3:0]       drop_gray;

  ingress_demux #(.LANES(LANES)) u_demux (
    .clk         (pkt_clk),
    .rst_n       (either_reset_pkt_n),
    .count_rst_n (core_reset_pkt_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_sop      (in_sop),
    .in_eop      (in_eop),
    .in_lane     (in_lane),
    .in_context  (in_context),
    .in_config   (in_config),
    .fifo_full   (fifo_full),
    .write_valid (fifo_write),
    .write_entry (fifo_entry),
    .drop_gray   (drop_gray)
  );

  // INGRESS DROP COUNTER
  logic [3:0]  drop_sync_gray;
  logic [3:0]  drop_level;
  logic [3:0]  drop_prev_q;
  logic [3:0]  drop_step_q;
  logic [15:0] drop_total_q;
  logic [4:0]  drop_low;
  logic [15:4] drop_stepped;
  logic [2:0]  drop_full;           // groups 7:4, 11:8 and 15:12 all ones

  sync_cell #(.WIDTH(4)) u_drop_sync (
    .clk (core_clk),
    .d   (drop_gray),
    .q   (drop_sync_gray)
  );

  assign drop_level[3] = drop_sync_gray[3];
  assign drop_level[2] = drop_sync_gray[2] ^ drop_level[3];
  assign drop_level[1] = drop_sync_gray[1] ^ drop_level[2];
  assign drop_level[0] = drop_sync_gray[0] ^ drop_level[1];

  // The step since the last cycle is registered before it is added. The
  // Gray count and these registers are cleared by the core reset alone, each
  // in its own domain, so a packet reset neither clears a step that is still
  // crossing nor zeroes the count that it came from: every drop is added.
  // While the core reset holds them the total is held at zero too, and no
  // beat moves until the core reset has released in pkt_clk.
  always_ff @(posedge core_clk) begin
    if (!core_reset_core_n) begin
      drop_prev_q <= '0;
      drop_step_q <= '0;
    end else begin
      drop_prev_q <= drop_level;
      drop_step_q <= drop_level - drop_prev_q;
    end
  end

  // The step is added to the low four bits, and their carry steps the groups
  // of four above.
  assign drop_low = {1'b0, drop_total_q[3:0]} + {1'b0, drop_step_q};

  always_comb begin
    logic carry;
    for (int g = 0; g < 3; g++) begin
      carry = 1'b1;
      for (int i = 4 + 4 * g; i < 8 + 4 * g; i++) begin
        drop_stepped[i] = drop_total_q[i] ^ carry;
        carry = carry & drop_total_q[i];
      end
      drop_full[g] = carry;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_reset_core_n) begin
      drop_total_q <= '0;
    end else if (drop_low[4] & (&drop_full)) begin
      drop_total_q <= 16'hffff;
    end else begin
      drop_total_q[3:0] <= drop_low[3:0];
      if (drop_low[4])
        drop_total_q[7:4] <= drop_stepped[7:4];
      if (drop_low[4] & drop_full[0])
        drop_total_q[11:8] <= drop_stepped[11:8];
      if (drop_low[4] & drop_full[0] & drop_full[1])
        drop_total_q[15:12] <= drop_stepped[15:12];
    end
  end

  // CONTEXT STORE
  logic [LANES-1:0]       save_req;
  logic [LANES-1:0][7:0]  save_context;
  logic [LANES-1:0][31:0] save_states;
  logic [LANES-1:0]       save_grant;
  logic [LANES-1:0]       load_req;
  logic [LANES-1:0][7:0]  load_context;
  logic [LANES-1:0]       load_grant;
  logic [LANES-1:0]       config_req;
  logic [LANES-1:0]       config_write;
  logic [LANES-1:0][7:0]  config_context;
  logic [LANES-1:0][33:0] config_wdata;
  logic [LANES-1:0]       config_grant;
  logic [LANES-1:0]       load_valid;
  logic [LANES-1:0]       config_valid;
  logic [33:0]            context_rdata;
  logic                   sweep_active;
  logic [7:0]             sweep_row;

  context_store #(.LANES(LANES)) u_context (
    .clk            (core_clk),
    .rst_n          (core_reset_core_n),
    .save_req       (save_req),
    .save_context   (save_context),
    .save_states    (save_states),
    .save_grant     (save_grant),
    .load_req       (load_req),
    .load_context   (load_context),
    .load_grant     (load_grant),
    .config_req     (config_req),
    .config_write   (config_write),
    .config_context (config_context),
    .config_wdata   (config_wdata),
    .config_grant   (config_grant),
    .load_valid     (load_valid),
    .config_valid   (config_valid),
    .context_rdata  (context_rdata),
    .sweep_active   (sweep_active),
    .sweep_row      (sweep_row)
  );

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        head_valid;
    logic [82:0] head_entry;
    logic        head_take;

    lane_fifo u_fifo (
      .pkt_clk     (pkt_clk),
      .pkt_rst_n   (either_reset_pkt_n),
      .core_clk    (core_clk),
      .core_rst_n  (either_reset_core_n),
      .scan_en     (scan_en),
      .write_valid (fifo_write[l]),
      .write_entry (fifo_entry),
      .full        (fifo_full[l]),
      .head_valid  (head_valid),
      .head_entry  (head_entry),
      .head_take   (head_take)
    );

    lane #(.LANE_INDEX(l)) u_lane (
      .clk            (core_clk),
      .rst_n          (core_reset_core_n),
      .scan_en        (scan_en),
      .head_valid     (head_valid),
      .head_entry     (head_entry),
      .head_take      (head_take),
      .save_req       (save_req[l]),
      .save_context   (save_context[l]),
      .save_states    (save_states[l]),
      .save_grant     (save_grant[l]),
      .load_req       (load_req[l]),
      .load_context   (load_context[l]),
      .load_grant     (load_grant[l]),
      .config_req     (config_req[l]),
      .config_write   (config_write[l]),
      .config_context (config_context[l]),
      .config_wdata   (config_wdata[l]),
      .config_grant   (config_grant[l]),
      .load_valid     (load_valid[l]),
      .config_valid   (config_valid[l]),
      .context_rdata  (context_rdata),
      .sweep_active   (sweep_active),
      .sweep_row      (sweep_row),
      .packet_reset   (~pkt_reset_core_n),
      .ingress_drops  (drop_total_q),
      .out_valid      (out_valid[2*l +: 2]),
      .out_record     (out_record[64*l +: 64]),
      .out_ready      (out_ready[l])
    );
  end

endmodule
