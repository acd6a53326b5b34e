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

  // Closing block, in the cycle it closes
  output logic          close_now,
  output logic [EW-1:0] close_entry,
  output logic [4:0]    close_count,
  output logic [35:0]   close_slot,
  output logic          close_follows,

  // Its widths, three cycles later
  output logic          widths_valid,
  output logic [14:0]   widths,
  output logic [3:0]    words,

  output logic          block_open,
  output logic          busy
);

  // Open block, tracked at the write port
  logic            opening;
  logic [EW-1:0]   block_entry;
  logic [4:0]      block_count;
  logic [35:0]     block_slot;
  logic [35:0]     next_slot;
  logic [35:0]     slot_after;
  logic [35:0]     follow_slot;
  logic            open_clk;

  // Input stage and running widths
  logic            in_valid;
  logic            in_first;
  logic [71:0]     in_data;
  logic            in_clk;
  logic [71:0]     first_vertex;
  logic            first_clk;
  logic [2:0][23:0] delta;
  logic [2:0][22:0] spread;
  logic [2:0]      moved;
  logic            spread_clk;

  // Closed block until its widths are out
  logic            in_close;
  logic            closing;
  logic [4:0]      in_count;
  logic            count_clk;
  logic [2:0][4:0] width;
  logic [3:0]      measured_deltas;
  logic [6:0]      measured_bits;
  logic            measure_clk;
  logic [10:0]     delta_bits;

  // Describe the closing block from the write port, so that the packer can start on it
  // before its widths are known
  assign opening       = vw_valid && !block_open;
  assign close_now     = (vw_valid && vw_position == 4'd15) || ((cmd_pos_base || cmd_flush) && block_open);
  assign close_entry   = block_open ? block_entry : vw_entry;
  assign close_count   = !vw_valid ? block_count : block_open ? block_count + 5'd1 : 5'd1;
  assign close_slot    = block_open ? block_slot : next_slot;
  assign close_follows = close_slot == follow_slot;
  assign slot_after    = next_slot + 36'd10;

  // While a block is open, next_slot already holds the slot after it
  always_ff @(posedge clk) begin
    if (rst) begin
      block_open  <= 1'b0;
      block_count <= '0;
      next_slot   <= '0;
      follow_slot <= '0;
    end else begin
      block_open <= (block_open || vw_valid) && !close_now;
      if (vw_valid) block_count <= close_count;
      if (cmd_pos_base) next_slot <= cmd_slot;
      else if (opening) next_slot <= slot_after;
      if (close_now) follow_slot <= block_open ? next_slot : slot_after;
    end
  end

  vpc_clock_gate u_cg_open (
    .clk         (clk),
    .enable      (opening || rst),
    .test_enable (scan_en),
    .gated_clk   (open_clk)
  );

  always_ff @(posedge open_clk) begin
    block_entry <= vw_entry;
    block_slot  <= next_slot;
  end

  // Register the write data before any logic
  always_ff @(posedge clk) begin
    if (rst) in_valid <= 1'b0;
    else in_valid <= vw_valid;
  end

  vpc_clock_gate u_cg_input (
    .clk         (clk),
    .enable      (vw_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    if (rst) in_first <= 1'b1;
    else in_first <= !block_open;
    in_data <= vw_data;
  end

  // Keep the first vertex of the block
  vpc_clock_gate u_cg_first (
    .clk         (clk),
    .enable      ((in_valid && in_first) || rst),
    .test_enable (scan_en),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_vertex <= in_data;
  end

  // Widest delta of each component against the first vertex
  // A delta d needs the bits of d XOR its sign, plus the sign bit.
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      delta[c] = in_data[24*c +: 24] - first_vertex[24*c +: 24];
    end
  end

  vpc_clock_gate u_cg_spread (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    for (int c = 0; c < 3; c++) begin
      if (in_first) begin
        spread[c] <= '0;
        moved[c]  <= 1'b0;
      end else begin
        spread[c] <= spread[c] | (delta[c][22:0] ^ {23{delta[c][23]}});
        moved[c]  <= moved[c] || delta[c] != 24'd0;
      end
    end
  end

  // Follow the close until the last delta is in
  // Blocks close at least two cycles apart, so one count register per stage is enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_close     <= 1'b0;
      closing      <= 1'b0;
      widths_valid <= 1'b0;
    end else begin
      in_close     <= close_now;
      closing      <= in_close;
      widths_valid <= closing;
    end
  end

  vpc_clock_gate u_cg_count (
    .clk         (clk),
    .enable      (close_now || rst),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    in_count <= close_count;
  end

  // Measure the widths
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
    .enable      (closing || rst),
    .test_enable (scan_en),
    .gated_clk   (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    widths          <= {width[2], width[1], width[0]};
    measured_bits   <= {2'd0, width[0]} + {2'd0, width[1]} + {2'd0, width[2]};
    measured_deltas <= 4'(in_count - 5'd1);
  end

  // Block length in words
  assign delta_bits = {7'd0, measured_deltas} * {4'd0, measured_bits};
  assign words      = 4'd1 + delta_bits[10:7] + {3'd0, delta_bits[6:0] != 7'd0};
  assign busy           = in_close || closing || widths_valid;

endmodule
