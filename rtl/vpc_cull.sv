// Triangle cull pipeline

module vpc_cull
  import vpc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,
  input  logic                                      advance,

  // T1
  input  logic                                      t1_valid,
  input  logic [BATCH_SLOT_W-1:0]                   t1_slot,
  input  logic                                      t1_first,
  input  logic                                      t1_last,
  input  logic                                      t1_index_error,
  input  logic [17:0]                               t1_indices,
  input  logic [2:0][VERTEX_W-1:0]                  read_data,

  // Batch descriptors
  input  logic [BATCH_SLOTS-1:0][63:0]              slot_scissor,
  input  logic [BATCH_SLOTS-1:0][2:0]               slot_raster,
  input  logic [BATCH_SLOTS-1:0]                    slot_small_cull,
  input  logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] slot_number,
  input  logic [BATCH_SLOTS-1:0]                    slot_idx_restart,
  input  logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] slot_idx_base,

  // T7
  output logic                                      t7_valid,
  output logic                                      t7_survive,
  output logic [4*TILE_W-1:0]                       t7_tiles,
  output logic [COORD_W-1:0]                        t7_z_min,
  output logic [COORD_W-1:0]                        t7_z_max,
  output logic [3*VERTEX_NUMBER_W-1:0]              t7_numbers,
  output logic                                      t7_front,
  output logic                                      t7_restart,
  output logic [RECORD_ADDR_W-1:0]                  t7_idx_base,
  output logic                                      t7_last,
  output logic [BATCH_SLOT_W-1:0]                   t7_slot,

  output logic                                      error_number
);

  // Fields that travel with the triangle
  typedef struct packed {
    logic [BATCH_SLOT_W-1:0] slot;
    logic                    first;
    logic                    last;
    logic                    index_error;
    logic [17:0]             indices;
  } tag_t;

  logic t2_clk;
  logic t3_clk;
  logic t4_clk;
  logic t5_clk;
  logic t6_clk;
  logic t7_clk;

  logic t2_valid;
  logic t3_valid;
  logic t4_valid;
  logic t5_valid;
  logic t6_valid;

  tag_t t1_tag;
  tag_t t2_tag;
  tag_t t3_tag;
  tag_t t4_tag;
  tag_t t5_tag;
  tag_t t6_tag;

  // T2 operands
  logic [VERTEX_W-1:0] operand0;
  logic [VERTEX_W-1:0] operand1;
  logic [VERTEX_W-1:0] operand2;

  // T3
  logic signed [24:0]  dx1;
  logic signed [24:0]  dy1;
  logic signed [24:0]  dx2;
  logic signed [24:0]  dy2;
  logic signed [23:0]  min_x;
  logic signed [23:0]  max_x;
  logic signed [23:0]  min_y;
  logic signed [23:0]  max_y;
  logic [COORD_W-1:0]  z_min;
  logic [COORD_W-1:0]  z_max;
  logic                min_x_past_center;
  logic                max_x_before_center;
  logic                min_y_past_center;
  logic                max_y_before_center;
  logic signed [24:0]  t3_dx1;
  logic signed [24:0]  t3_dy1;
  logic signed [24:0]  t3_dx2;
  logic signed [24:0]  t3_dy2;
  logic signed [23:0]  t3_min_x;
  logic signed [23:0]  t3_max_x;
  logic signed [23:0]  t3_min_y;
  logic signed [23:0]  t3_max_y;
  logic [COORD_W-1:0]  t3_z_min;
  logic [COORD_W-1:0]  t3_z_max;
  logic                t3_min_x_past_center;
  logic                t3_max_x_before_center;
  logic                t3_min_y_past_center;
  logic                t3_max_y_before_center;

  // T4
  logic [2:0][50:0]    product_rows;
  logic [2:0][50:0]    negated_rows;
  logic                miss;
  logic [4*TILE_W-1:0] tiles;
  logic                empty;
  logic [2:0][50:0]    t4_product_rows;
  logic [2:0][50:0]    t4_negated_rows;
  logic                t4_miss;
  logic                t4_empty;
  logic [4*TILE_W-1:0] t4_tiles;
  logic [COORD_W-1:0]  t4_z_min;
  logic [COORD_W-1:0]  t4_z_max;

  // T5
  logic [50:0]         area_sum;
  logic [50:0]         area_carry;
  logic [50:0]         t5_area_sum;
  logic [50:0]         t5_area_carry;
  logic                t5_miss;
  logic [4*TILE_W-1:0] t5_tiles;
  logic [COORD_W-1:0]  t5_z_min;
  logic [COORD_W-1:0]  t5_z_max;

  // T6
  logic signed [50:0]  area;
  logic                area_zero;
  logic                t6_negative;
  logic                t6_zero;
  logic                t6_miss;
  logic [4*TILE_W-1:0] t6_tiles;
  logic [COORD_W-1:0]  t6_z_min;
  logic [COORD_W-1:0]  t6_z_max;

  // T7
  logic                front;
  logic                survive;
  logic                number_error;
  logic [3*VERTEX_NUMBER_W-1:0] numbers;
  logic                t7_number_error;

  assign t1_tag = '{
    slot:        t1_slot,
    first:       t1_first,
    last:        t1_last,
    index_error: t1_index_error,
    indices:     t1_indices
  };

  // Stage valids, held while the pipeline stalls
  always_ff @(posedge clk) begin
    if (rst) begin
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
      t4_valid <= 1'b0;
      t5_valid <= 1'b0;
      t6_valid <= 1'b0;
      t7_valid <= 1'b0;
    end else if (advance) begin
      t2_valid <= t1_valid;
      t3_valid <= t2_valid;
      t4_valid <= t3_valid;
      t5_valid <= t4_valid;
      t6_valid <= t5_valid;
      t7_valid <= t6_valid;
    end
  end

  // Stage clock gates, each open when a triangle moves into its stage
  vpc_clock_gate u_t2_gate (
    .clk         (clk),
    .enable      ((advance & t1_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (t2_clk)
  );

  vpc_clock_gate u_t3_gate (
    .clk         (clk),
    .enable      ((advance & t2_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (t3_clk)
  );

  vpc_clock_gate u_t4_gate (
    .clk         (clk),
    .enable      ((advance & t3_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (t4_clk)
  );

  vpc_clock_gate u_t5_gate (
    .clk         (clk),
    .enable      ((advance & t4_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (t5_clk)
  );

  vpc_clock_gate u_t6_gate (
    .clk         (clk),
    .enable      ((advance & t5_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (t6_clk)
  );

  vpc_clock_gate u_t7_gate (
    .clk         (clk),
    .enable      ((advance & t6_valid) | rst),
    .test_enable (scan_en),
    .gated_clk   (t7_clk)
  );

  // T2: operand registers
  always_ff @(posedge t2_clk) begin
    operand0 <= read_data[0];
    operand1 <= read_data[1];
    operand2 <= read_data[2];
    t2_tag <= t1_tag;
  end

  // T3: edge differences
  always_comb begin
    logic signed [24:0] x0;
    logic signed [24:0] x1;
    logic signed [24:0] x2;
    logic signed [24:0] y0;
    logic signed [24:0] y1;
    logic signed [24:0] y2;

    x0 = 25'(signed'(operand0[23:0]));
    x1 = 25'(signed'(operand1[23:0]));
    x2 = 25'(signed'(operand2[23:0]));
    y0 = 25'(signed'(operand0[47:24]));
    y1 = 25'(signed'(operand1[47:24]));
    y2 = 25'(signed'(operand2[47:24]));
    dx1 = x1 - x0;
    dy1 = y1 - y0;
    dx2 = x2 - x0;
    dy2 = y2 - y0;
  end

  // T3: bounding box and depth bounds
  // The three compares of each coordinate run side by side, so each bound is one compare and one
  // select deep. A tie may pick either value, which is the same.
  function automatic logic [47:0] bounds(input logic [23:0] a, input logic [23:0] b,
                                        input logic [23:0] c, input logic b_below_a,
                                        input logic c_below_a, input logic c_below_b);
    logic [23:0] low;
    logic [23:0] high;

    if (~b_below_a & ~c_below_a) begin
      low = a;
    end else if (b_below_a & ~c_below_b) begin
      low = b;
    end else begin
      low = c;
    end

    if (b_below_a & c_below_a) begin
      high = a;
    end else if (~b_below_a & c_below_b) begin
      high = b;
    end else begin
      high = c;
    end

    return {high, low};
  endfunction

  always_comb begin
    logic signed [23:0] x [3];
    logic signed [23:0] y [3];
    logic [COORD_W-1:0] z [3];

    x[0] = operand0[23:0];
    x[1] = operand1[23:0];
    x[2] = operand2[23:0];
    y[0] = operand0[47:24];
    y[1] = operand1[47:24];
    y[2] = operand2[47:24];
    z[0] = operand0[71:48];
    z[1] = operand1[71:48];
    z[2] = operand2[71:48];
    {max_x, min_x} = bounds(x[0], x[1], x[2], x[1] < x[0], x[2] < x[0], x[2] < x[1]);
    {max_y, min_y} = bounds(y[0], y[1], y[2], y[1] < y[0], y[2] < y[0], y[2] < y[1]);
    {z_max, z_min} = bounds(z[0], z[1], z[2], z[1] < z[0], z[2] < z[0], z[2] < z[1]);
  end

  // T3: ends of the box against the center of their pixel, for the small-triangle rule
  assign min_x_past_center = min_x[7] & (min_x[6:0] != 7'd0);
  assign max_x_before_center = ~max_x[7];
  assign min_y_past_center = min_y[7] & (min_y[6:0] != 7'd0);
  assign max_y_before_center = ~max_y[7];

  always_ff @(posedge t3_clk) begin
    t3_dx1 <= dx1;
    t3_dy1 <= dy1;
    t3_dx2 <= dx2;
    t3_dy2 <= dy2;
    t3_min_x <= min_x;
    t3_max_x <= max_x;
    t3_min_y <= min_y;
    t3_max_y <= max_y;
    t3_z_min <= z_min;
    t3_z_max <= z_max;
    t3_min_x_past_center <= min_x_past_center;
    t3_max_x_before_center <= max_x_before_center;
    t3_min_y_past_center <= min_y_past_center;
    t3_max_y_before_center <= max_y_before_center;
    t3_tag <= t2_tag;
  end

  // T4: both products of the area as three rows each, the second one negated
  // The carry chain of each product is left to T6, because a whole product missed the period at SS,
  // and the last counter level to T5, which has time to spare.
  vpc_booth_multiplier #(
    .NEGATE (1'b0)
  ) u_product (
    .multiplicand (t3_dx1),
    .multiplier   (t3_dy2),
    .rows_left    (product_rows)
  );

  vpc_booth_multiplier #(
    .NEGATE (1'b1)
  ) u_negated_product (
    .multiplicand (t3_dx2),
    .multiplier   (t3_dy1),
    .rows_left    (negated_rows)
  );

  // T4: scissor compare and tile range
  always_comb begin
    logic [63:0]        scissor;
    logic [15:0]        x_min;
    logic [15:0]        y_min;
    logic [15:0]        x_max;
    logic [15:0]        y_max;
    logic [TILE_W-1:0]  x_max_tile;
    logic [TILE_W-1:0]  y_max_tile;
    logic signed [24:0] left;
    logic signed [24:0] top;
    logic signed [24:0] right;
    logic signed [24:0] bottom;
    logic               min_x_before_left;
    logic               max_x_before_left;
    logic               min_x_before_right;
    logic               max_x_before_right;
    logic               min_y_before_top;
    logic               max_y_before_top;
    logic               min_y_before_bottom;
    logic               max_y_before_bottom;
    logic [TILE_W-1:0]  first_column;
    logic [TILE_W-1:0]  first_row;
    logic [TILE_W-1:0]  last_column;
    logic [TILE_W-1:0]  last_row;

    scissor = slot_scissor[t3_tag.slot];
    x_min = scissor[15:0];
    y_min = scissor[31:16];
    x_max = scissor[47:32];
    y_max = scissor[63:48];
    left = {1'b0, x_min, 8'd0};
    top = {1'b0, y_min, 8'd0};
    right = {1'b0, x_max, 8'd0};
    bottom = {1'b0, y_max, 8'd0};

    // Compare the box with the scissor in 1/256 pixel
    min_x_before_left = 25'(t3_min_x) < left;
    max_x_before_left = 25'(t3_max_x) < left;
    min_x_before_right = 25'(t3_min_x) < right;
    max_x_before_right = 25'(t3_max_x) < right;
    min_y_before_top = 25'(t3_min_y) < top;
    max_y_before_top = 25'(t3_max_y) < top;
    min_y_before_bottom = 25'(t3_min_y) < bottom;
    max_y_before_bottom = 25'(t3_max_y) < bottom;

    miss = max_x_before_left | ~min_x_before_right | max_y_before_top | ~min_y_before_bottom
         | (x_min >= x_max) | (y_min >= y_max);

    // Clamp the box to the scissor and take 32-pixel tiles; (256 * m - 1) >> 13 is (m - 1) >> 5
    x_max_tile = TILE_W'((x_max - 16'd1) >> 5);
    y_max_tile = TILE_W'((y_max - 16'd1) >> 5);
    first_column = min_x_before_left ? x_min[14:5] : t3_min_x[22:13];
    first_row = min_y_before_top ? y_min[14:5] : t3_min_y[22:13];
    last_column = max_x_before_right ? t3_max_x[22:13] : x_max_tile;
    last_row = max_y_before_bottom ? t3_max_y[22:13] : y_max_tile;
    tiles = {last_row, last_column, first_row, first_column};
  end

  // T4: pixel centers in the box, for the small-triangle rule
  // An axis holds a center when both ends lie in one pixel on either side of its center, in
  // neighbouring pixels unless both miss their own center, or further apart.
  function automatic logic holds_center(input logic [15:0] first_pixel, input logic [15:0] last_pixel,
                                        input logic low_past_center, input logic high_before_center);
    if (last_pixel == first_pixel) begin
      return ~low_past_center & ~high_before_center;
    end else if (last_pixel == first_pixel + 16'd1) begin
      return ~(low_past_center & high_before_center);
    end else begin
      return 1'b1;
    end
  endfunction

  always_comb begin
    logic x_held;
    logic y_held;

    x_held = holds_center(t3_min_x[23:8], t3_max_x[23:8], t3_min_x_past_center, t3_max_x_before_center);
    y_held = holds_center(t3_min_y[23:8], t3_max_y[23:8], t3_min_y_past_center, t3_max_y_before_center);
    empty = slot_small_cull[t3_tag.slot] & ~(x_held & y_held);
  end

  always_ff @(posedge t4_clk) begin
    t4_product_rows <= product_rows;
    t4_negated_rows <= negated_rows;
    t4_miss <= miss;
    t4_empty <= empty;
    t4_tiles <= tiles;
    t4_z_min <= t3_z_min;
    t4_z_max <= t3_z_max;
    t4_tag <= t3_tag;
  end

  // T5: reduce the six rows of the area to a sum and a carry vector
  // Carries of a row of counters move one place up, and the top one leaves the 51-bit sum.
  function automatic logic [50:0] carries(input logic [49:0] a, input logic [49:0] b,
                                         input logic [49:0] c);
    return {(a & b) | (a & c) | (b & c), 1'b0};
  endfunction

  always_comb begin
    logic [5:0][50:0] rows;
    logic [50:0]      low_sum;
    logic [50:0]      low_carry;
    logic [50:0]      high_sum;
    logic [50:0]      high_carry;
    logic [50:0]      middle_sum;
    logic [50:0]      middle_carry;

    rows = {t4_negated_rows, t4_product_rows};

    // Three layers of 3:2 counters, from 6 to 4 to 3 to 2 rows
    low_sum = rows[0] ^ rows[1] ^ rows[2];
    low_carry = carries(rows[0][49:0], rows[1][49:0], rows[2][49:0]);
    high_sum = rows[3] ^ rows[4] ^ rows[5];
    high_carry = carries(rows[3][49:0], rows[4][49:0], rows[5][49:0]);
    middle_sum = low_sum ^ low_carry ^ high_sum;
    middle_carry = carries(low_sum[49:0], low_carry[49:0], high_sum[49:0]);
    area_sum = middle_sum ^ middle_carry ^ high_carry;
    area_carry = carries(middle_sum[49:0], middle_carry[49:0], high_carry[49:0]);
  end

  always_ff @(posedge t5_clk) begin
    t5_area_sum <= area_sum;
    t5_area_carry <= area_carry;
    t5_miss <= t4_miss | t4_empty;
    t5_tiles <= t4_tiles;
    t5_z_min <= t4_z_min;
    t5_z_max <= t4_z_max;
    t5_tag <= t4_tag;
  end

  // T6: area, its sign and zero
  // A sum of two vectors is zero exactly when their XOR equals their OR shifted up by one, which
  // leaves only the sign behind the carry chain.
  assign area = t5_area_sum + t5_area_carry;
  assign area_zero = (t5_area_sum ^ t5_area_carry)
                   == {t5_area_sum[49:0] | t5_area_carry[49:0], 1'b0};

  always_ff @(posedge t6_clk) begin
    t6_negative <= area < 0;
    t6_zero <= area_zero;
    t6_miss <= t5_miss;
    t6_tiles <= t5_tiles;
    t6_z_min <= t5_z_min;
    t6_z_max <= t5_z_max;
    t6_tag <= t5_tag;
  end

  // T7: vertex numbers in the position stream
  always_comb begin
    logic [VERTEX_NUMBER_W:0]   first_number;
    logic [VERTEX_NUMBER_W+1:0] sum;

    first_number = slot_number[t6_tag.slot];
    number_error = 1'b0;
    for (int k = 0; k < 3; k++) begin
      sum = {1'b0, first_number} + {16'd0, t6_tag.indices[6*k +: 6]};
      numbers[VERTEX_NUMBER_W*k +: VERTEX_NUMBER_W] = sum[VERTEX_NUMBER_W-1:0];
      if (sum[VERTEX_NUMBER_W+1:VERTEX_NUMBER_W] != 2'd0) begin
        number_error = ~t6_tag.index_error;
      end
    end
  end

  // T7: facing and cull decision
  always_comb begin
    logic [2:0] raster;
    logic       facing_culled;

    raster = slot_raster[t6_tag.slot];
    if (raster[2]) begin
      front = ~t6_negative & ~t6_zero;
    end else begin
      front = t6_negative;
    end
    facing_culled = front ? raster[0] : raster[1];
    survive = ~(t6_tag.index_error | number_error | t6_zero | facing_culled | t6_miss);
  end

  // Flag the vertex number error from T7, when the triangle moves on
  assign error_number = advance & t7_valid & t7_number_error;

  always_ff @(posedge t7_clk) begin
    t7_survive <= survive;
    t7_number_error <= number_error;
    t7_tiles <= t6_tiles;
    t7_z_min <= t6_z_min;
    t7_z_max <= t6_z_max;
    t7_numbers <= numbers;
    t7_front <= front;
    t7_restart <= t6_tag.first & slot_idx_restart[t6_tag.slot];
    t7_idx_base <= slot_idx_base[t6_tag.slot];
    t7_last <= t6_tag.last;
    t7_slot <= t6_tag.slot;
  end

endmodule
