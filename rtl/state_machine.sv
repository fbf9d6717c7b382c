// One bit-split state machine and its table.
module state_machine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  symbol,
  input  logic        step,           // a byte is in the byte register
  input  logic        load_select,
  input  logic [7:0]  load_state,
  input  logic        table_select,
  input  logic        table_write,
  input  logic [7:0]  table_address,
  input  logic [63:0] table_data,
  input  logic        sweep_active,
  input  logic [7:0]  sweep_row,
  output logic [7:0]  state,
  output logic [31:0] pmv,
  output logic [63:0] row
);

  logic [7:0]  pointer;
  logic [7:0]  address;
  logic        write_enable;
  logic [7:0]  held_q;
  logic [31:0] pmv_q;

  // NEXT STATE
  always_comb begin
    case (symbol)
      2'd0:    pointer = row[39:32];
      2'd1:    pointer = row[47:40];
      2'd2:    pointer = row[55:48];
      default: pointer = row[63:56];
    endcase
  end

  // ADDRESS MUX
  // Every select comes from a register, so the only path through the macro
  // output is the pointer select above and the last stage here.
  always_comb begin
    if (step)
      address = pointer;
    else if (sweep_active)
      address = sweep_row;
    else if (table_select)
      address = table_address;
    else if (load_select)
      address = load_state;
    else
      address = held_q;
  end

  assign write_enable = sweep_active | (table_select & table_write);

  // The macro returns no data for a cycle without a read, so it is enabled
  // whenever the lane is out of reset and re-reads the held state when idle.
  table_ram u_table (
    .clk   (clk),
    .ce    (rst_n),
    .we    (write_enable),
    .addr  (address),
    .wdata (table_data),
    .rdata (row)
  );

  // HELD STATE
  always_ff @(posedge clk) begin
    if (!rst_n)
      held_q <= 8'd0;
    else
      held_q <= address;
  end

  // PARTIAL MATCH VECTOR
  always_ff @(posedge clk)
    pmv_q <= row[31:0];

  assign state = held_q;
  assign pmv = pmv_q;

endmodule
