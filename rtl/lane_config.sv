// Configuration commands, readback and status counters of one lane.
module lane_config #(
  parameter int LANE_INDEX = 0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            command_valid,
  input  logic [63:0]     command,
  input  logic            command_first,
  input  logic            command_last,
  input  logic [7:0]      command_context,    // lane number of a configuration packet
  output logic            command_take,
  output logic            idle,
  input  logic            space_ok,

  output logic [3:0]      table_select,
  output logic            table_write,
  output logic [7:0]      table_address,
  output logic [63:0]     table_data,
  input  logic [3:0][63:0] table_rows,
  input  logic            sweep_active,

  output logic            window_write,
  output logic [4:0]      window_literal,
  output logic [27:0]     window_value,
  input  logic [27:0]     window_read,

  output logic            config_req,
  output logic            config_write,
  output logic [7:0]      config_context,
  output logic [33:0]     config_wdata,
  input  logic            config_grant,
  input  logic            config_valid,
  input  logic [33:0]     context_rdata,

  input  logic            parity_error,
  input  logic            protocol_error,
  input  logic [4:0]      lost_hits,
  input  logic            lost_busy,
  input  logic [15:0]     ingress_drops,

  output logic [1:0]      readback_valid,
  output logic [63:0]     readback_record
);

  typedef enum logic [3:0] {
    IDLE,
    DECODE,
    TABLE_ACCESS,
    TABLE_CAPTURE,
    WINDOW_SELECT,
    WINDOW_CAPTURE,
    CONTEXT_REQUEST,
    CONTEXT_WAIT,
    EMIT_LOW,
    EMIT_HIGH
  } phase_t;

  localparam logic [3:0] TABLE_WRITE = 4'd1;
  localparam logic [3:0] TABLE_READ = 4'd2;
  localparam logic [3:0] WINDOW_WRITE = 4'd3;
  localparam logic [3:0] WINDOW_READ = 4'd4;
  localparam logic [3:0] CONTEXT_WRITE = 4'd5;
  localparam logic [3:0] CONTEXT_READ = 4'd6;
  localparam logic [3:0] STATUS_READ = 4'd7;

  localparam logic [2:0] SOURCE_WINDOW = 3'd4;
  localparam logic [2:0] SOURCE_CONTEXT = 3'd5;
  localparam logic [2:0] SOURCE_STATUS = 3'd6;

  logic        shared;
  logic        data_beat;
  logic [1:0]  machine;
  logic        answers;
  logic        context_refused;
  logic [63:0] table_data_next;
  logic [7:0]  table_address_next;
  logic [2:0]  record_total;
  logic [1:0]  record_index [2];
  logic [31:0] record [2];

  phase_t      phase_q;
  logic [63:0] table_wdata_q;         // command word, table row or readback value
  logic [7:0]  table_waddr_q;         // table row, literal or context index
  logic [3:0]  table_select_q;
  logic        table_write_q;
  logic [1:0]  machine_q;
  logic        write_pending_q;       // a table write waits for its data beat
  logic        shared_q;
  logic [7:1]  operation_q;           // opcode of the command in decode, one-hot
  logic [2:0]  source_q;
  logic        window_write_q;
  logic        config_req_q;
  logic        config_write_q;
  logic [15:0] parity_count_q;
  logic [15:0] protocol_count_q;
  logic [15:0] lost_count_q;
  logic [5:0]  lost_low;
  logic [15:5] lost_stepped;
  logic [2:0]  lost_full;            // groups 8:5, 12:9 and 15:13 all ones

  // COMMAND TAKE
  // A beat is first copied into the table data register and decoded there in
  // the next cycle, which keeps the lane buffer's output off the decoder.
  assign shared = command_first ? (command_context == 8'd3) : shared_q;
  assign data_beat = write_pending_q & ~command_first;
  assign command_take = command_valid & (phase_q == IDLE) & space_ok;
  assign idle = phase_q == IDLE;

  // In a packet for all lanes only lane 0 answers reads. No lane runs its
  // context commands, which would not be ordered with the other lanes' saves
  // and loads, and lane 0 counts each as a protocol error. A refusal follows
  // a cycle that took a command and the feeder's truncation event follows a
  // cycle that could not, so the counter never sees both at once.
  assign machine = table_wdata_q[57:56];
  assign answers = ~shared_q | (LANE_INDEX == 0);
  assign context_refused = (phase_q == DECODE) & shared_q & (LANE_INDEX == 0)
                         & (operation_q[CONTEXT_WRITE] | operation_q[CONTEXT_READ]);

  // TABLE DATA AND ADDRESS
  always_comb begin
    table_data_next = table_wdata_q;
    table_address_next = table_waddr_q;
    if (phase_q == DECODE)
      table_address_next = table_wdata_q[47:40];
    if ((phase_q == DECODE) & operation_q[STATUS_READ] & ~lost_busy)
      table_data_next = {ingress_drops, lost_count_q, protocol_count_q, parity_count_q};
    if (phase_q == TABLE_CAPTURE)
      table_data_next = table_rows[machine_q];
    if (phase_q == WINDOW_CAPTURE)
      table_data_next = {36'd0, window_read};
    if ((phase_q == CONTEXT_WAIT) & config_valid)
      table_data_next = {30'd0, context_rdata};
    if (command_take)
      table_data_next = command;
  end

  // The table data register drives the macros' write data pins under a
  // multicycle hold exception, so it must not load at an edge where a macro
  // writes (a selected table write or any sweep cycle). The address pins keep
  // their hold check, because they also sample at every read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_wdata_q <= 64'd0;
      table_waddr_q <= 8'd0;
    end else begin
      table_wdata_q <= table_data_next;
      table_waddr_q <= table_address_next;
    end
  end

  // The check also needs the synchronized reset high two edges earlier, which
  // $past does not report before two edges have passed, so it stays off while
  // the reset synchronizer still holds its random start value.
  table_data_stable : assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 2))
    !((sweep_active | ((|table_select_q) & table_write_q)) & (table_data_next != table_wdata_q)))
    else $error("table data register changed at an edge where a table macro wrote");

  // COMMAND SEQUENCE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      table_select_q <= 4'd0;
      table_write_q <= 1'b0;
      write_pending_q <= 1'b0;
      shared_q <= 1'b0;
      operation_q <= '0;
      window_write_q <= 1'b0;
      config_req_q <= 1'b0;
      config_write_q <= 1'b0;
    end else begin
      window_write_q <= (phase_q == DECODE) & operation_q[WINDOW_WRITE];
      if (command_take) begin
        shared_q <= shared;
        for (int k = 1; k < 8; k++)
          operation_q[k] <= command[63:60] == 4'(k);
        write_pending_q <= ~data_beat & (command[63:60] == TABLE_WRITE) & ~command_last;
      end
      case (phase_q)
        IDLE: begin
          if (command_take & data_beat) begin
            table_select_q <= 4'b0001 << machine_q;
            table_write_q <= 1'b1;
            phase_q <= TABLE_ACCESS;
          end else if (command_take) begin
            phase_q <= DECODE;
          end
        end
        DECODE: begin
          // A status read waits until the encoder has counted every lost hit.
          if (~operation_q[STATUS_READ] | ~lost_busy) begin
            phase_q <= IDLE;
            if (answers) begin
              if (operation_q[TABLE_READ]) begin
                table_select_q <= 4'b0001 << machine;
                table_write_q <= 1'b0;
                phase_q <= TABLE_ACCESS;
              end else if (operation_q[WINDOW_READ]) begin
                phase_q <= WINDOW_SELECT;
              end else if (operation_q[CONTEXT_WRITE] & ~shared_q) begin
                config_req_q <= 1'b1;
                config_write_q <= 1'b1;
                phase_q <= CONTEXT_REQUEST;
              end else if (operation_q[CONTEXT_READ] & ~shared_q) begin
                config_req_q <= 1'b1;
                config_write_q <= 1'b0;
                phase_q <= CONTEXT_REQUEST;
              end else if (operation_q[STATUS_READ]) begin
                phase_q <= EMIT_LOW;
              end
            end
          end
        end
        TABLE_ACCESS: begin
          table_select_q <= 4'd0;
          if (table_write_q)
            phase_q <= IDLE;
          else
            phase_q <= TABLE_CAPTURE;
        end
        WINDOW_SELECT: begin
          phase_q <= WINDOW_CAPTURE;
        end
        TABLE_CAPTURE, WINDOW_CAPTURE: begin
          phase_q <= EMIT_LOW;
        end
        CONTEXT_REQUEST: begin
          if (config_grant) begin
            config_req_q <= 1'b0;
            if (config_write_q)
              phase_q <= IDLE;
            else
              phase_q <= CONTEXT_WAIT;
          end
        end
        CONTEXT_WAIT: begin
          if (config_valid)
            phase_q <= EMIT_LOW;
        end
        EMIT_LOW: begin
          if (record_total > 3'd2)
            phase_q <= EMIT_HIGH;
          else
            phase_q <= IDLE;
        end
        default: begin
          phase_q <= IDLE;
        end
      endcase
    end
  end

  // Table writes and reads use the machine of their own command.
  always_ff @(posedge clk) begin
    if ((phase_q == DECODE) & (operation_q[TABLE_WRITE] | operation_q[TABLE_READ]))
      machine_q <= machine;
    if (phase_q == DECODE) begin
      if (operation_q[TABLE_READ])
        source_q <= {1'b0, machine};
      else if (operation_q[WINDOW_READ])
        source_q <= SOURCE_WINDOW;
      else if (operation_q[CONTEXT_READ])
        source_q <= SOURCE_CONTEXT;
      else
        source_q <= SOURCE_STATUS;
    end
  end

  // READBACK RECORDS
  // Two records per cycle, chunks 0 and 1 first. Status records carry the
  // counter number as address and chunk 0.
  always_comb begin
    case (source_q)
      SOURCE_WINDOW:  record_total = 3'd2;
      SOURCE_CONTEXT: record_total = 3'd3;
      default:        record_total = 3'd4;
    endcase
  end

  for (genvar k = 0; k < 2; k++) begin : g_record
    logic        status;
    logic [1:0]  chunk;
    logic [7:0]  record_address;
    logic        final_record;
    logic [15:0] data;
    logic [29:0] body;

    assign record_index[k] = {phase_q == EMIT_HIGH, 1'(k)};
    assign status = source_q == SOURCE_STATUS;
    assign chunk = record_index[k] & {2{~status}};
    assign record_address = status ? {6'd0, record_index[k]}
                          : (source_q == SOURCE_WINDOW) ? {3'd0, table_waddr_q[4:0]}
                          : table_waddr_q;
    assign final_record = {1'b0, record_index[k]} == record_total - 3'd1;
    assign data = table_wdata_q[16*record_index[k] +: 16];
    assign body = {source_q, chunk, final_record, record_address, data};
    assign record[k] = {1'b1, ~(^body), body};
  end

  assign readback_valid[0] = (phase_q == EMIT_LOW) | (phase_q == EMIT_HIGH);
  assign readback_valid[1] = (phase_q == EMIT_LOW) | ((phase_q == EMIT_HIGH) & (record_total == 3'd4));
  assign readback_record = {record[1], record[0]};

  // STATUS COUNTERS
  // Counters step in groups of four bits. Each group is stepped on its own
  // and taken when the carry into it is set, which keeps the carries short.
  function automatic logic [15:0] count_up(input logic [15:0] value, input logic event_seen);
    logic [15:0] stepped;
    logic [3:0]  full;
    logic        carry;
    for (int g = 0; g < 4; g++) begin
      carry = 1'b1;
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        stepped[i] = value[i] ^ carry;
        carry = carry & value[i];
      end
      full[g] = carry;
    end
    count_up = value;
    if (event_seen & ~&full) begin
      carry = 1'b1;
      for (int g = 0; g < 4; g++) begin
        if (carry)
          count_up[4*g +: 4] = stepped[4*g +: 4];
        carry = carry & full[g];
      end
    end
  endfunction

  // The lost hits are added to the low five bits, and their carry steps the
  // groups above.
  assign lost_low = {1'b0, lost_count_q[4:0]} + {1'b0, lost_hits};

  always_comb begin
    logic carry;
    for (int g = 0; g < 3; g++) begin
      carry = 1'b1;
      for (int i = 5 + 4 * g; i < 9 + 4 * g && i < 16; i++) begin
        lost_stepped[i] = lost_count_q[i] ^ carry;
        carry = carry & lost_count_q[i];
      end
      lost_full[g] = carry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parity_count_q <= 16'd0;
      protocol_count_q <= 16'd0;
      lost_count_q <= 16'd0;
    end else begin
      parity_count_q <= count_up(parity_count_q, parity_error);
      protocol_count_q <= count_up(protocol_count_q, protocol_error | context_refused);
      if (lost_low[5] & (&lost_full)) begin
        lost_count_q <= 16'hffff;
      end else begin
        lost_count_q[4:0] <= lost_low[4:0];
        if (lost_low[5])
          lost_count_q[8:5] <= lost_stepped[8:5];
        if (lost_low[5] & lost_full[0])
          lost_count_q[12:9] <= lost_stepped[12:9];
        if (lost_low[5] & lost_full[0] & lost_full[1])
          lost_count_q[15:13] <= lost_stepped[15:13];
      end
    end
  end

  // OUTPUTS
  assign table_select = table_select_q;
  assign table_write = table_write_q;
  assign table_address = table_waddr_q;
  assign table_data = table_wdata_q;
  assign window_write = window_write_q;
  assign window_literal = table_waddr_q[4:0];
  assign window_value = table_wdata_q[27:0];
  assign config_req = config_req_q;
  assign config_write = config_write_q;
  assign config_context = table_waddr_q;
  assign config_wdata = table_wdata_q[33:0];

endmodule
