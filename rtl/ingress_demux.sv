// Ingress rules and the write side of the lane buffers.
module ingress_demux #(
  parameter int LANES = 3
) (
  input  logic             clk,
  input  logic             rst_n,        // either reset, in clk
  input  logic             count_rst_n,  // core reset alone, in clk

  input  logic             in_valid,
  output logic [LANES-1:0] in_ready,
  input  logic [63:0]      in_data,
  input  logic [7:0]       in_keep,
  input  logic             in_sop,
  input  logic             in_eop,
  input  logic [1:0]       in_lane,
  input  logic [7:0]       in_context,
  input  logic             in_config,

  input  logic [LANES-1:0] fifo_full,
  output logic [LANES-1:0] write_valid,
  output logic [82:0]      write_entry,

  output logic [3:0]       drop_gray
);

  // READY
  // Only registers reach in_ready. The buffer's full flag already counts the
  // beat held in write_entry.
  assign in_ready = {LANES{rst_n}} & ~fifo_full;

  // TARGET LANES
  logic             all_lanes;
  logic [LANES-1:0] target;
  logic             beat_moves;

  assign all_lanes = in_lane == 2'd3;

  for (genvar l = 0; l < LANES; l++) begin : g_target
    assign target[l] = all_lanes || in_lane == l;
  end

  assign beat_moves = in_valid && (&(in_ready | ~target));

  // PACKET RULES
  logic [LANES-1:0] open_q;         // data or configuration packet open per lane
  logic             all_open_q;     // configuration packet for all lanes open
  logic             all_discard_q;  // rest of a refused all-lane packet
  logic [LANES-1:0] open_next;
  logic             all_open_next;
  logic             all_discard_next;
  logic             accept;
  logic             count_drop;

  always_comb begin
    open_next        = open_q;
    all_open_next    = all_open_q;
    all_discard_next = all_discard_q;
    accept           = 1'b0;
    count_drop       = 1'b0;

    if (beat_moves) begin
      if (all_lanes) begin
        if (in_sop) begin
          accept           = in_config && open_q == '0;
          count_drop       = !accept;
          all_open_next    = accept && !in_eop;
          all_discard_next = !accept && !in_eop;
        end else if (all_discard_q) begin
          all_discard_next = !in_eop;
        end else if (all_open_q) begin
          accept        = 1'b1;
          all_open_next = !in_eop;
        end else begin
          count_drop = 1'b1;
        end
      end else if (all_open_q) begin
        count_drop = 1'b1;
      end else if (in_sop || (open_q & target) != '0) begin
        // A lane number without a lane (2 in a two-lane build) has no target.
        accept     = target != '0;
        count_drop = !accept;
        open_next  = (open_q & ~target) | (target & {LANES{!in_eop}});
      end else begin
        count_drop = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_q        <= '0;
      all_open_q    <= 1'b0;
      all_discard_q <= 1'b0;
    end else begin
      open_q        <= open_next;
      all_open_q    <= all_open_next;
      all_discard_q <= all_discard_next;
    end
  end

  // FIELDS HELD FROM THE FIRST BEAT
  logic [LANES-1:0]      config_q;
  logic [LANES-1:0][7:0] context_q;
  logic                  held_config;
  logic [7:0]            held_context;

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (beat_moves && in_sop && in_lane == 2'(l)) begin
        config_q[l]  <= in_config;
        context_q[l] <= in_context;
      end
    end
  end

  always_comb begin
    held_config  = all_lanes;
    held_context = '0;
    for (int l = 0; l < LANES; l++) begin
      held_config  = held_config | (in_lane == 2'(l) && config_q[l]);
      held_context = held_context | ({8{in_lane == 2'(l)}} & context_q[l]);
    end
  end

  // BEAT REGISTER
  logic             entry_config;
  logic [7:0]       entry_context;
  logic [LANES-1:0] write_valid_q;
  logic [82:0]      write_entry_q;

  // A configuration packet carries its lane number in the context field.
  assign entry_config  = in_sop ? in_config : held_config;
  assign entry_context = entry_config ? {6'b000000, in_lane} : (in_sop ? in_context : held_context);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= '0;
    end else begin
      write_valid_q <= target & {LANES{accept}};
    end
  end

  always_ff @(posedge clk) begin
    write_entry_q <= {entry_config, entry_context, in_sop, in_eop, in_keep, in_data};
  end

  assign write_valid = write_valid_q;
  assign write_entry = write_entry_q;

  // DROP COUNTER
  // The Gray count is cleared by the core reset alone, as is the register
  // in the core domain that takes its steps, so a drop that moves before or
  // during a packet reset is still counted.
  logic [3:0] drop_gray_q;
  logic [3:0] drop_count;
  logic [3:0] drop_count_next;

  assign drop_count[3]   = drop_gray_q[3];
  assign drop_count[2]   = drop_gray_q[2] ^ drop_count[3];
  assign drop_count[1]   = drop_gray_q[1] ^ drop_count[2];
  assign drop_count[0]   = drop_gray_q[0] ^ drop_count[1];
  assign drop_count_next = drop_count + 4'd1;

  always_ff @(posedge clk) begin
    if (!count_rst_n) begin
      drop_gray_q <= '0;
    end else if (count_drop) begin
      drop_gray_q <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

  assign drop_gray = drop_gray_q;

endmodule
