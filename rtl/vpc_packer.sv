// Block packer

module vpc_packer #(
  parameter  int VRF_DEPTH = 32,
  localparam int EW        = $clog2(VRF_DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Head of the descriptor queue
  input  logic             desc_valid,
  input  logic [EW-1:0]    desc_entry,
  input  logic [4:0]       desc_count,
  input  logic [35:0]      desc_slot,
  input  logic             desc_follows,
  input  logic [14:0]      desc_widths,
  input  logic [3:0]       desc_words,
  output logic             desc_pop,

  // File read port 4
  output logic [EW-1:0]    pk_addr,
  input  logic [71:0]      pk_data,
  output logic             pk_release,
  output logic [EW-1:0]    pk_release_entry,

  // Position banks
  input  logic [1:0]       bank_busy,
  output logic [1:0]       bank_open,
  output logic [1:0]       bank_close,
  output logic [1:0][35:0] bank_slot,
  output logic [1:0][9:0]  bank_last,
  input  logic             flush_close,
  output logic             fill_even,
  output logic             fill_odd,
  output logic             fill_bank,
  output logic [7:0]       fill_even_row,
  output logic [7:0]       fill_odd_row,
  output logic [127:0]     fill_even_data,
  output logic [127:0]     fill_odd_data,

  output logic             idle
);

  // Issue stage
  logic          target;
  logic          room_for_any;
  logic          bank_ready;
  logic          head_waited;
  logic          start;
  logic          issue;
  logic [4:0]    issue_left;
  logic [EW-1:0] next_entry;
  logic          deciding;
  logic          k_valid;
  logic          k_first;
  logic          k_last;

  // Open bank and the block being packed
  logic          fill_open;
  logic          open_bank;
  logic          next_bank;
  logic [9:0]    fill_used;
  logic [9:0]    room;
  logic [14:0]   head_widths;
  logic [3:0]    head_words;
  logic          head_append;
  logic          decide;
  logic          append;
  logic [14:0]   block_widths;
  logic [4:0]    block_count;
  logic [6:0]    block_bits;
  logic [6:0]    block_z_shift;
  logic          block_bank;
  logic [8:0]    block_start;
  logic          block_close_prev;
  logic          block_clk;

  // Read, delta and pack stages
  logic          r_valid;
  logic          r_first;
  logic          r_last;
  logic [71:0]   r_vertex;
  logic          r_clk;
  logic [71:0]   block_vertex;
  logic          vertex_clk;
  logic [71:0]   delta;
  logic          d_valid;
  logic          d_first;
  logic          d_last;
  logic [71:0]   d_payload;
  logic          d_clk;
  logic [71:0]   packed_deltas;
  logic          c_valid;
  logic          c_first;
  logic          c_last;
  logic [71:0]   c_payload;
  logic          c_clk;

  // Accumulate stage
  logic [126:0]  pending;
  logic [6:0]    pending_bits;
  logic [8:0]    write_addr;
  logic          pending_clk;
  logic [198:0]  merged;
  logic [7:0]    total;
  logic          overflow;
  logic [127:0]  header;
  logic [127:0]  first_word;
  logic [127:0]  second_word;
  logic          emit_first;
  logic          emit_second;
  logic [8:0]    word_addr;
  logic          even_load;
  logic          odd_load;
  logic          even_clk;
  logic          odd_clk;

  function automatic logic [23:0] low_bits(input logic [4:0] width);
    logic [23:0] mask;
    for (int i = 0; i < 24; i++) begin
      mask[i] = width > 5'(i);
    end
    return mask;
  endfunction

  function automatic logic [EW-1:0] following(input logic [EW-1:0] entry);
    return entry == EW'(VRF_DEPTH - 1) ? '0 : entry + 1'b1;
  endfunction

  // Start reading a block two cycles after it closes, before its widths are known. The
  // bank is chosen three cycles later, once the widths are in the queue, so a block starts
  // only when the other bank is free or when it follows the open bank's last block with
  // room left for a block of any length. That test is registered: a new head and the
  // cycle after a choice both wait a cycle, so it never sees a state older than the head.
  assign target       = fill_open ? !open_bank : next_bank;
  assign room_for_any = room >= 10'd10;
  assign start        = desc_valid && head_waited && bank_ready && issue_left == 5'd0 && !deciding;
  assign issue        = start || issue_left != 5'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_left  <= '0;
      deciding    <= 1'b0;
      head_waited <= 1'b0;
      bank_ready  <= 1'b0;
      k_valid     <= 1'b0;
    end else begin
      if (start) issue_left <= desc_count - 5'd1;
      else if (issue_left != 5'd0) issue_left <= issue_left - 5'd1;
      deciding    <= start || (deciding && !decide);
      head_waited <= desc_valid && !decide;
      bank_ready  <= !bank_busy[target] || (fill_open && desc_follows && room_for_any);
      k_valid     <= issue;
    end
  end

  // Form both successors ahead of the choice, so that no increment follows start
  always_ff @(posedge clk) begin
    if (rst) begin
      pk_addr    <= '0;
      next_entry <= '0;
      k_first    <= 1'b0;
      k_last     <= 1'b0;
    end else if (issue) begin
      pk_addr    <= start ? desc_entry : next_entry;
      next_entry <= start ? following(desc_entry) : following(next_entry);
      k_first    <= start;
      k_last     <= start ? desc_count == 5'd1 : issue_left == 5'd1;
    end
  end

  // Release each entry in the cycle it is read, since its data are registered at the end of it
  assign pk_release       = k_valid;
  assign pk_release_entry = pk_addr;

  always_ff @(posedge clk) begin
    if (rst) r_valid <= 1'b0;
    else r_valid <= k_valid;
  end

  vpc_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (k_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_vertex <= pk_data;
    if (rst) begin
      r_first <= 1'b0;
      r_last  <= 1'b0;
    end else begin
      r_first <= k_first;
      r_last  <= k_last;
    end
  end

  // Take deltas against the first vertex
  vpc_clock_gate u_cg_vertex (
    .clk         (clk),
    .enable      ((r_valid && r_first) || rst),
    .test_enable (scan_en),
    .gated_clk   (vertex_clk)
  );

  always_ff @(posedge vertex_clk) begin
    block_vertex <= r_vertex;
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      delta[24*c +: 24] = r_vertex[24*c +: 24] - block_vertex[24*c +: 24];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) d_valid <= 1'b0;
    else d_valid <= r_valid;
  end

  vpc_clock_gate u_cg_delta (
    .clk         (clk),
    .enable      (r_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (d_clk)
  );

  always_ff @(posedge d_clk) begin
    d_payload <= r_first ? r_vertex : delta;
    if (rst) begin
      d_first <= 1'b0;
      d_last  <= 1'b0;
    end else begin
      d_first <= r_first;
      d_last  <= r_last;
    end
  end

  // Look at the head block a cycle ahead, so that the bank choice starts from registers.
  // The head stays from start to decide, and its widths are in the queue by then.
  always_ff @(posedge clk) begin
    head_widths <= desc_widths;
    head_words  <= desc_words;
    if (rst) head_append <= 1'b0;
    else head_append <= fill_open && desc_follows && room >= {6'd0, desc_words};
  end

  // Choose the bank when the first vertex reaches the pack stage. The block joins the open
  // bank when its slot follows and it fits, and otherwise opens the other bank, which start
  // has found free.
  assign decide   = d_valid && d_first;
  assign desc_pop = decide;
  assign append   = head_append;

  always_comb begin
    bank_open  = '0;
    bank_close = '0;
    bank_open[target]     = decide && !append;
    bank_close[open_bank] = flush_close && fill_open;
    if (c_valid && c_first && block_close_prev) bank_close[!block_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open <= 1'b0;
      open_bank <= 1'b0;
      next_bank <= 1'b0;
      fill_used <= '0;
      room      <= 10'd512;
    end else if (decide) begin
      fill_open <= 1'b1;
      if (append) begin
        fill_used <= fill_used + {6'd0, head_words};
        room      <= room - {6'd0, head_words};
      end else begin
        open_bank <= target;
        next_bank <= !target;
        fill_used <= {6'd0, head_words};
        room      <= 10'd512 - {6'd0, head_words};
      end
    end else if (flush_close) begin
      fill_open <= 1'b0;
    end
  end

  vpc_clock_gate u_cg_block (
    .clk         (clk),
    .enable      (decide || rst),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_widths  <= head_widths;
    block_count   <= desc_count;
    block_bits    <= {2'd0, head_widths[4:0]} + {2'd0, head_widths[9:5]} + {2'd0, head_widths[14:10]};
    block_z_shift <= {2'd0, head_widths[4:0]} + {2'd0, head_widths[9:5]};
    block_start   <= append ? fill_used[8:0] : 9'd0;
    if (rst) begin
      block_bank       <= 1'b0;
      block_close_prev <= 1'b0;
    end else begin
      block_bank       <= append ? open_bank : target;
      block_close_prev <= fill_open && !append;
    end
  end

  // Record the bank's slot when it opens, and the index of its last word with each block
  always_ff @(posedge clk) begin
    if (decide && !append) bank_slot[target] <= desc_slot;
  end

  always_ff @(posedge clk) begin
    if (rst) bank_last <= '0;
    else if (c_valid && c_first) bank_last[block_bank] <= fill_used - 10'd1;
  end

  // Pack the three deltas of a vertex, x first, each cut to its width
  always_comb begin
    logic [23:0] x_bits;
    logic [23:0] y_bits;
    logic [23:0] z_bits;
    x_bits        = d_payload[23:0] & low_bits(block_widths[4:0]);
    y_bits        = d_payload[47:24] & low_bits(block_widths[9:5]);
    z_bits        = d_payload[71:48] & low_bits(block_widths[14:10]);
    packed_deltas = {48'd0, x_bits} | ({48'd0, y_bits} << block_widths[4:0]) |
                    ({48'd0, z_bits} << block_z_shift);
  end

  always_ff @(posedge clk) begin
    if (rst) c_valid <= 1'b0;
    else c_valid <= d_valid;
  end

  vpc_clock_gate u_cg_pack (
    .clk         (clk),
    .enable      (d_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_payload <= d_first ? d_payload : packed_deltas;
    if (rst) begin
      c_first <= 1'b0;
      c_last  <= 1'b0;
    end else begin
      c_first <= d_first;
      c_last  <= d_last;
    end
  end

  // Append the vertex to the bit string and emit every full word. The last
  // vertex can complete one word and leave a partial one, so two words leave
  // in that cycle, always to the even and the odd SRAM of the bank.
  assign merged      = {72'd0, pending} | ({127'd0, c_payload} << pending_bits);
  assign total       = {1'b0, pending_bits} + {1'b0, block_bits};
  assign overflow    = total[7];
  assign header      = {36'd0, block_widths[14:10], block_widths[9:5], block_widths[4:0], block_count, c_payload};
  assign first_word  = c_first ? header : merged[127:0];
  assign second_word = {57'd0, merged[198:128]};
  assign emit_first  = c_valid && (c_first || overflow || (c_last && total != 8'd0));
  assign emit_second = c_valid && !c_first && c_last && overflow && total != 8'd128;
  assign word_addr   = c_first ? block_start : write_addr;

  vpc_clock_gate u_cg_pending (
    .clk         (clk),
    .enable      (c_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (c_first) begin
      pending      <= '0;
      pending_bits <= '0;
    end else begin
      pending      <= overflow ? {56'd0, merged[198:128]} : merged[126:0];
      pending_bits <= total[6:0];
    end
    write_addr <= word_addr + {8'd0, emit_first} + {8'd0, emit_second};
  end

  // Bank write registers
  assign even_load = word_addr[0] ? emit_second : emit_first;
  assign odd_load  = word_addr[0] ? emit_first : emit_second;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_even <= 1'b0;
      fill_odd  <= 1'b0;
    end else begin
      fill_even <= even_load;
      fill_odd  <= odd_load;
    end
  end

  always_ff @(posedge clk) begin
    if (c_valid) begin
      fill_bank     <= block_bank;
      fill_even_row <= word_addr[8:1] + {7'd0, word_addr[0]};
      fill_odd_row  <= word_addr[8:1];
    end
  end

  vpc_clock_gate u_cg_even (
    .clk         (clk),
    .enable      (even_load || rst),
    .test_enable (scan_en),
    .gated_clk   (even_clk)
  );

  vpc_clock_gate u_cg_odd (
    .clk         (clk),
    .enable      (odd_load || rst),
    .test_enable (scan_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    fill_even_data <= word_addr[0] ? second_word : first_word;
  end

  always_ff @(posedge odd_clk) begin
    fill_odd_data <= word_addr[0] ? first_word : second_word;
  end

  assign idle = issue_left == 5'd0 && !deciding && !k_valid && !r_valid && !d_valid && !c_valid &&
                !fill_even && !fill_odd;

endmodule
