// Signed multiplier to three rows

module vpc_booth_multiplier #(
  parameter bit NEGATE = 1'b0
) (
  input  logic [24:0]      multiplicand,
  input  logic [24:0]      multiplier,
  output logic [2:0][50:0] rows_left
);

  localparam int W = 51;
  localparam int DIGITS = 13;
  localparam int ROWS = DIGITS + 2;
  localparam int LEVELS = 5;

  // Each row is stored as {~sign, low bits}, which adds 2^26 at its place; this constant takes it back
  function automatic logic [W-1:0] sign_correction();
    logic [W-1:0] total;

    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total = total - (W'(1) << (26 + 2 * digit));
    end
    return total;
  endfunction

  logic [25:0]           extended;
  logic [W-1:0]          negation;
  logic [ROWS-1:0][W-1:0] rows;

  assign extended = {multiplier[24], multiplier};

  // Radix-4 digits and their partial products
  // A negative digit takes the inverted multiple, and its +1 goes into the negation row.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic        high;
    logic        middle;
    logic        low;
    logic        one;
    logic        two;
    logic        negative;
    logic [26:0] multiple;
    logic [26:0] product;

    assign high = extended[2*digit+1];
    assign middle = extended[2*digit];
    if (digit == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_later
      assign low = extended[2*digit-1];
    end

    assign one = middle ^ low;
    assign two = (high & ~middle & ~low) | (~high & middle & low);
    assign negative = (one | two) & (high ^ NEGATE);

    always_comb begin
      if (one) begin
        multiple = 27'(signed'(multiplicand));
      end else if (two) begin
        multiple = 27'(signed'(multiplicand)) <<< 1;
      end else begin
        multiple = '0;
      end
    end

    assign product = multiple ^ {27{negative}};
    assign rows[digit] = W'({~product[26], product[25:0]}) << (2 * digit);
    assign negation[2*digit] = negative;
    if (digit < DIGITS - 1) begin : g_gap
      assign negation[2*digit+1] = 1'b0;
    end
  end

  assign negation[W-1:2*DIGITS-1] = '0;
  assign rows[DIGITS] = negation;
  assign rows[DIGITS+1] = sign_correction();

  // Reduce the rows with 3:2 counters: 15, 10, 7, 5, 4, 3
  // The last three rows are left to the next stage, which adds them to those of the other product.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = (level == 0) ? 15 : (level == 1) ? 10 : (level == 2) ? 7
                      : (level == 3) ? 5 : 4;
    localparam int GROUPS = IN / 3;
    localparam int OUT = 2 * GROUPS + IN - 3 * GROUPS;

    logic [IN-1:0][W-1:0]  inputs;
    logic [OUT-1:0][W-1:0] outputs;

    if (level == 0) begin : g_rows
      assign inputs = rows;
    end else begin : g_previous
      assign inputs = g_level[level-1].outputs;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : g_counter
      logic [W-1:0] a;
      logic [W-1:0] b;
      logic [W-1:0] c;

      assign a = inputs[3*group];
      assign b = inputs[3*group+1];
      assign c = inputs[3*group+2];
      assign outputs[2*group] = a ^ b ^ c;
      assign outputs[2*group+1] = {(a[W-2:0] & b[W-2:0]) | (a[W-2:0] & c[W-2:0])
                                   | (b[W-2:0] & c[W-2:0]), 1'b0};
    end

    for (genvar rest = 3 * GROUPS; rest < IN; rest++) begin : g_pass
      assign outputs[2*GROUPS+rest-3*GROUPS] = inputs[rest];
    end
  end

  assign rows_left = g_level[LEVELS-1].outputs;

endmodule
