// Shared flow context memory with its arbiter and initialization sweep.
module context_store #(
  parameter int LANES = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic [LANES-1:0]       save_req,
  input  logic [LANES-1:0][7:0]  save_context,
  input  logic [LANES-1:0][31:0] save_states,
  output logic [LANES-1:0]       save_grant,

  input  logic [LANES-1:0]       load_req,
  input  logic [LANES-1:0][7:0]  load_context,
  output logic [LANES-1:0]       load_grant,

  input  logic [LANES-1:0]       config_req,
  input  logic [LANES-1:0]       config_write,
  input  logic [LANES-1:0][7:0]  config_context,
  input  logic [LANES-1:0][33:0] config_wdata,
  output logic [LANES-1:0]       config_grant,

  output logic [LANES-1:0]       load_valid,
  output logic [LANES-1:0]       config_valid,
  output logic [33:0]            context_rdata,

  output logic                   sweep_active,
  output logic [7:0]             sweep_row
);

  // Lowest requester above the last grant, else the lowest requester.
  function automatic logic [LANES-1:0] round_robin(input logic [LANES-1:0] request,
                                                   input logic [LANES-1:0] above);
    logic [2*LANES-1:0] both;
    logic [2*LANES-1:0] first;
    both  = {request, request & above};
    first = both & (~both + 1'b1);
    return first[LANES-1:0] | first[2*LANES-1:LANES];
  endfunction

  // Lanes above a one-hot grant.
  function automatic logic [LANES-1:0] lanes_above(input logic [LANES-1:0] grant);
    return ~(grant | (grant - 1'b1));
  endfunction

  // INITIALIZATION SWEEP
  logic       sweep_active_q;
  logic [7:0] sweep_row_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active_q <= 1'b1;
      sweep_row_q    <= '0;
    end else if (sweep_active_q) begin
      sweep_active_q <= sweep_row_q != 8'hff;
      sweep_row_q    <= sweep_row_q + 8'd1;
    end
  end

  assign sweep_active = sweep_active_q;
  assign sweep_row    = sweep_row_q;

  // ARBITER
  logic [LANES-1:0] save_above_q;
  logic [LANES-1:0] config_above_q;
  logic [LANES-1:0] load_above_q;
  logic             save_turn;
  logic             config_turn;
  logic             load_turn;

  assign save_turn   = !sweep_active_q;
  assign config_turn = save_turn && save_req == '0;
  assign load_turn   = config_turn && config_req == '0;

  assign save_grant   = {LANES{save_turn}} & round_robin(save_req, save_above_q);
  assign config_grant = {LANES{config_turn}} & round_robin(config_req, config_above_q);
  assign load_grant   = {LANES{load_turn}} & round_robin(load_req, load_above_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      save_above_q   <= '0;
      config_above_q <= '0;
      load_above_q   <= '0;
    end else begin
      if (save_grant != '0) begin
        save_above_q <= lanes_above(save_grant);
      end
      if (config_grant != '0) begin
        config_above_q <= lanes_above(config_grant);
      end
      if (load_grant != '0) begin
        load_above_q <= lanes_above(load_grant);
      end
    end
  end

  // MACRO PORT
  // Grants are one-hot and never overlap the sweep, so the selects are an
  // AND-OR of the granted lane's fields. The sweep writes address sweep_row
  // with data 0.
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [33:0] ram_wdata;

  always_comb begin
    ram_we    = sweep_active_q;
    ram_addr  = {8{sweep_active_q}} & sweep_row_q;
    ram_wdata = '0;
    for (int l = 0; l < LANES; l++) begin
      ram_we    = ram_we | save_grant[l] | (config_grant[l] & config_write[l]);
      ram_addr  = ram_addr
                | ({8{save_grant[l]}} & save_context[l])
                | ({8{config_grant[l]}} & config_context[l])
                | ({8{load_grant[l]}} & load_context[l]);
      ram_wdata = ram_wdata
                | ({34{save_grant[l]}} & {^save_states[l][31:16], ^save_states[l][15:0], save_states[l]})
                | ({34{config_grant[l]}} & config_wdata[l]);
    end
  end

  // The kit model reads X while ce is low, so the macro stays enabled
  // whenever the store is out of reset.
  context_ram u_ram (
    .clk   (clk),
    .ce    (rst_n),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (context_rdata)
  );

  // READ STROBES
  logic [LANES-1:0] load_valid_q;
  logic [LANES-1:0] config_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q   <= '0;
      config_valid_q <= '0;
    end else begin
      load_valid_q   <= load_grant;
      config_valid_q <= config_grant & ~config_write;
    end
  end

  assign load_valid   = load_valid_q;
  assign config_valid = config_valid_q;

endmodule
