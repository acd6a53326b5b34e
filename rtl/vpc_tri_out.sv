// Triangle port and index records

module vpc_tri_out
  import vpc_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // T7
  input  logic                                      t7_valid,
  input  logic                                      t7_survive,
  input  logic [4*TILE_W-1:0]                       t7_tiles,
  input  logic [COORD_W-1:0]                        t7_z_min,
  input  logic [COORD_W-1:0]                        t7_z_max,
  input  logic [3*VERTEX_NUMBER_W-1:0]              t7_numbers,
  input  logic                                      t7_front,
  input  logic                                      t7_restart,
  input  logic [RECORD_ADDR_W-1:0]                  t7_idx_base,
  input  logic                                      t7_last,

  // Batch control
  output logic                                      t8_last_load,

  // Pipeline stall
  output logic                                      advance,

  // Triangle port
  output logic                                      tri_valid,
  input  logic                                      tri_ready,
  output logic [TRI_RECORD_W-1:0]                   tri_data,

  // Index records to the stream subsystem
  output logic                                      rec_valid,
  output logic [RECORD_ADDR_W-1:0]                  rec_addr,
  output logic [IDX_RECORD_W-1:0]                   rec_data,
  input  logic                                      rec_ready,

  output logic                                      empty
);

  logic                     out_clk;
  logic                     skid_clk;
  logic                     record_clk;
  logic                     out_valid;
  logic                     skid_valid;
  logic [TRI_RECORD_W-1:0]  skid_data;
  logic [TRI_RECORD_W-1:0]  new_data;
  logic [RECORD_ADDR_W-1:0] next_address;
  logic [RECORD_ADDR_W-1:0] address;
  logic                     move;
  logic                     push;
  logic                     out_free;

  // Stall every stage while the skid register or the record register is full
  assign advance = ~skid_valid & (~rec_valid | rec_ready);
  assign move = advance & t7_valid;
  assign push = move & t7_survive;
  assign t8_last_load = move & t7_last;

  // Index record address, restarted by the first triangle of the batch that follows an IDX_BASE
  // The restart and its base are selected from the descriptors at T6, off the increment path.
  assign address = t7_restart ? t7_idx_base : next_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_address <= '0;
    end else if (move) begin
      next_address <= address + {{(RECORD_ADDR_W - 1){1'b0}}, t7_survive};
    end
  end

  assign new_data = {t7_z_max, t7_z_min, address, t7_tiles};

  // Port register and skid register
  // tri_ready reaches only these two registers; the pipeline stalls on the registered skid state.
  assign out_free = ~out_valid | tri_ready;

  vpc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      ((out_free & (skid_valid | push)) | rst),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  vpc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((push & ~out_free) | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    tri_data <= skid_valid ? skid_data : new_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= new_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= ~out_free;
      end else begin
        skid_valid <= push & ~out_free;
      end
    end
  end

  assign tri_valid = out_valid & ~rst;

  // Record register toward the index bank
  vpc_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (push | rst),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    rec_addr <= address;
    rec_data <= {3'd0, t7_front, t7_numbers};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rec_valid <= 1'b0;
    end else if (advance) begin
      rec_valid <= push;
    end else if (rec_ready) begin
      rec_valid <= 1'b0;
    end
  end

  assign empty = ~out_valid & ~skid_valid & ~rec_valid;

endmodule
