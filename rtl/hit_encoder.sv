// Match record encoder for the two lowest-numbered hits of a byte.
module hit_encoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] hit,              // stage 2, not yet masked by hit_valid
  input  logic        hit_valid,
  input  logic        hit_last,
  input  logic [7:0]  hit_context,
  input  logic [13:0] hit_offset,
  input  logic        hit_parity,
  input  logic        hit_cut,          // end record slot of a truncated packet
  input  logic [1:0]  readback_valid,
  input  logic [63:0] readback_record,
  output logic [1:0]  record_valid,
  output logic [63:0] record,
  output logic [4:0]  lost,
  output logic        lost_busy,        // lost hits still on their way to lost
  output logic        busy
);

  // Hits of one octet of the hit vector
  typedef struct packed {
    logic       one;                    // at least one hit
    logic       two;                    // at least two
    logic       three;                  // at least three
    logic [2:0] first;
    logic [2:0] second;
    logic       first_parity;
    logic       second_parity;
  } octet_t;

  octet_t [3:0]    octet;
  logic [7:0][3:0] quad_level;          // at least four, three, two and one hits
  logic [7:0][2:0] quad_count;
  logic [2:0]      at_least;            // one, two and three or more hits
  logic [1:0]      count;
  logic            first_last;
  logic [4:0]      first;
  logic [4:0]      second;
  logic            first_parity;
  logic            second_parity;
  logic [31:0]     first_record;
  logic [31:0]     second_record;
  logic [5:0]      excess;              // two's complement, -2 to 30

  octet_t [3:0]    octet_q;
  logic            summary_valid_q;
  logic            end_q;               // the slot ends its packet
  logic            cut_q;
  logic            last_q;
  logic [7:0]      context_q;
  logic [13:0]     offset_q;
  logic            parity_q;
  logic [7:0][2:0] quad_count_q;
  logic [3:0][3:0] octet_count_q;
  logic [1:0][4:0] half_count_q;
  logic [1:0]      valid_q;
  logic [63:0]     record_q;
  logic            stage_valid_q;
  logic [1:0]      count_valid_q;       // halves, then the excess
  logic [4:0]      lost_q;

  // At-least flags of two groups together
  function automatic logic [2:0] merge(input logic [2:0] low, input logic [2:0] high);
    return {low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]),
            low[1] | high[1] | (low[0] & high[0]),
            low[0] | high[0]};
  endfunction

  // QUAD COUNTS
  // Hits are counted in quads first, as at-least flags. They give the octets'
  // flags for the records and, as binary counts, start the lost-hit count.
  always_comb
    for (int q = 0; q < 8; q++) begin
      quad_level[q] = 4'b0000;
      for (int i = 4 * q; i < 4 * q + 4; i++)
        quad_level[q] = quad_level[q] | ({quad_level[q][2:0], 1'b1} & {4{hit[i]}});
      quad_level[q] = quad_level[q] & {4{hit_valid}};
      quad_count[q] = {quad_level[q][3], quad_level[q][1] & ~quad_level[q][3],
                       (quad_level[q][0] & ~quad_level[q][1]) | (quad_level[q][2] & ~quad_level[q][3])};
    end

  // OCTET SUMMARIES
  // The hit vector is registered as one summary per octet, which leaves only
  // the merge of four octets for the record cycle.
  for (genvar k = 0; k < 4; k++) begin : g_octet
    logic [7:0] bits;

    assign bits = hit[8*k +: 8];

    always_comb begin
      logic [7:0] first_hot;
      logic [7:0] second_hot;
      logic       one_below;
      logic       two_below;
      one_below = 1'b0;
      two_below = 1'b0;
      for (int i = 0; i < 8; i++) begin
        first_hot[i] = bits[i] & ~one_below;
        second_hot[i] = bits[i] & one_below & ~two_below;
        two_below = two_below | (one_below & bits[i]);
        one_below = one_below | bits[i];
      end
      {octet[k].three, octet[k].two, octet[k].one} = merge(quad_level[2*k][2:0], quad_level[2*k + 1][2:0]);
      octet[k].first = 3'd0;
      octet[k].second = 3'd0;
      octet[k].first_parity = 1'b0;
      octet[k].second_parity = 1'b0;
      for (int i = 0; i < 8; i++) begin
        octet[k].first = octet[k].first | ({3{first_hot[i]}} & 3'(i));
        octet[k].second = octet[k].second | ({3{second_hot[i]}} & 3'(i));
        octet[k].first_parity = octet[k].first_parity | (first_hot[i] & ^3'(i));
        octet[k].second_parity = octet[k].second_parity | (second_hot[i] & ^3'(i));
      end
    end
  end

  always_ff @(posedge clk) begin
    octet_q <= octet;
    last_q <= hit_last;
    context_q <= hit_context;
    offset_q <= hit_offset;
    parity_q <= hit_parity;
  end

  // HIT COUNT
  // Saturated at three, without the full population count.
  assign at_least = merge(merge({octet_q[0].three, octet_q[0].two, octet_q[0].one},
                                {octet_q[1].three, octet_q[1].two, octet_q[1].one}),
                          merge({octet_q[2].three, octet_q[2].two, octet_q[2].one},
                                {octet_q[3].three, octet_q[3].two, octet_q[3].one}));

  // TWO LOWEST HITS
  // The lowest hit comes from the first octet with a hit. The second is the
  // same octet's second hit, or the first hit of the next octet with one.
  always_comb begin
    logic none_below;
    logic one_below;
    first = 5'd0;
    second = 5'd0;
    first_parity = 1'b0;
    second_parity = 1'b0;
    none_below = 1'b1;
    one_below = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (none_below & octet_q[k].one) begin
        first = {2'(k), octet_q[k].first};
        first_parity = ^2'(k) ^ octet_q[k].first_parity;
      end
      if (none_below & octet_q[k].two) begin
        second = {2'(k), octet_q[k].second};
        second_parity = ^2'(k) ^ octet_q[k].second_parity;
      end
      if (one_below & octet_q[k].one) begin
        second = {2'(k), octet_q[k].first};
        second_parity = ^2'(k) ^ octet_q[k].first_parity;
      end
      one_below = (one_below & ~octet_q[k].one) | (none_below & octet_q[k].one & ~octet_q[k].two);
      none_below = none_below & ~octet_q[k].one;
    end
  end

  // RECORDS
  // Without a hit the first record is the end record, with count 0 and the
  // cut flag in the literal's low bit. parity_q includes the byte's last
  // flag, so the parity is corrected where a second record takes that flag.
  // A cut slot comes with last clear, so its last and cut bits cancel.
  assign count = {at_least[1], at_least[2] | (at_least[0] & ~at_least[1])};
  assign first_last = (last_q & ~at_least[1]) | cut_q;
  assign first_record = {1'b0, parity_q ^ first_parity ^ (at_least[0] & ~at_least[2]) ^ (last_q & at_least[1]),
                         first_last, count, context_q, first[4:1], first[0] | cut_q, offset_q};
  assign second_record = {1'b0, ~(parity_q ^ at_least[2] ^ second_parity), last_q, count, context_q, second, offset_q};

  // LOST HITS
  // The quad counts are added up in octets and halves, with two operands per
  // add, and their excess over two reaches lost_q two cycles after the
  // records. lost_busy holds a status read until the last of them has reached
  // the status counter.
  always_ff @(posedge clk) begin
    quad_count_q <= quad_count;
    for (int k = 0; k < 4; k++)
      octet_count_q[k] <= {1'b0, quad_count_q[2*k]} + {1'b0, quad_count_q[2*k + 1]};
    for (int h = 0; h < 2; h++)
      half_count_q[h] <= {1'b0, octet_count_q[2*h]} + {1'b0, octet_count_q[2*h + 1]};
  end

  assign excess = {1'b0, half_count_q[0]} + {1'b0, half_count_q[1]} - 6'd2;

  // OUTPUT REGISTERS
  // Readback records only arrive while the scanning pipeline is empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid_q <= 1'b0;
      end_q <= 1'b0;
      cut_q <= 1'b0;
      valid_q <= 2'b00;
      stage_valid_q <= 1'b0;
      count_valid_q <= 2'b00;
      lost_q <= 5'd0;
    end else begin
      summary_valid_q <= hit_valid;
      end_q <= (hit_valid & hit_last) | hit_cut;
      cut_q <= hit_cut;
      valid_q <= readback_valid | {at_least[1], at_least[0] | end_q};
      stage_valid_q <= summary_valid_q | cut_q;
      count_valid_q <= {count_valid_q[0], stage_valid_q};
      lost_q <= excess[5] ? 5'd0 : excess[4:0];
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
  assign lost_busy = |count_valid_q;
  assign busy = summary_valid_q | cut_q | stage_valid_q;

endmodule
