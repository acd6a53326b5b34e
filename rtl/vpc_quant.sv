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
  logic [1:0]  xy_round_up;
  logic [22:0] xy_magnitude [2];
  logic        z_zero;
  logic        z_clamp;
  logic        z_round_up;
  logic [23:0] z_integer;

  logic [1:0]  xy_sign_q;
  logic [1:0]  xy_zero_q;
  logic [1:0]  xy_clamp_q;
  logic [1:0]  xy_round_up_q;
  logic [22:0] xy_magnitude_q [2];
  logic        z_zero_q;
  logic        z_clamp_q;
  logic        z_round_up_q;
  logic [23:0] z_integer_q;

  logic [23:0] xy_value [2];
  logic [23:0] z_value;

  // V1: unpack and scale x and y by 256
  for (genvar lane = 0; lane < 2; lane++) begin : g_xy_v1
    logic [31:0] bits;
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        is_nan;
    logic        is_large;
    logic        is_tiny;
    logic [23:0] mantissa;
    logic [4:0]  shift;
    logic [23:0] scaled;
    logic [23:0] below_guard;
    logic        guard;
    logic        sticky;

    assign bits = v0_data[32*lane +: 32];
    assign exponent = bits[30:23];
    assign fraction = bits[22:0];

    // Classify
    assign is_nan = (exponent == 8'hff) && (fraction != '0);
    assign is_large = exponent >= 8'd142;
    assign is_tiny = exponent < 8'd118;

    // Shift the mantissa right by 141 - exponent, 0 to 23 here, which leaves the guard bit in bit 0
    // The sticky bit comes from a mask of the mantissa in parallel with the shifter.
    assign mantissa = {1'b1, fraction};
    assign shift = 5'(8'd141 - exponent);
    assign scaled = mantissa >> shift;
    assign below_guard = ~(24'hffffff << shift);
    assign guard = scaled[0];
    assign sticky = |(mantissa & below_guard);

    assign xy_sign[lane] = bits[31];
    assign xy_zero[lane] = is_nan | is_tiny;
    assign xy_clamp[lane] = is_large & ~is_nan;
    assign xy_magnitude[lane] = scaled[23:1];
    assign xy_round_up[lane] = guard & (sticky | scaled[1]);
  end

  // V1: unpack and scale z by 2^24 - 1
  // The exact product M * (2^24 - 1) equals (M - 1) * 2^24 + (2^24 - M), and its low half is never
  // zero, so the quotient comes from M - 1 alone and the sticky bit is 1 for every shift above zero.
  always_comb begin
    logic [7:0]  exponent;
    logic [22:0] fraction;
    logic        is_nan;
    logic [4:0]  shift;
    logic [23:0] mantissa_less_one;
    logic [24:0] scaled;

    exponent = v0_data[94:87];
    fraction = v0_data[86:64];
    is_nan = (exponent == 8'hff) && (fraction != '0);

    // Negative values, NaN, and values below 2^-25 give 0; values of 1.0 and more clamp
    z_zero = v0_data[95] | is_nan | (exponent < 8'd102);
    z_clamp = ~v0_data[95] & ~is_nan & (exponent >= 8'd127);

    // Shift M - 1 right by 126 - exponent, which is 0 to 24 here, keeping the guard bit below it
    shift = 5'(8'd126 - exponent);
    mantissa_less_one = {1'b1, fraction} - 24'd1;
    scaled = {mantissa_less_one, 1'b0} >> shift;
    z_integer = scaled[24:1];

    // At shift 0 the guard bit is bit 23 of 2^24 - M, set only for M = 2^23, which is then a tie to odd
    if (shift == 5'd0) begin
      z_round_up = fraction == '0;
    end else begin
      z_round_up = scaled[0];
    end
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
    xy_round_up_q <= xy_round_up;
    xy_magnitude_q <= xy_magnitude;
    z_zero_q <= z_zero;
    z_clamp_q <= z_clamp;
    z_round_up_q <= z_round_up;
    z_integer_q <= z_integer;
  end

  // V2: round x and y, negate and clamp
  for (genvar lane = 0; lane < 2; lane++) begin : g_xy_v2
    logic [23:0] sum;
    logic        overflow;

    // For a negative value, ~m + ~r equals -(m + r), so one adder rounds and negates
    assign sum = ({1'b0, xy_magnitude_q[lane]} ^ {24{xy_sign_q[lane]}})
               + {23'd0, xy_round_up_q[lane] ^ xy_sign_q[lane]};
    assign overflow = ~xy_sign_q[lane] & sum[23];

    always_comb begin
      if (xy_zero_q[lane]) begin
        xy_value[lane] = '0;
      end else if (xy_clamp_q[lane] | overflow) begin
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
      z_value = z_integer_q + {23'd0, z_round_up_q};
    end
  end

  assign vw_data = {z_value, xy_value[1], xy_value[0]};

endmodule
