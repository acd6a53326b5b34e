// Index buffer

module vpc_idx_buf (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // Surviving triangle records
  input  logic             rec_valid,
  input  logic [36:0]      rec_addr,
  input  logic [63:0]      rec_data,
  output logic             rec_ready,

  // Bank control
  input  logic [1:0]       bank_busy,
  output logic [1:0]       bank_open,
  output logic [1:0]       bank_close,
  output logic [1:0][36:0] bank_base,
  output logic [1:0][8:0]  bank_last,
  input  logic             flush_close,
  output logic             idle,

  // Drain reads
  input  logic             drain_read,
  input  logic             drain_bank,
  input  logic [7:0]       drain_addr,
  output logic [63:0]      drain_data
);

  // Two-record intake, so that a bank change never drops a record
  logic [101:0]      intake [2];
  logic [1:0]        intake_clk;
  logic              intake_write;
  logic              intake_read;
  logic [1:0]        intake_count;
  logic [1:0]        intake_count_next;
  logic              take;
  logic [36:0]       head_addr;
  logic [63:0]       head_data;
  logic              head_follows;
  logic [36:0]       record_next;

  // Open bank
  logic              fill_open;
  logic              fill_bank;
  logic              fill_next_bank;
  logic [8:0]        fill_records;
  logic              fill_open_next;
  logic              append;
  logic              start_bank;
  logic              store;
  logic              change;
  logic              full_after;

  // SRAM write stage
  logic              write_valid;
  logic              write_bank;
  logic [7:0]        write_row;
  logic [63:0]       write_data;
  logic              write_clk;
  logic [1:0]        enable;
  logic [1:0]        write;
  logic [1:0][7:0]   row;
  logic [1:0][63:0]  read_data;
  logic              read_select;

  assign take = rec_valid && rec_ready;

  for (genvar i = 0; i < 2; i++) begin : g_intake
    vpc_clock_gate u_cg_entry (
      .clk         (clk),
      .enable      ((take && intake_write == i) || rst),
      .test_enable (scan_en),
      .gated_clk   (intake_clk[i])
    );

    logic [101:0] value;

    always_ff @(posedge intake_clk[i]) begin
      value <= {rec_addr == record_next, rec_addr, rec_data};
    end

    assign intake[i] = value;
  end

  // Mark each record that follows the one taken before it
  always_ff @(posedge clk) begin
    if (take) record_next <= rec_addr + 37'd1;
  end

  assign {head_follows, head_addr, head_data} = intake[intake_read];

  // Decide what the head record does this cycle
  // A record that does not follow closes the open bank and starts the other one in the same
  // cycle, so that a stream change costs no cycle at the record port.
  assign append     = fill_open && head_follows;
  assign start_bank = intake_count != 2'd0 && !append && !bank_busy[fill_next_bank];
  assign store      = (intake_count != 2'd0 && append) || start_bank;
  assign change     = intake_count != 2'd0 && fill_open && !append;
  assign full_after = store && fill_records == 9'd255 && append;

  always_comb begin
    bank_open  = '0;
    bank_close = '0;
    bank_open[fill_next_bank] = start_bank;
    bank_close[fill_bank]     = change || full_after || (flush_close && fill_open);
  end

  assign fill_open_next    = start_bank || (fill_open && !(change || full_after || flush_close));
  assign intake_count_next = intake_count + {1'b0, take} - {1'b0, store};

  always_ff @(posedge clk) begin
    if (rst) begin
      intake_write <= 1'b0;
      intake_read  <= 1'b0;
      intake_count <= '0;
      rec_ready    <= 1'b0;
    end else begin
      if (take) intake_write <= !intake_write;
      if (store) intake_read <= !intake_read;
      intake_count <= intake_count_next;
      rec_ready    <= intake_count_next != 2'd2 && (fill_open_next || !bank_busy[fill_next_bank]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_open      <= 1'b0;
      fill_bank      <= 1'b0;
      fill_next_bank <= 1'b0;
      fill_records   <= '0;
    end else begin
      fill_open <= fill_open_next;
      if (start_bank) begin
        fill_bank      <= fill_next_bank;
        fill_next_bank <= !fill_next_bank;
        fill_records   <= 9'd1;
      end else if (store) begin
        fill_records <= fill_records + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_bank) bank_base[fill_next_bank] <= head_addr;
  end

  always_ff @(posedge clk) begin
    if (rst) bank_last <= '0;
    else if (start_bank) bank_last[fill_next_bank] <= '0;
    else if (store) bank_last[fill_bank] <= fill_records;
  end

  // SRAM write registers
  always_ff @(posedge clk) begin
    if (rst) write_valid <= 1'b0;
    else write_valid <= store;
  end

  vpc_clock_gate u_cg_write (
    .clk         (clk),
    .enable      (store || rst),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_bank <= start_bank ? fill_next_bank : fill_bank;
    write_row  <= start_bank ? 8'd0 : fill_records[7:0];
    write_data <= head_data;
  end

  assign idle = intake_count == 2'd0 && !write_valid;

  // Banks, one SRAM each
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      write[i]  = write_valid && write_bank == i[0];
      enable[i] = write[i] || (drain_read && drain_bank == i[0]);
      row[i]    = write[i] ? write_row : drain_addr;
    end
  end

  vpc_sram_256x64 u_ram0 (
    .clk        (clk),
    .enable     (enable[0]),
    .write      (write[0]),
    .addr       (row[0]),
    .write_data (write_data),
    .read_data  (read_data[0])
  );

  vpc_sram_256x64 u_ram1 (
    .clk        (clk),
    .enable     (enable[1]),
    .write      (write[1]),
    .addr       (row[1]),
    .write_data (write_data),
    .read_data  (read_data[1])
  );

  always_ff @(posedge clk) begin
    if (drain_read) read_select <= drain_bank;
  end

  assign drain_data = read_data[read_select];

endmodule
