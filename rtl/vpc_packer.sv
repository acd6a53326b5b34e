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
  input  logic [14:0]      desc_widths,
  input  logic [35:0]      desc_slot,
  input  logic             desc_follows,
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
  output logic [1:0][9:0]  bank_words,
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

  // Block information that travels with each vertex
  typedef struct packed {
    logic [4:0]  count;
    logic [14:0] widths;
    logic [6:0]  bits;
    logic        bank;
    logic [8:0]  start;
    logic        close_prev;
  } block_info_t;

  // Issue stage
  logic [4:0]   issue_left;
  logic [EW-1:0] next_entry;
  logic         fill_open;
  logic         open_bank;
  logic         next_bank;
  logic [9:0]   fill_used;
  logic [10:0]  used_after;
  logic         append;
  logic         target;
  logic         start_block;
  logic         issue;
  logic [EW-1:0] issue_entry;
  logic         k_valid;
  logic         k_first;
  logic         k_last;
  block_info_t  k_info;

  // Read, delta and compaction stages
  logic         r_valid;
  logic         r_first;
  logic         r_last;
  logic [71:0]  r_vertex;
  block_info_t  r_info;
  logic         r_clk;
  logic [71:0]  block_vertex;
  logic         vertex_clk;
  logic [71:0]  masked;
  logic         d_valid;
  logic         d_first;
  logic         d_last;
  logic [71:0]  d_payload;
  block_info_t  d_info;
  logic         d_clk;
  logic [71:0]  packed_deltas;
  logic         c_valid;
  logic         c_first;
  logic         c_last;
  logic [71:0]  c_payload;
  block_info_t  c_info;
  logic         c_clk;

  // Accumulate stage
  logic [126:0] pending;
  logic [6:0]   pending_bits;
  logic [8:0]   write_addr;
  logic         pending_clk;
  logic [198:0] merged;
  logic [7:0]   total;
  logic         overflow;
  logic [127:0] header;
  logic [127:0] first_word;
  logic [127:0] second_word;
  logic         emit_first;
  logic         emit_second;
  logic [8:0]   word_addr;
  logic         even_load;
  logic         odd_load;
  logic         even_clk;
  logic         odd_clk;

  function automatic logic [23:0] low_bits(input logic [4:0] width);
    logic [23:0] mask;
    for (int i = 0; i < 24; i++) begin
      mask[i] = width > 5'(i);
    end
    return mask;
  endfunction

  // Choose the bank of the next block. It joins the open bank when its slot
  // follows the last block's and it fits, and otherwise needs the other bank
  // to be free. The scan has compared the slots, because blocks leave in order.
  assign used_after  = {1'b0, fill_used} + {7'd0, desc_words};
  assign append      = fill_open && desc_follows && used_after <= 11'd512;
  assign target      = fill_open ? !open_bank : next_bank;
  assign start_block = desc_valid && issue_left == 5'd0 && (append || !bank_busy[target]);
  assign issue       = start_block || issue_left != 5'd0;
  assign issue_entry = start_block ? desc_entry : next_entry;
  assign desc_pop    = start_block;

  always_comb begin
    bank_open  = '0;
    bank_close = '0;
    bank_open[target]     = start_block && !append;
    bank_close[open_bank] = flush_close && fill_open;
    if (c_valid && c_first && c_info.close_prev) bank_close[!c_info.bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open  <= 1'b0;
      open_bank  <= 1'b0;
      next_bank  <= 1'b0;
      issue_left <= '0;
      k_valid    <= 1'b0;
    end else begin
      if (start_block && !append) begin
        fill_open <= 1'b1;
        open_bank <= target;
        next_bank <= !target;
      end else if (flush_close) begin
        fill_open <= 1'b0;
      end
      if (start_block) issue_left <= desc_count - 5'd1;
      else if (issue_left != 5'd0) issue_left <= issue_left - 5'd1;
      k_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (start_block) begin
      fill_used      <= append ? used_after[9:0] : {6'd0, desc_words};
      if (!append) bank_slot[target] <= desc_slot;
      bank_words[append ? open_bank : target] <= append ? used_after[9:0] : {6'd0, desc_words};
      k_info.count      <= desc_count;
      k_info.widths     <= desc_widths;
      k_info.bits       <= {2'd0, desc_widths[4:0]} + {2'd0, desc_widths[9:5]} + {2'd0, desc_widths[14:10]};
      k_info.bank       <= append ? open_bank : target;
      k_info.start      <= append ? fill_used[8:0] : 9'd0;
      k_info.close_prev <= fill_open && !append;
    end
    if (issue) begin
      pk_addr    <= issue_entry;
      next_entry <= issue_entry == EW'(VRF_DEPTH - 1) ? '0 : issue_entry + 1'b1;
      k_first    <= start_block;
      k_last     <= start_block ? desc_count == 5'd1 : issue_left == 5'd1;
    end
  end

  // Register the file data and release the entry
  always_ff @(posedge clk) begin
    if (rst) begin
      r_valid    <= 1'b0;
      pk_release <= 1'b0;
    end else begin
      r_valid    <= k_valid;
      pk_release <= k_valid;
    end
  end

  vpc_clock_gate u_cg_read (
    .clk         (clk),
    .enable      (k_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (r_clk)
  );

  always_ff @(posedge r_clk) begin
    r_vertex         <= pk_data;
    r_first          <= k_first;
    r_last           <= k_last;
    r_info           <= k_info;
    pk_release_entry <= pk_addr;
  end

  // Deltas against the first vertex, cut to their widths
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
      masked[24*c +: 24] = (r_vertex[24*c +: 24] - block_vertex[24*c +: 24]) & low_bits(r_info.widths[5*c +: 5]);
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
    d_payload <= r_first ? r_vertex : masked;
    d_first   <= r_first;
    d_last    <= r_last;
    d_info    <= r_info;
  end

  // Pack the three deltas of a vertex, x first
  always_comb begin
    logic [5:0] y_shift;
    logic [6:0] z_shift;
    y_shift       = {1'b0, d_info.widths[4:0]};
    z_shift       = {2'd0, d_info.widths[4:0]} + {2'd0, d_info.widths[9:5]};
    packed_deltas = {48'd0, d_payload[23:0]} | ({48'd0, d_payload[47:24]} << y_shift) |
                    ({48'd0, d_payload[71:48]} << z_shift);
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
    c_first   <= d_first;
    c_last    <= d_last;
    c_info    <= d_info;
  end

  // Append the vertex to the bit string and emit every full word. The last
  // vertex can complete one word and leave a partial one, so two words leave
  // in that cycle, always to the even and the odd SRAM of the bank.
  assign merged      = {72'd0, pending} | ({127'd0, c_payload} << pending_bits);
  assign total       = {1'b0, pending_bits} + {1'b0, c_info.bits};
  assign overflow    = total[7];
  assign header      = {36'd0, c_info.widths[14:10], c_info.widths[9:5], c_info.widths[4:0], c_info.count, c_payload};
  assign first_word  = c_first ? header : merged[127:0];
  assign second_word = {57'd0, merged[198:128]};
  assign emit_first  = c_valid && (c_first || overflow || (c_last && total != 8'd0));
  assign emit_second = c_valid && !c_first && c_last && overflow && total != 8'd128;
  assign word_addr   = c_first ? c_info.start : write_addr;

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
      fill_bank     <= c_info.bank;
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

  assign idle = issue_left == 5'd0 && !k_valid && !r_valid && !d_valid && !c_valid && !fill_even && !fill_odd;

endmodule
