// Block width scan

module vpc_width_scan #(
  parameter int EW = 5
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // File write port
  input  logic          vw_valid,
  input  logic [EW-1:0] vw_entry,
  input  logic [3:0]    vw_position,
  input  logic [71:0]   vw_data,
  input  logic          cmd_pos_base,
  input  logic          cmd_flush,
  input  logic [35:0]   cmd_slot,

  // Closed blocks
  output logic          close_now,
  output logic          block_open,
  output logic          desc_valid,
  output logic [EW-1:0] desc_entry,
  output logic [4:0]    desc_count,
  output logic [14:0]   desc_widths,
  output logic [35:0]   desc_slot,
  output logic          desc_follows,
  output logic [3:0]    desc_words,
  output logic          busy
);

  // Input stage
  logic            in_valid;
  logic            in_first;
  logic            in_close;
  logic            in_pos_base;
  logic [EW-1:0]   in_entry;
  logic [71:0]     in_data;
  logic [35:0]     in_slot;
  logic            in_clk;

  // Open block
  logic [4:0]      block_count;
  logic [EW-1:0]   block_entry;
  logic [35:0]     block_slot;
  logic [35:0]     next_slot;
  logic [35:0]     follow_slot;
  logic [35:0]     closing_slot;
  logic [71:0]     first_vertex;
  logic            first_clk;
  logic            delta_valid;
  logic            delta_first;
  logic [2:0][23:0] delta;
  logic            delta_clk;
  logic [2:0][22:0] spread;
  logic [2:0]      moved;
  logic            spread_clk;

  // Closed block, then its widths
  logic            closing;
  logic            settled;
  logic            close_clk;
  logic [EW-1:0]   close_entry;
  logic [4:0]      close_count;
  logic [35:0]     close_slot;
  logic            close_follows;
  logic [2:0][4:0] width;
  logic            measured;
  logic            measure_clk;
  logic [3:0]      count_less_one;
  logic [6:0]      block_bits;
  logic [10:0]     delta_bits;

  // Reserve a queue entry in the cycle the block closes at the write port
  assign close_now = (vw_valid && vw_position == 4'd15) || ((cmd_pos_base || cmd_flush) && block_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_open  <= 1'b0;
      in_valid    <= 1'b0;
      in_close    <= 1'b0;
      in_pos_base <= 1'b0;
    end else begin
      block_open  <= (block_open || vw_valid) && !close_now;
      in_valid    <= vw_valid;
      in_close    <= close_now;
      in_pos_base <= cmd_pos_base;
    end
  end

  // Register the write port before any logic
  vpc_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (vw_valid || cmd_pos_base || rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_first <= !block_open;
    in_entry <= vw_entry;
    in_data  <= vw_data;
    in_slot  <= cmd_slot;
  end

  // Track the open block
  assign closing_slot = in_valid && in_first ? next_slot : block_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_slot   <= '0;
      follow_slot <= '0;
      block_count <= '0;
    end else begin
      if (in_pos_base) next_slot <= in_slot;
      else if (in_valid && in_first) next_slot <= next_slot + 36'd10;
      if (in_close) follow_slot <= closing_slot + 36'd10;
      if (in_valid) block_count <= in_first ? 5'd1 : block_count + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && in_first) begin
      block_entry <= in_entry;
      block_slot  <= next_slot;
    end
  end

  vpc_clock_gate u_cg_close (
    .clk         (clk),
    .enable      (in_close || rst),
    .test_enable (scan_en),
    .gated_clk   (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_entry   <= in_valid && in_first ? in_entry : block_entry;
    close_count   <= in_valid ? (in_first ? 5'd1 : block_count + 5'd1) : block_count;
    close_slot    <= closing_slot;
    close_follows <= closing_slot == follow_slot;
  end

  // Widest delta of each component against the first vertex
  vpc_clock_gate u_cg_first (
    .clk         (clk),
    .enable      ((in_valid && in_first) || rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_vertex <= in_data;
  end

  vpc_clock_gate u_cg_delta (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (delta_clk)
  );

  always_ff @(posedge delta_clk) begin
    for (int c = 0; c < 3; c++) begin
      delta[c] <= in_data[24*c +: 24] - first_vertex[24*c +: 24];
    end
    delta_first <= in_first;
  end

  always_ff @(posedge clk) begin
    if (rst) delta_valid <= 1'b0;
    else delta_valid <= in_valid;
  end

  vpc_clock_gate u_cg_spread (
    .clk         (clk),
    .enable      (delta_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (spread_clk)
  );

  // A delta d needs the bits of d XOR its sign, plus the sign bit
  always_ff @(posedge spread_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (delta_first) begin
        spread[c] <= '0;
        moved[c]  <= 1'b0;
      end else begin
        spread[c] <= spread[c] | (delta[c][22:0] ^ {23{delta[c][23]}});
        moved[c]  <= moved[c] || delta[c] != 24'd0;
      end
    end
  end

  // Widths, once the last delta of the block is in
  always_ff @(posedge clk) begin
    if (rst) begin
      closing  <= 1'b0;
      settled  <= 1'b0;
      measured <= 1'b0;
    end else begin
      closing  <= in_close;
      settled  <= closing;
      measured <= settled;
    end
  end

  always_comb begin
    for (int c = 0; c < 3; c++) begin
      width[c] = moved[c] ? 5'd1 : 5'd0;
      for (int b = 0; b < 23; b++) begin
        if (spread[c][b]) width[c] = 5'(b + 2);
      end
    end
  end

  vpc_clock_gate u_cg_measure (
    .clk         (clk),
    .enable      (settled || rst),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    desc_entry   <= close_entry;
    desc_count   <= close_count;
    desc_widths  <= {width[2], width[1], width[0]};
    desc_slot    <= close_slot;
    desc_follows <= close_follows;
  end

  // Block length in words
  assign count_less_one = 4'(desc_count - 5'd1);
  assign block_bits     = {2'd0, desc_widths[4:0]} + {2'd0, desc_widths[9:5]} + {2'd0, desc_widths[14:10]};
  assign delta_bits     = {7'd0, count_less_one} * {4'd0, block_bits};
  assign desc_words     = 4'd1 + 4'((delta_bits + 11'd127) >> 7);
  assign desc_valid     = measured;
  assign busy           = in_close || closing || settled || measured;

endmodule
