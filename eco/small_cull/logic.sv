// Small-triangle cull ECO logic

module vpc_small_cull_logic (
  // Compute reset and the V0 register
  input  logic        rst,
  input  logic        v0_valid_n,
  input  logic        v0_cfg_n,
  input  logic        v0_open_n,
  input  logic [3:0]  v0_opcode_n,
  input  logic        v0_small_n,

  // RASTER state
  input  logic        small_n,
  output logic        small_next,

  // Batch descriptors
  input  logic [1:0]  open_pointer_n,
  input  logic [3:0]  slot_small_n,
  output logic [3:0]  slot_small_next,

  // T3
  input  logic [47:0] operand0_n,
  input  logic [47:0] operand1_n,
  input  logic [47:0] operand2_n,
  output logic        min_x_past_center,
  output logic        max_x_before_center,
  output logic        min_y_past_center,
  output logic        max_y_before_center,

  // T4
  input  logic [1:0]  t3_slot_n,
  input  logic [15:0] t3_min_x_n,
  input  logic [15:0] t3_max_x_n,
  input  logic [15:0] t3_min_y_n,
  input  logic [15:0] t3_max_y_n,
  input  logic        t3_min_x_past_center_n,
  input  logic        t3_max_x_before_center_n,
  input  logic        t3_min_y_past_center_n,
  input  logic        t3_max_y_before_center_n,
  output logic        empty,

  // T5
  input  logic        t4_miss,
  input  logic        t4_empty_n,
  output logic        t5_miss_next
);

  logic [3:0] slot_small;
  logic       batch_open;
  logic       raster_packet;
  logic       x_held;
  logic       y_held;

  // Ends of the box against the center of their pixel, with the bounds select of the cull unit
  function automatic logic [1:0] center_flags(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c);
    logic b_below_a;
    logic c_below_a;
    logic c_below_b;
    logic [23:0] low;
    logic [23:0] high;

    b_below_a = signed'(b) < signed'(a);
    c_below_a = signed'(c) < signed'(a);
    c_below_b = signed'(c) < signed'(b);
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
    return {~high[7], low[7] & (low[6:0] != 7'd0)};
  endfunction

  // Pixel centers in the box on one axis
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

  // Load the RASTER state from a RASTER packet at V0
  // A RASTER packet is never held at V0, so it leaves V0 in the cycle it is valid.
  assign raster_packet = ~v0_valid_n & ~v0_cfg_n & (~v0_opcode_n == 4'd2);
  assign small_next = rst ? 1'b0 : (raster_packet ? ~v0_small_n : ~small_n);

  // Copy it into the descriptor of a batch whose first vertex leaves V0
  // A vertex is never held at V0 either.
  assign batch_open = ~v0_valid_n & v0_cfg_n & ~v0_open_n;
  assign slot_small = ~slot_small_n;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    assign slot_small_next[slot] = (batch_open & (~open_pointer_n == 2'(slot))) ? ~small_n : slot_small[slot];
  end

  // T3: flags of the box's ends
  assign {max_x_before_center, min_x_past_center} = center_flags(~operand0_n[23:0], ~operand1_n[23:0], ~operand2_n[23:0]);
  assign {max_y_before_center, min_y_past_center} = center_flags(~operand0_n[47:24], ~operand1_n[47:24], ~operand2_n[47:24]);

  // T4: cull an empty box in batches with small set
  assign x_held = holds_center(~t3_min_x_n, ~t3_max_x_n, ~t3_min_x_past_center_n, ~t3_max_x_before_center_n);
  assign y_held = holds_center(~t3_min_y_n, ~t3_max_y_n, ~t3_min_y_past_center_n, ~t3_max_y_before_center_n);
  assign empty = slot_small[~t3_slot_n] & ~(x_held & y_held);

  // T5: merge it into the scissor miss
  assign t5_miss_next = t4_miss | ~t4_empty_n;

endmodule
