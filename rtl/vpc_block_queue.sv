// Block descriptor queue

module vpc_block_queue #(
  parameter int BLOCK_W  = 47,
  parameter int WIDTHS_W = 19
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // A block enters when it closes, and its widths three cycles later
  input  logic                push,
  input  logic [BLOCK_W-1:0]  push_block,
  input  logic                widths_push,
  input  logic [WIDTHS_W-1:0] push_widths,
  input  logic                pop,
  output logic                head_valid,
  output logic [BLOCK_W-1:0]  head_block,
  output logic [WIDTHS_W-1:0] head_widths,
  output logic [2:0]          free
);

  logic [BLOCK_W-1:0]  block  [4];
  logic [WIDTHS_W-1:0] widths [4];
  logic [3:0]          block_clk;
  logic [3:0]          widths_clk;
  logic [1:0]          write_ptr;
  logic [1:0]          widths_ptr;
  logic [1:0]          read_ptr;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic [BLOCK_W-1:0]  block_value;
    logic [WIDTHS_W-1:0] widths_value;

    vpc_clock_gate u_cg_block (
      .clk         (clk),
      .enable      ((push && write_ptr == i) || rst),
      .test_enable (scan_en),
      .gated_clk   (block_clk[i])
    );

    vpc_clock_gate u_cg_widths (
      .clk         (clk),
      .enable      ((widths_push && widths_ptr == i) || rst),
      .test_enable (scan_en),
      .gated_clk   (widths_clk[i])
    );

    always_ff @(posedge block_clk[i]) begin
      block_value <= push_block;
    end

    always_ff @(posedge widths_clk[i]) begin
      widths_value <= push_widths;
    end

    assign block[i]  = block_value;
    assign widths[i] = widths_value;
  end

  // A block is counted from the cycle it closes, so free already covers every closed block
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr  <= '0;
      widths_ptr <= '0;
      read_ptr   <= '0;
      free       <= 3'd4;
    end else begin
      if (push) write_ptr <= write_ptr + 2'd1;
      if (widths_push) widths_ptr <= widths_ptr + 2'd1;
      if (pop) read_ptr <= read_ptr + 2'd1;
      free <= free - {2'd0, push} + {2'd0, pop};
    end
  end

  assign head_valid  = free != 3'd4;
  assign head_block  = block[read_ptr];
  assign head_widths = widths[read_ptr];

endmodule
