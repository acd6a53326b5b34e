// Stream drain

module vpc_drain (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             run,

  // Position banks
  input  logic [1:0]       pos_open,
  input  logic [1:0]       pos_close,
  input  logic [1:0][35:0] pos_slot,
  input  logic [1:0][9:0]  pos_last_word,
  output logic [1:0]       pos_busy,

  // Index banks
  input  logic [1:0]       idx_open,
  input  logic [1:0]       idx_close,
  input  logic [1:0][36:0] idx_base,
  input  logic [1:0][8:0]  idx_last_record,
  output logic [1:0]       idx_busy,

  // Bank reads
  output logic             pos_read,
  output logic             pos_read_bank,
  output logic [8:0]       pos_read_addr,
  input  logic [127:0]     pos_read_data,
  output logic             idx_read,
  output logic             idx_read_bank,
  output logic [7:0]       idx_read_addr,
  input  logic [63:0]      idx_read_data,

  // Crossing
  input  logic [4:0]       data_free,
  output logic             data_push,
  output logic [127:0]     data_word,
  input  logic [2:0]       command_free,
  output logic             command_push,
  output logic [41:0]      command_word,
  input  logic [5:0]       acked_bursts
);

  // Bank state, indexed {stream, bank} with position 0 and index 1
  logic [3:0]      busy;
  logic [3:0]      closed;
  logic [3:0]      walked;
  logic [3:0]      sent;
  logic [3:0][5:0] last_burst;
  logic [3:0]      freeing;
  logic [3:0]      walk_done;
  logic [3:0]      sent_now;
  logic [5:0]      issued_bursts;
  logic            pos_oldest;
  logic            idx_oldest;

  // Read side
  logic            stream;
  logic            next_stream;
  logic            pos_walk;
  logic            idx_walk;
  logic [9:0]      pos_next;
  logic [8:0]      idx_next;
  logic [3:0]      idx_phase;
  logic [3:0]      idx_phase_now;
  logic [9:0]      pos_end;
  logic            pos_end_valid;
  logic            header_seen;
  logic [8:0]      header_addr;
  logic [3:0]      header_words;
  logic            pos_work;
  logic            idx_work;
  logic            pos_boundary;
  logic            idx_boundary;
  logic            at_boundary;
  logic            pos_last;
  logic            idx_last;
  logic [2:0]      inflight;
  logic            credit;
  logic            read_now;
  logic            read_pos;
  logic            read_idx;

  // Read pipeline tags
  logic            s0_valid;
  logic            s0_stream;
  logic            s0_bank;
  logic [8:0]      s0_addr;
  logic            s0_first;
  logic            s0_last;
  logic            s0_half;
  logic            s1_valid;
  logic            s1_stream;
  logic            s1_bank;
  logic [8:0]      s1_addr;
  logic            s1_first;
  logic            s1_last;
  logic            s1_half;
  logic            s2_valid;
  logic            s2_stream;
  logic            s2_bank;
  logic [8:0]      s2_addr;
  logic            s2_first;
  logic            s2_last;
  logic [36:0]     s2_base;
  logic [63:0]     beat_low;
  logic [63:0]     beat_high;
  logic [127:0]    beat;
  logic            lower_held;
  logic            lower_held_next;
  logic            low_clk;
  logic            high_clk;
  logic            capture_low;
  logic            capture_high;

  // Burst assembly
  logic [35:0]     pos_block_slot;
  logic [35:0]     pos_word_addr;
  logic [3:0]      pos_left;
  logic [36:0]     idx_mem;
  logic [35:0]     burst_start;
  logic [3:0]      burst_beats;
  logic            burst_open;
  logic            burst_upper;
  logic            header;
  logic            single_word;
  logic [3:0]      count_less_one;
  logic [6:0]      block_bits;
  logic [10:0]     delta_bits;
  logic [3:0]      block_words;
  logic [35:0]     slot;
  logic [35:0]     word_addr;
  logic [3:0]      left_after;
  logic [36:0]     record_addr;
  logic            begins;
  logic            ends;
  logic            push_beat;
  logic [35:0]     start;
  logic [3:0]      length;
  logic            upper;
  logic            lower;

  // Commands waiting for room in the crossing
  logic [44:0]      queue [2];
  logic             queue_write;
  logic             queue_read;
  logic [1:0]       queue_count;
  logic [1:0]       queue_clk;
  logic             queue_push;
  logic             queue_pop;
  logic [44:0]      queue_head;
  logic [3:0]       head_bank;

  // Free a bank once the fabric has answered its last burst
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [5:0] distance;
      distance = acked_bursts - last_burst[b];
      freeing[b] = run && sent[b] && distance < 6'd32;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy   <= '0;
      closed <= '0;
      walked <= '0;
      sent   <= '0;
    end else begin
      busy   <= (busy | {idx_open, pos_open}) & ~freeing;
      closed <= (closed | {idx_close, pos_close}) & ~freeing;
      if (!run) begin
        walked <= '0;
        sent   <= '0;
      end else begin
        walked <= (walked | walk_done) & ~freeing;
        sent   <= (sent | sent_now) & ~freeing;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) last_burst[b] <= '0;
      else if (sent_now[b]) last_burst[b] <= issued_bursts + 6'd1;
    end
  end

  assign pos_busy = busy[1:0];
  assign idx_busy = busy[3:2];

  // Track the oldest bank of each stream, where a replay starts
  always_ff @(posedge clk) begin
    if (rst) begin
      pos_oldest <= 1'b0;
      idx_oldest <= 1'b0;
    end else begin
      pos_oldest <= pos_oldest ^ freeing[0] ^ freeing[1];
      idx_oldest <= idx_oldest ^ freeing[2] ^ freeing[3];
    end
  end

  // Choose the stream at a burst boundary
  assign pos_work      = closed[{1'b0, pos_walk}] && !walked[{1'b0, pos_walk}];
  assign idx_work      = closed[{1'b1, idx_walk}] && !walked[{1'b1, idx_walk}];
  assign idx_phase_now = idx_next == 9'd0 ? idx_base[idx_walk][3:0] : idx_phase;
  assign pos_boundary  = pos_next == 10'd0 || (pos_end_valid && pos_end == pos_next);
  assign idx_boundary  = idx_next == 9'd0 || idx_phase_now == 4'd0;
  assign at_boundary   = stream ? idx_boundary : pos_boundary;
  assign next_stream   = at_boundary && (stream ? pos_work : idx_work) ? !stream : stream;
  assign pos_last      = pos_next == pos_last_word[pos_walk];
  assign idx_last      = idx_next == idx_last_record[idx_walk];

  // Read only when the crossing has room for every word and command in flight
  assign inflight = {2'd0, s0_valid} + {2'd0, s1_valid} + {2'd0, s2_valid || lower_held};
  assign credit   = data_free > {2'd0, inflight} &&
                    {2'd0, command_free} + 5'd2 - {3'd0, queue_count} > {2'd0, inflight};
  assign read_now = run && credit && (next_stream ? idx_work : pos_work);
  assign read_pos = read_now && !next_stream;
  assign read_idx = read_now && next_stream;

  always_comb begin
    walk_done = '0;
    walk_done[{1'b0, pos_walk}] = read_pos && pos_last;
    walk_done[{1'b1, idx_walk}] = read_idx && idx_last;
  end

  // Restart every walk from the oldest bank while the crossing is stopped,
  // so that a fabric reset sends each unanswered bank again from its start
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      stream        <= 1'b0;
      pos_walk      <= pos_oldest;
      idx_walk      <= idx_oldest;
      pos_next      <= '0;
      idx_next      <= '0;
      pos_end_valid <= 1'b0;
    end else begin
      stream <= next_stream;
      if (read_pos) begin
        pos_next <= pos_last ? 10'd0 : pos_next + 10'd1;
        if (pos_last) pos_walk <= !pos_walk;
      end
      if (read_idx) begin
        idx_next <= idx_last ? 9'd0 : idx_next + 9'd1;
        if (idx_last) idx_walk <= !idx_walk;
      end
      if (read_pos && pos_last) pos_end_valid <= 1'b0;
      else if (header_seen) pos_end_valid <= 1'b1;
    end
  end

  // The end of a block reaches the read side two cycles after its header.
  // A header of a walk that has already ended is dropped, because the walk
  // may be back on the same bank by then and would take its end for a boundary.
  always_ff @(posedge clk) begin
    if (rst || !run) header_seen <= 1'b0;
    else header_seen <= s2_valid && !s2_stream && header && s2_bank == pos_walk && !walked[{1'b0, s2_bank}] &&
                        !(read_pos && pos_last);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      idx_phase <= '0;
      pos_end   <= '0;
    end else begin
      if (read_idx) idx_phase <= idx_phase_now + 4'd1;
      if (header_seen) pos_end <= {1'b0, header_addr} + {6'd0, header_words};
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid && !s2_stream && header) begin
      header_addr  <= s2_addr;
      header_words <= block_words;
    end
  end

  // Read stage, registered at the bank pins
  always_ff @(posedge clk) begin
    if (rst || !run) begin
      s0_valid <= 1'b0;
      pos_read <= 1'b0;
      idx_read <= 1'b0;
    end else begin
      s0_valid <= read_now;
      pos_read <= read_pos;
      idx_read <= read_idx;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s0_stream <= 1'b0;
      s0_bank   <= 1'b0;
      s0_first  <= 1'b0;
      s0_last   <= 1'b0;
      s0_half   <= 1'b0;
    end else if (read_now) begin
      s0_stream <= next_stream;
      s0_bank   <= next_stream ? idx_walk : pos_walk;
      s0_first  <= next_stream ? idx_next == 9'd0 : pos_next == 10'd0;
      s0_last   <= next_stream ? idx_last : pos_last;
      s0_half   <= idx_phase_now[0];
    end
  end

  always_ff @(posedge clk) begin
    if (read_now) s0_addr <= next_stream ? {1'b0, idx_next[7:0]} : pos_next[8:0];
  end

  assign pos_read_bank = s0_bank;
  assign pos_read_addr = s0_addr;
  assign idx_read_bank = s0_bank;
  assign idx_read_addr = s0_addr[7:0];

  // Bank output stage
  always_ff @(posedge clk) begin
    if (rst || !run) s1_valid <= 1'b0;
    else s1_valid <= s0_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_stream <= 1'b0;
      s1_bank   <= 1'b0;
      s1_first  <= 1'b0;
      s1_last   <= 1'b0;
      s1_half   <= 1'b0;
    end else if (s0_valid) begin
      s1_stream <= s0_stream;
      s1_bank   <= s0_bank;
      s1_first  <= s0_first;
      s1_last   <= s0_last;
      s1_half   <= s0_half;
    end
  end

  always_ff @(posedge clk) begin
    if (s0_valid) s1_addr <= s0_addr;
  end

  // Register the bank data in the cycle after the read, and pair index records.
  // A lower record is copied to both halves, so that a one-record beat carries no stale bytes.
  assign capture_high = s1_valid;
  assign capture_low  = s1_valid && (!s1_stream || !s1_half || !lower_held_next);

  vpc_clock_gate u_cg_beat_low (
    .clk         (clk),
    .enable      (capture_low || rst),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  vpc_clock_gate u_cg_beat_high (
    .clk         (clk),
    .enable      (capture_high || rst),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  always_ff @(posedge low_clk) begin
    beat_low <= s1_stream ? idx_read_data : pos_read_data[63:0];
  end

  always_ff @(posedge high_clk) begin
    beat_high <= s1_stream ? idx_read_data : pos_read_data[127:64];
  end

  assign beat = {beat_high, beat_low};

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      s2_valid   <= 1'b0;
      lower_held <= 1'b0;
    end else begin
      s2_valid   <= s1_valid;
      lower_held <= lower_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_stream <= 1'b0;
      s2_bank   <= 1'b0;
      s2_first  <= 1'b0;
      s2_last   <= 1'b0;
    end else if (s1_valid) begin
      s2_stream <= s1_stream;
      s2_bank   <= s1_bank;
      s2_first  <= s1_first;
      s2_last   <= s1_last;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_valid) s2_addr <= s1_addr;
    if (s1_valid && s1_first) s2_base <= s1_stream ? idx_base[s1_bank] : {1'b0, pos_slot[s1_bank]};
  end

  // Position header: block length from its count and widths
  assign header         = s2_first || pos_left == 4'd0;
  assign single_word    = beat[76:72] == 5'd1 || beat[91:77] == 15'd0;
  assign count_less_one = beat[75:72] - 4'd1;
  assign block_bits     = {2'd0, beat[81:77]} + {2'd0, beat[86:82]} + {2'd0, beat[91:87]};
  assign delta_bits     = count_less_one * block_bits;
  assign block_words    = 4'd1 + 4'((delta_bits + 11'd127) >> 7);
  assign slot           = s2_first ? s2_base[35:0] : pos_block_slot + 36'd10;
  assign word_addr      = header ? slot : pos_word_addr;
  assign left_after     = header ? block_words - 4'd1 : pos_left - 4'd1;

  // Index record position
  assign record_addr = s2_first ? s2_base : idx_mem;

  // Burst boundaries: block end or 4 KB for positions, 8-beat groups for records
  always_comb begin
    if (!s2_stream) begin
      begins    = header || !burst_open;
      ends      = (header ? single_word : pos_left == 4'd1) || word_addr[7:0] == 8'hff;
      push_beat = 1'b1;
      start     = begins ? word_addr : burst_start;
      upper     = 1'b0;
      lower     = 1'b0;
    end else begin
      begins    = s2_first || record_addr[3:0] == 4'd0;
      ends      = s2_last || record_addr[3:0] == 4'd15;
      push_beat = record_addr[0] || ends;
      start     = begins ? record_addr[36:1] : burst_start;
      upper     = begins ? record_addr[0] : burst_upper;
      lower     = !record_addr[0];
    end
    length = begins ? 4'd0 : burst_beats;
  end

  assign lower_held_next = s2_valid ? s2_stream && !push_beat : lower_held;

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      pos_left   <= '0;
      burst_open <= 1'b0;
    end else if (s2_valid) begin
      if (!s2_stream) pos_left <= left_after;
      burst_open <= !ends;
    end
  end

  always_ff @(posedge clk) begin
    if (s2_valid) begin
      burst_start <= start;
      burst_upper <= upper;
      burst_beats <= length + {3'd0, push_beat};
      if (!s2_stream) begin
        if (header) pos_block_slot <= slot;
        pos_word_addr <= word_addr + 36'd1;
      end else begin
        idx_mem <= record_addr + 37'd1;
      end
    end
  end

  assign data_push = run && s2_valid && push_beat;
  assign data_word = beat;

  // Command queue
  assign queue_push = run && s2_valid && ends;
  assign queue_pop  = run && queue_count != 2'd0 && command_free != 3'd0;
  assign queue_head = queue[queue_read];

  for (genvar i = 0; i < 2; i++) begin : g_queue
    vpc_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((queue_push && queue_write == i) || rst),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[i])
    );

    logic [44:0] value;

    always_ff @(posedge queue_clk[i]) begin
      value <= {s2_last, s2_stream, s2_bank, start, length, upper, lower};
    end

    assign queue[i] = value;
  end

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      queue_write <= 1'b0;
      queue_read  <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_push) queue_write <= !queue_write;
      if (queue_pop) queue_read <= !queue_read;
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    end
  end

  assign command_push = queue_pop;
  assign command_word = queue_head[41:0];

  // Mark a bank sent when its last command enters the crossing
  always_comb begin
    head_bank = '0;
    head_bank[queue_head[43:42]] = 1'b1;
    sent_now = queue_pop && queue_head[44] ? head_bank : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || !run) issued_bursts <= '0;
    else if (queue_pop) issued_bursts <= issued_bursts + 6'd1;
  end

endmodule
