// Position compressor

module vpc_compress #(
  parameter  int VRF_DEPTH = 32,
  localparam int EW        = $clog2(VRF_DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // File write port
  input  logic             vw_valid,
  input  logic [EW-1:0]    vw_entry,
  input  logic [3:0]       vw_position,
  input  logic [71:0]      vw_data,
  input  logic             cmd_pos_base,
  input  logic             cmd_flush,
  input  logic [35:0]      cmd_slot,
  output logic [2:0]       desc_free,

  // File read port 4
  output logic [EW-1:0]    pk_addr,
  input  logic [71:0]      pk_data,
  output logic             pk_release,
  output logic [EW-1:0]    pk_release_entry,

  // Position banks
  input  logic [1:0]       bank_busy,
  output logic [1:0]       bank_open,
  output logic [1:0]       bank_close,
  output logic [1:0][35:0] bank_slot,
  output logic [1:0][9:0]  bank_last,
  input  logic             flush_close,
  output logic             fill_even,
  output logic             fill_odd,
  output logic             fill_bank,
  output logic [7:0]       fill_even_row,
  output logic [7:0]       fill_odd_row,
  output logic [127:0]     fill_even_data,
  output logic [127:0]     fill_odd_data,

  output logic             block_open,
  output logic             idle
);

  localparam int BW = EW + 42;

  logic          close_now;
  logic [EW-1:0] close_entry;
  logic [4:0]    close_count;
  logic [35:0]   close_slot;
  logic          close_follows;
  logic          widths_valid;
  logic [14:0]   widths;
  logic [3:0]    words;
  logic          scan_busy;
  logic          head_valid;
  logic [BW-1:0] head_block;
  logic [18:0]   head_widths;
  logic          head_pop;
  logic          packer_idle;

  vpc_width_scan #(.EW(EW)) u_scan (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .vw_valid      (vw_valid),
    .vw_entry      (vw_entry),
    .vw_position   (vw_position),
    .vw_data       (vw_data),
    .cmd_pos_base  (cmd_pos_base),
    .cmd_flush     (cmd_flush),
    .cmd_slot      (cmd_slot),
    .close_now     (close_now),
    .close_entry   (close_entry),
    .close_count   (close_count),
    .close_slot    (close_slot),
    .close_follows (close_follows),
    .widths_valid  (widths_valid),
    .widths        (widths),
    .words         (words),
    .block_open    (block_open),
    .busy          (scan_busy)
  );

  vpc_block_queue #(.BLOCK_W(BW), .WIDTHS_W(19)) u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (close_now),
    .push_block  ({close_entry, close_count, close_slot, close_follows}),
    .widths_push (widths_valid),
    .push_widths ({widths, words}),
    .pop         (head_pop),
    .head_valid  (head_valid),
    .head_block  (head_block),
    .head_widths (head_widths),
    .free        (desc_free)
  );

  vpc_packer #(.VRF_DEPTH(VRF_DEPTH)) u_packer (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .desc_valid       (head_valid),
    .desc_entry       (head_block[BW-1 -: EW]),
    .desc_count       (head_block[41:37]),
    .desc_slot        (head_block[36:1]),
    .desc_follows     (head_block[0]),
    .desc_widths      (head_widths[18:4]),
    .desc_words       (head_widths[3:0]),
    .desc_pop         (head_pop),
    .pk_addr          (pk_addr),
    .pk_data          (pk_data),
    .pk_release       (pk_release),
    .pk_release_entry (pk_release_entry),
    .bank_busy        (bank_busy),
    .bank_open        (bank_open),
    .bank_close       (bank_close),
    .bank_slot        (bank_slot),
    .bank_last        (bank_last),
    .flush_close      (flush_close),
    .fill_even        (fill_even),
    .fill_odd         (fill_odd),
    .fill_bank        (fill_bank),
    .fill_even_row    (fill_even_row),
    .fill_odd_row     (fill_odd_row),
    .fill_even_data   (fill_even_data),
    .fill_odd_data    (fill_odd_data),
    .idle             (packer_idle)
  );

  assign idle = !scan_busy && !head_valid && packer_idle;

endmodule
