// Match record encoder for the two lowest-numbered hits of a byte.
module hit_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] hit,
  input  logic        hit_valid,
  input  logic        hit_last,
  input  logic [7:0]  hit_context,
  input  logic [13:0] hit_offset,
  input  logic        hit_parity,
  input  logic [1:0]  readback_valid,
  input  logic [63:0] readback_record,
  output logic [1:0]  record_valid,
  output logic [63:0] record,
  output logic [4:0]  lost,
  output logic        busy
);

  // Tree node with its hit count saturated at 3 and its two lowest hits
  typedef struct packed {
    logic [1:0] count;
    logic [4:0] first;
    logic [4:0] second;
    logic       first_parity;
    logic       second_parity;
  } node_t;

  node_t       node [32];
  logic [1:0]  pair_sum [16];
  logic [2:0]  quad_sum [8];
  logic [3:0]  octet_sum [4];
  logic [4:0]  half_sum [2];
  logic [5:0]  total;
  logic [1:0]  count;
  logic [1:0]  match_valid;
  logic [31:0] first_record;
  logic [31:0] second_record;
  logic [4:0]  lost_next;
  logic [1:0]  valid_q;
  logic [63:0] record_q;
  logic [4:0]  lost_q;
  logic        stage_valid_q;

  function automatic node_t merge(input node_t low, input node_t high);
    node_t merged;
    logic  low_many;
    logic  high_many;
    low_many = low.count[1];
    high_many = high.count[1];
    merged.count[1] = low_many | high_many | (low.count[0] & high.count[0]);
    merged.count[0] = ((low_many | high_many) & (low.count[0] | high.count[0] | (low_many & high_many)))
                    | (~low_many & ~high_many & (low.count[0] ^ high.count[0]));
    if (low.count != 2'd0) begin
      merged.first = low.first;
      merged.first_parity = low.first_parity;
    end else begin
      merged.first = high.first;
      merged.first_parity = high.first_parity;
    end
    if (low_many) begin
      merged.second = low.second;
      merged.second_parity = low.second_parity;
    end else if (low.count[0]) begin
      merged.second = high.first;
      merged.second_parity = high.first_parity;
    end else begin
      merged.second = high.second;
      merged.second_parity = high.second_parity;
    end
    return merged;
  endfunction

  // TWO LOWEST HITS
  always_comb begin
    for (int i = 0; i < 32; i++)
      node[i] = '{count: {1'b0, hit[i]}, first: 5'(i), second: 5'(i), first_parity: ^5'(i), second_parity: ^5'(i)};
    for (int width = 1; width < 32; width = width * 2)
      for (int i = 0; i < 32; i = i + 2 * width)
        node[i] = merge(node[i], node[i+width]);
  end

  // LOST HITS
  // Only the lost-hit count needs the full population count, and it has a
  // cycle of its own before it reaches the status counter.
  always_comb begin
    for (int i = 0; i < 16; i++)
      pair_sum[i] = {1'b0, hit[2*i]} + {1'b0, hit[2*i+1]};
    for (int i = 0; i < 8; i++)
      quad_sum[i] = {1'b0, pair_sum[2*i]} + {1'b0, pair_sum[2*i+1]};
    for (int i = 0; i < 4; i++)
      octet_sum[i] = {1'b0, quad_sum[2*i]} + {1'b0, quad_sum[2*i+1]};
    for (int i = 0; i < 2; i++)
      half_sum[i] = {1'b0, octet_sum[2*i]} + {1'b0, octet_sum[2*i+1]};
    total = {1'b0, half_sum[0]} + {1'b0, half_sum[1]};
  end

  assign lost_next = 5'(total - 6'd2) & {5{&node[0].count}};

  // RECORDS
  assign count = node[0].count;
  assign match_valid = {count[1], |count};
  assign first_record = {1'b0, hit_parity ^ (^count) ^ node[0].first_parity, hit_last, count, hit_context, node[0].first, hit_offset};
  assign second_record = {1'b0, hit_parity ^ (^count) ^ node[0].second_parity, hit_last, count, hit_context, node[0].second, hit_offset};

  // OUTPUT REGISTERS
  // Readback records only arrive while the scanning pipeline is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 2'b00;
      lost_q <= 5'd0;
      stage_valid_q <= 1'b0;
    end else begin
      valid_q <= readback_valid | match_valid;
      lost_q <= lost_next;
      stage_valid_q <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (readback_valid[0])
      record_q <= readback_record;
    else
      record_q <= {second_record, first_record};
  end

  assign record_valid = valid_q;
  assign record = record_q;
  assign lost = lost_q;
  assign busy = stage_valid_q;

endmodule
