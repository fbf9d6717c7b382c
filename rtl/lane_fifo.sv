// Dual-clock lane buffer, eight beats written on pkt_clk and read on core_clk.
module lane_fifo (
  input  logic        pkt_clk,
  input  logic        pkt_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        write_valid,
  input  logic [82:0] write_entry,
  output logic        full,

  output logic        head_valid,
  output logic [82:0] head_entry,
  input  logic        head_take
);

  function automatic logic [3:0] to_gray(input logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(input logic [3:0] code);
    logic [3:0] value;
    value[3] = code[3];
    value[2] = code[2] ^ value[3];
    value[1] = code[1] ^ value[2];
    value[0] = code[0] ^ value[1];
    return value;
  endfunction

  // WRITE POINTER
  logic [3:0] write_count_q;    // entry index and wrap bit
  logic [3:0] write_gray_q;
  logic [3:0] read_count_q;
  logic [3:0] read_gray_q;
  logic [3:0] write_count_next;
  logic [3:0] read_gray_pkt;
  logic [3:0] read_count_pkt;
  logic [3:0] used_after_write;

  assign write_count_next = write_count_q + 4'd1;

  always_ff @(posedge pkt_clk) begin
    if (!pkt_rst_n) begin
      write_count_q <= '0;
      write_gray_q  <= '0;
    end else if (write_valid) begin
      write_count_q <= write_count_next;
      write_gray_q  <= to_gray(write_count_next);
    end
  end

  sync_cell #(.WIDTH(4)) u_read_gray_sync (
    .clk (pkt_clk),
    .d   (read_gray_q),
    .q   (read_gray_pkt)
  );

  assign read_count_pkt = from_gray(read_gray_pkt);

  // The ingress register in front of the buffer may still hold one beat, so
  // that beat is counted as written. The sum never exceeds 8.
  assign used_after_write = write_count_q - read_count_pkt + {3'b000, write_valid};
  assign full = used_after_write > 4'd7;

  // ENTRIES
  logic [7:0][82:0] entry_words;

  for (genvar e = 0; e < 8; e++) begin : g_entry
    logic        entry_clk;
    logic [82:0] word_q;

    clock_gate u_gate (
      .clk         (pkt_clk),
      .enable      (write_valid && write_count_q[2:0] == e),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word_q <= write_entry;
    end

    assign entry_words[e] = word_q;
  end

  // READ POINTER
  // read_count_q frees an entry when the lane takes it. fetch_count_q points
  // at the entry behind the head register, so it runs one ahead while the
  // head is full.
  logic [3:0]  read_count_next;
  logic [3:0]  fetch_count_q;
  logic [3:0]  fetch_gray_q;
  logic [3:0]  fetch_count_next;
  logic [3:0]  write_gray_core;
  logic        fetch;
  logic        head_valid_q;
  logic [10:0] head_control_q;        // config, context, first and last
  logic [7:0]  read_row_q;            // entry under the read pointer, one-hot
  logic [71:0] head_data;

  assign read_count_next = read_count_q + 4'd1;
  assign fetch_count_next = fetch_count_q + 4'd1;

  sync_cell #(.WIDTH(4)) u_write_gray_sync (
    .clk (core_clk),
    .d   (write_gray_q),
    .q   (write_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_count_q <= '0;
      read_gray_q  <= '0;
      read_row_q   <= 8'd1;
    end else if (head_take) begin
      read_count_q <= read_count_next;
      read_gray_q  <= to_gray(read_count_next);
      read_row_q   <= {read_row_q[6:0], read_row_q[7]};
    end
  end

  // HEAD REGISTER
  // The entry at the fetch pointer is stable once the synchronized write
  // pointer has moved past it. The head register takes its control fields
  // when it is empty or being taken, so the lane's decisions start from
  // core_clk registers and it still gets a beat every cycle. Data and keep
  // are read at the read pointer, which keeps them off the head enable, and
  // its one-hot copy selects them.
  assign fetch = (fetch_gray_q != write_gray_core) & (~head_valid_q | head_take);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      fetch_count_q <= '0;
      fetch_gray_q  <= '0;
      head_valid_q  <= 1'b0;
    end else begin
      if (fetch) begin
        fetch_count_q <= fetch_count_next;
        fetch_gray_q  <= to_gray(fetch_count_next);
      end
      head_valid_q <= fetch | (head_valid_q & ~head_take);
    end
  end

  always_ff @(posedge core_clk) begin
    if (fetch)
      head_control_q <= entry_words[fetch_count_q[2:0]][82:72];
  end

  always_comb begin
    head_data = '0;
    for (int e = 0; e < 8; e++)
      head_data = head_data | ({72{read_row_q[e]}} & entry_words[e][71:0]);
  end

  assign head_valid = core_rst_n & head_valid_q;
  assign head_entry = {head_control_q, head_data};

endmodule
