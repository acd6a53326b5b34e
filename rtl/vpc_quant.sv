// Position quantizer

module vpc_quant
  import vpc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                load,
  input  logic [95:0]         v0_data,
  output logic [VERTEX_W-1:0] vw_data
);

  logic        v1_clk;
  logic [1:0]  xy_sign;
  logic [1:0]  xy_zero;
  logic [1:0]  xy_clamp;
  logic [1:0]  xy_guard;
  logic [1:0]  xy_sticky;
  logic [22:0] xy_magnitude [2];
  logic        z_zero;
  logic        z_clamp;
  logic        z_guard;
  logic        z_sticky;
  logic [23:0] z_integer;

  logic [1:0]  xy_sign_q;
  logic [1:0]  xy_zero_q;
  logic [1:0]  xy_clamp_q;
  logic [1:0]  xy_guard_q;
  logic [1:0]  xy_sticky_q;
  logic [22:0] xy_magnitude_q [2];
  logic        z_zero_q;
  logic        z_clamp_q;
  logic        z_guard_q;
  logic        z_sticky_q;
  logic [23:0] z_integer_q;

  logic [23:0] xy_value [2];
  logic [23:0] z_value;

  // V1: unpack and scale x and y by 256
  // The rounding decision is left to V2, so that V1 ends at the shifter and the sticky bit.
  for (genvar lane = 0; lane < 2; lane++) begin : g_xy_v1
    logic [31:0] bits;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        is_nan;
    logic        is_large;
    logic        is_tiny;
    logic        rounds_over;
    logic [23:0] mantissa;
    logic [54:0] spread;
    logic [23:0] scaled;
    logic [23:0] below_guard;

    assign bits = v0_data[32*lane +: 32];
    assign exponent = bits[30:23];
    assign fraction = bits[22:0];

    // Classify
    assign is_nan = (exponent == 8'hff) && (fraction != '0);
    assign is_large = exponent >= 8'd142;
    assign is_tiny = exponent < 8'd118;

    // Only a magnitude of 2^23 - 1/2 rounds past the largest value, to 2^23, which equals the clamped
    // value of either sign, so it is clamped here and V2 needs no overflow test behind its adder.
    assign rounds_over = (exponent == 8'd141) && (fraction == '1);

    // Shift the mantissa right by 141 - exponent, 0 to 23 here, which leaves the guard bit in bit 0
    // This is done as a left shift by the low five exponent bits, and exponent bit 7 picks the window
    // (exponents 128 to 141, or 118 to 127), so that no subtraction comes before the shifter.
    assign mantissa = {1'b1, fraction};
    assign spread = {31'd0, mantissa} << exponent[4:0];
    assign scaled = exponent[7] ? 24'(spread >> 13) : 24'(spread >> 45);

    // Mark the mantissa bits below the guard bit straight from the exponent, beside the shifter
    for (genvar position = 0; position < 24; position++) begin : g_below
      assign below_guard[position] = exponent < 8'(141 - position);
    end

    assign xy_sign[lane] = bits[31];
    assign xy_zero[lane] = is_nan | is_tiny;
    assign xy_clamp[lane] = (is_large | rounds_over) & ~is_nan;
    assign xy_magnitude[lane] = scaled[23:1];
    assign xy_guard[lane] = scaled[0];
    assign xy_sticky[lane] = |(mantissa & below_guard);
  end

  // V1: unpack and scale z by 2^24 - 1
  // The exact product M * (2^24 - 1) equals (M - 1) * 2^24 + (2^24 - M), where the second term is
  // above 0 and at most 2^23. For a shift s of 1 or more it rounds to (M >> s) plus one exactly when
  // the bits of M below bit s exceed one half, that is, bit s - 1 is set and some lower bit is set.
  // At s = 0 it gives M - 1, or M for M = 2^23, which is a tie to even.
  always_comb begin
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        is_nan;
    logic [23:0] mantissa;
    logic [55:0] spread;
    logic [24:0] scaled;
    logic [23:0] below_guard;

    exponent = v0_data[94:87];
    fraction = v0_data[86:64];
    is_nan = (exponent == 8'hff) && (fraction != '0);

    // Negative values, NaN and values below 2^-25 give 0, and values of 1.0 and more clamp
    z_zero = v0_data[95] | is_nan | (exponent < 8'd102);
    z_clamp = ~v0_data[95] & ~is_nan & (exponent >= 8'd127);

    // Shift M right by 126 - exponent, which is 0 to 24 here, keeping the guard bit below it
    // Exponents 102 to 126 share bits 7 to 5, so a left shift by the low five bits does it.
    mantissa = {1'b1, fraction};
    spread = {31'd0, mantissa, 1'b0} << exponent[4:0];
    scaled = 25'(spread >> 30);

    // Mark the bits below the guard bit straight from the exponent
    for (int position = 0; position < 24; position++) begin
      below_guard[position] = exponent < 8'(125 - position);
    end

    // Take M - 1 at shift 0 from a decrement beside the shifter
    if (exponent == 8'd126) begin
      z_integer = (fraction == '0) ? mantissa : {1'b1, fraction - 23'd1};
    end else begin
      z_integer = scaled[24:1];
    end
    z_guard = scaled[0];
    z_sticky = |(mantissa & below_guard);
  end

  // V1 registers
  vpc_clock_gate u_v1_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (scan_en),
    .gated_clk   (v1_clk)
  );

  always_ff @(posedge v1_clk) begin
    xy_sign_q <= xy_sign;
    xy_zero_q <= xy_zero;
    xy_clamp_q <= xy_clamp;
    xy_guard_q <= xy_guard;
    xy_sticky_q <= xy_sticky;
    xy_magnitude_q <= xy_magnitude;
    z_zero_q <= z_zero;
    z_clamp_q <= z_clamp;
    z_guard_q <= z_guard;
    z_sticky_q <= z_sticky;
    z_integer_q <= z_integer;
  end

  // V2: round x and y to nearest even, negate and clamp
  for (genvar lane = 0; lane < 2; lane++) begin : g_xy_v2
    logic        round_up;
    logic [23:0] sum;

    assign round_up = xy_guard_q[lane] & (xy_sticky_q[lane] | xy_magnitude_q[lane][0]);

    // For a negative value, ~m + ~r equals -(m + r), so one adder rounds and negates
    assign sum = ({1'b0, xy_magnitude_q[lane]} ^ {24{xy_sign_q[lane]}})
               + {23'd0, round_up ^ xy_sign_q[lane]};

    always_comb begin
      if (xy_zero_q[lane]) begin
        xy_value[lane] = '0;
      end else if (xy_clamp_q[lane]) begin
        xy_value[lane] = xy_sign_q[lane] ? 24'h800000 : 24'h7fffff;
      end else begin
        xy_value[lane] = sum;
      end
    end
  end

  // V2: round and clamp z
  always_comb begin
    if (z_zero_q) begin
      z_value = '0;
    end else if (z_clamp_q) begin
      z_value = 24'hffffff;
    end else begin
      z_value = z_integer_q + {23'd0, z_guard_q & z_sticky_q};
    end
  end

  assign vw_data = {z_value, xy_value[1], xy_value[0]};

endmodule
