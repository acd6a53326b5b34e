// Dual-clock register FIFO

module vpc_cdc_fifo #(
  parameter  int WIDTH      = 128,
  parameter  int DEPTH_LOG2 = 4,
  localparam int DEPTH      = 1 << DEPTH_LOG2,
  localparam int PW         = DEPTH_LOG2 + 1
) (
  input  logic             write_clk,
  input  logic             write_clear,
  input  logic             write_push,
  input  logic [WIDTH-1:0] write_data,
  output logic [PW-1:0]    write_free,

  input  logic             read_clk,
  input  logic             read_clear,
  input  logic             read_pop,
  output logic [PW-1:0]    read_count,
  output logic [WIDTH-1:0] read_data
);

  logic [WIDTH-1:0] storage [DEPTH];
  logic [PW-1:0]    write_ptr;
  logic [PW-1:0]    write_gray;
  logic [PW-1:0]    read_ptr;
  logic [PW-1:0]    read_gray;
  logic [PW-1:0]    read_gray_sync;
  logic [PW-1:0]    write_gray_sync;

  function automatic logic [PW-1:0] to_gray(input logic [PW-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [PW-1:0] from_gray(input logic [PW-1:0] code);
    logic [PW-1:0] value;
    value[PW-1] = code[PW-1];
    for (int i = PW - 2; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Write pointer, cleared only by the crossing handshake
  always_ff @(posedge write_clk) begin
    if (write_clear) begin
      write_ptr  <= '0;
      write_gray <= '0;
    end else if (write_push) begin
      write_ptr  <= write_ptr + 1'b1;
      write_gray <= to_gray(write_ptr + 1'b1);
    end
  end

  // Storage has no clock gate. A gate forced on by a compute reset would
  // overwrite words of bursts that the fabric side must still send.
  always_ff @(posedge write_clk) begin
    if (write_push) storage[write_ptr[DEPTH_LOG2-1:0]] <= write_data;
  end

  // Read pointer into the write domain
  vpc_sync #(.WIDTH(PW)) u_sync_read_ptr (
    .clk      (write_clk),
    .async_in (read_gray),
    .sync_out (read_gray_sync)
  );

  assign write_free = PW'(DEPTH) - (write_ptr - from_gray(read_gray_sync));

  // Read pointer, cleared only by the crossing handshake
  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_ptr  <= '0;
      read_gray <= '0;
    end else if (read_pop) begin
      read_ptr  <= read_ptr + 1'b1;
      read_gray <= to_gray(read_ptr + 1'b1);
    end
  end

  // Write pointer into the read domain
  vpc_sync #(.WIDTH(PW)) u_sync_write_ptr (
    .clk      (read_clk),
    .async_in (write_gray),
    .sync_out (write_gray_sync)
  );

  assign read_count = from_gray(write_gray_sync) - read_ptr;
  assign read_data  = storage[read_ptr[DEPTH_LOG2-1:0]];

endmodule
