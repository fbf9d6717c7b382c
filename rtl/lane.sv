// One scanning lane: feeder, four state machines, filter, encoder, queue and configuration.
module lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        head_valid,
  input  logic [82:0] head_entry,
  output logic        head_take,

  output logic        save_req,
  output logic [7:0]  save_context,
  output logic [31:0] save_states,
  input  logic        save_grant,
  output logic        load_req,
  output logic [7:0]  load_context,
  input  logic        load_grant,
  output logic        config_req,
  output logic        config_write,
  output logic [7:0]  config_context,
  output logic [33:0] config_wdata,
  input  logic        config_grant,
  input  logic        load_valid,
  input  logic        config_valid,
  input  logic [33:0] context_rdata,

  input  logic        sweep_active,
  input  logic [7:0]  sweep_row,
  input  logic        packet_reset,
  input  logic [15:0] ingress_drops,

  output logic [1:0]  out_valid,
  output logic [63:0] out_record,
  input  logic        out_ready
);

  logic                data_take;
  logic                command_valid;
  logic                command_take;
  logic                config_idle;
  logic                space_ok;
  logic                pipeline_busy;
  logic                filter_busy;
  logic                encoder_busy;
  logic [7:0]          byte_data;
  logic                byte_valid;
  logic                byte_last;
  logic                byte_cut;
  logic [7:0]          byte_context;
  logic [13:0]         byte_offset;
  logic                load_select;
  logic [31:0]         load_states;
  logic                parity_error;
  logic                protocol_error;
  logic [31:0]         states;
  logic [3:0][31:0]    pmv;
  logic [3:0][63:0]    rows;
  logic [3:0]          table_select;
  logic                table_write;
  logic [7:0]          table_address;
  logic [63:0]         table_data;
  logic                window_write;
  logic [4:0]          window_literal;
  logic [27:0]         window_value;
  logic [27:0]         window_read;
  logic [31:0]         hit;
  logic                hit_valid;
  logic                hit_cut;
  logic                hit_last;
  logic [7:0]          hit_context;
  logic [13:0]         hit_offset;
  logic                hit_parity;
  logic [1:0]          readback_valid;
  logic [63:0]         readback_record;
  logic [1:0]          record_valid;
  logic [63:0]         record;
  logic [4:0]          lost_hits;
  logic                lost_busy;

  // FEEDER
  byte_feeder u_feeder (
    .clk            (clk),
    .rst_n          (rst_n),
    .head_valid     (head_valid),
    .head_entry     (head_entry),
    .head_take      (data_take),
    .command_valid  (command_valid),
    .command_take   (command_take),
    .config_idle    (config_idle),
    .space_ok       (space_ok),
    .pipeline_busy  (pipeline_busy),
    .states         (states),
    .byte_data      (byte_data),
    .byte_valid     (byte_valid),
    .byte_last      (byte_last),
    .byte_cut       (byte_cut),
    .byte_context   (byte_context),
    .byte_offset    (byte_offset),
    .load_select    (load_select),
    .load_states    (load_states),
    .save_req       (save_req),
    .save_context   (save_context),
    .save_states    (save_states),
    .save_grant     (save_grant),
    .load_req       (load_req),
    .load_context   (load_context),
    .load_grant     (load_grant),
    .load_valid     (load_valid),
    .context_rdata  (context_rdata),
    .sweep_active   (sweep_active),
    .packet_reset   (packet_reset),
    .parity_error   (parity_error),
    .protocol_error (protocol_error)
  );

  assign head_take = data_take | command_take;
  assign pipeline_busy = filter_busy | encoder_busy;

  // STATE MACHINES
  for (genvar m = 0; m < 4; m++) begin : g_machine
    state_machine u_machine (
      .clk           (clk),
      .rst_n         (rst_n),
      .symbol        (byte_data[2*m +: 2]),
      .step          (byte_valid),
      .load_select   (load_select),
      .load_state    (load_states[8*m +: 8]),
      .table_select  (table_select[m]),
      .table_write   (table_write),
      .table_address (table_address),
      .table_data    (table_data),
      .sweep_active  (sweep_active),
      .sweep_row     (sweep_row),
      .state         (states[8*m +: 8]),
      .pmv           (pmv[m]),
      .row           (rows[m])
    );
  end

  // FILTER
  match_filter u_filter (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .byte_valid     (byte_valid),
    .byte_last      (byte_last),
    .byte_cut       (byte_cut),
    .byte_context   (byte_context),
    .byte_offset    (byte_offset),
    .pmv            (pmv),
    .window_write   (window_write),
    .window_literal (window_literal),
    .window_value   (window_value),
    .window_read    (window_read),
    .hit            (hit),
    .hit_last       (hit_last),
    .hit_context    (hit_context),
    .hit_offset     (hit_offset),
    .hit_parity     (hit_parity),
    .hit_valid      (hit_valid),
    .hit_cut        (hit_cut),
    .busy           (filter_busy)
  );

  // ENCODER
  hit_encoder u_encoder (
    .clk             (clk),
    .rst_n           (rst_n),
    .hit             (hit),
    .hit_valid       (hit_valid),
    .hit_last        (hit_last),
    .hit_context     (hit_context),
    .hit_offset      (hit_offset),
    .hit_parity      (hit_parity),
    .hit_cut         (hit_cut),
    .readback_valid  (readback_valid),
    .readback_record (readback_record),
    .record_valid    (record_valid),
    .record          (record),
    .lost            (lost_hits),
    .lost_busy       (lost_busy),
    .busy            (encoder_busy)
  );

  // QUEUE
  record_queue u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .in_valid   (record_valid),
    .in_record  (record),
    .out_ready  (out_ready),
    .out_valid  (out_valid),
    .out_record (out_record),
    .space_ok   (space_ok)
  );

  // CONFIGURATION
  lane_config #(
    .LANE_INDEX (LANE_INDEX)
  ) u_config (
    .clk             (clk),
    .rst_n           (rst_n),
    .command_valid   (command_valid),
    .command         (head_entry[63:0]),
    .command_first   (head_entry[73]),
    .command_last    (head_entry[72]),
    .command_context (head_entry[81:74]),
    .command_take    (command_take),
    .idle            (config_idle),
    .space_ok        (space_ok),
    .table_select    (table_select),
    .table_write     (table_write),
    .table_address   (table_address),
    .table_data      (table_data),
    .table_rows      (rows),
    .sweep_active    (sweep_active),
    .window_write    (window_write),
    .window_literal  (window_literal),
    .window_value    (window_value),
    .window_read     (window_read),
    .config_req      (config_req),
    .config_write    (config_write),
    .config_context  (config_context),
    .config_wdata    (config_wdata),
    .config_grant    (config_grant),
    .config_valid    (config_valid),
    .context_rdata   (context_rdata),
    .parity_error    (parity_error),
    .protocol_error  (protocol_error),
    .lost_hits       (lost_hits),
    .lost_busy       (lost_busy),
    .ingress_drops   (ingress_drops),
    .readback_valid  (readback_valid),
    .readback_record (readback_record)
  );

endmodule
