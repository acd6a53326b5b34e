// Position buffer

module vpc_pos_buf (
  input  logic         clk,

  // Packer writes, up to two consecutive words a cycle
  input  logic         fill_even,
  input  logic         fill_odd,
  input  logic         fill_bank,
  input  logic [7:0]   fill_even_row,
  input  logic [7:0]   fill_odd_row,
  input  logic [127:0] fill_even_data,
  input  logic [127:0] fill_odd_data,

  // Drain reads
  input  logic         drain_read,
  input  logic         drain_bank,
  input  logic [8:0]   drain_addr,
  output logic [127:0] drain_data
);

  // Bank b holds its even words in SRAM 2b and its odd words in SRAM 2b+1
  logic [3:0]         write;
  logic [3:0]         enable;
  logic [3:0][7:0]    row;
  logic [3:0][127:0]  read_data;
  logic [1:0]         read_select;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic odd;
      logic bank;
      odd       = i[0];
      bank      = i[1];
      write[i]  = (odd ? fill_odd : fill_even) && fill_bank == bank;
      enable[i] = write[i] || (drain_read && drain_bank == bank && drain_addr[0] == odd);
      row[i]    = write[i] ? (odd ? fill_odd_row : fill_even_row) : drain_addr[8:1];
    end
  end

  vpc_sram_256x128 u_ram0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .addr       (row[0]),
    .write_data (fill_even_data),
    .read_data  (read_data[0])
  );

  vpc_sram_256x128 u_ram1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .addr       (row[1]),
    .write_data (fill_odd_data),
    .read_data  (read_data[1])
  );

  vpc_sram_256x128 u_ram2 (
    .clk        (clk),
    .enable     (enable[2]),
    .write      (write[2]),
    .addr       (row[2]),
    .write_data (fill_even_data),
    .read_data  (read_data[2])
  );

  vpc_sram_256x128 u_ram3 (
    .clk        (clk),
    .enable     (enable[3]),
    .write      (write[3]),
    .addr       (row[3]),
    .write_data (fill_odd_data),
    .read_data  (read_data[3])
  );

  // Select the SRAM that was read in the previous cycle
  always_ff @(posedge clk) begin
    if (drain_read) read_select <= {drain_bank, drain_addr[0]};
  end

  assign drain_data = read_data[read_select];

endmodule
