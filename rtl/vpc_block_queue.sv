// Block descriptor queue

module vpc_block_queue #(
  parameter int WIDTH = 65
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             reserve,
  input  logic             push,
  input  logic [WIDTH-1:0] push_desc,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_desc,
  output logic [2:0]       free
);

  logic [WIDTH-1:0]      entry [4];
  logic [3:0]            entry_clk;
  logic [1:0]            write_ptr;
  logic [1:0]            read_ptr;
  logic [2:0]            count;

  for (genvar i = 0; i < 4; i++) begin : g_entry
    vpc_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((push && write_ptr == i) || rst),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge entry_clk[i]) begin
      value <= push_desc;
    end

    assign entry[i] = value;
  end

  // Free entries count a block from the cycle it closes, before its widths are known
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      free      <= 3'd4;
    end else begin
      if (push) write_ptr <= write_ptr + 2'd1;
      if (pop) read_ptr <= read_ptr + 2'd1;
      count <= count + {2'd0, push} - {2'd0, pop};
      free  <= free - {2'd0, reserve} + {2'd0, pop};
    end
  end

  assign head_valid = count != 3'd0;
  assign head_desc  = entry[read_ptr];

endmodule
