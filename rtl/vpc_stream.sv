// Stream subsystem

module vpc_stream #(
  parameter  int VRF_DEPTH = 32,
  localparam int EW        = $clog2(VRF_DEPTH)
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          aclk,
  input  logic          arst,
  input  logic          scan_en,

  // File write port
  input  logic          vw_valid,
  input  logic [EW-1:0] vw_entry,
  input  logic [20:0]   vw_number,
  input  logic [71:0]   vw_data,
  input  logic          cmd_pos_base,
  input  logic          cmd_flush,
  input  logic [39:0]   cmd_base,
  output logic [2:0]    desc_free,

  // File read port 4
  output logic [EW-1:0] pk_addr,
  input  logic [71:0]   pk_data,
  output logic          pk_release,
  output logic [EW-1:0] pk_release_entry,

  // Index records
  input  logic          rec_valid,
  input  logic [36:0]   rec_addr,
  input  logic [63:0]   rec_data,
  output logic          rec_ready,

  // Status
  output logic          flush_done,
  output logic          stream_idle,
  output logic          axi_error,
  output logic          compute_hold,

  // AXI write manager
  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic [39:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [127:0]  axi_wdata,
  output logic [15:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic [1:0]    axi_bresp
);

  // Position fill
  logic [1:0]       pos_open;
  logic [1:0]       pos_close;
  logic [1:0][35:0] pos_slot;
  logic [1:0][9:0]  pos_last_word;
  logic [1:0]       pos_busy;
  logic             fill_even;
  logic             fill_odd;
  logic             fill_bank;
  logic [7:0]       fill_even_row;
  logic [7:0]       fill_odd_row;
  logic [127:0]     fill_even_data;
  logic [127:0]     fill_odd_data;
  logic             block_open;
  logic             compress_idle;

  // Index fill
  logic [1:0]       idx_open;
  logic [1:0]       idx_close;
  logic [1:0][36:0] idx_base;
  logic [1:0][8:0]  idx_last_record;
  logic [1:0]       idx_busy;
  logic             index_idle;

  // Drain
  logic             pos_read;
  logic             pos_read_bank;
  logic [8:0]       pos_read_addr;
  logic [127:0]     pos_read_data;
  logic             idx_read;
  logic             idx_read_bank;
  logic [7:0]       idx_read_addr;
  logic [63:0]      idx_read_data;
  logic             flush_close;

  // Crossing
  logic [4:0]       data_free;
  logic             data_push;
  logic [127:0]     data_word;
  logic [2:0]       command_free;
  logic             command_push;
  logic [41:0]      command_word;
  logic [5:0]       acked_bursts;
  logic             run;
  logic [4:0]       data_count;
  logic [127:0]     data_head;
  logic             data_pop;
  logic             command_valid;
  logic [41:0]      command_head;
  logic             command_pop;
  logic             burst_done;
  logic             burst_error;
  logic             fabric_idle;
  logic             fabric_run;

  // Slots follow one another, so the compressor numbers them itself and
  // takes only the position within the block from vw_number
  vpc_compress #(.VRF_DEPTH(VRF_DEPTH)) u_compress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .vw_valid         (vw_valid),
    .vw_entry         (vw_entry),
    .vw_position      (vw_number[3:0]),
    .vw_data          (vw_data),
    .cmd_pos_base     (cmd_pos_base),
    .cmd_flush        (cmd_flush),
    .cmd_slot         (cmd_base[39:4]),
    .desc_free        (desc_free),
    .pk_addr          (pk_addr),
    .pk_data          (pk_data),
    .pk_release       (pk_release),
    .pk_release_entry (pk_release_entry),
    .bank_busy        (pos_busy),
    .bank_open        (pos_open),
    .bank_close       (pos_close),
    .bank_slot        (pos_slot),
    .bank_last        (pos_last_word),
    .flush_close      (flush_close),
    .fill_even        (fill_even),
    .fill_odd         (fill_odd),
    .fill_bank        (fill_bank),
    .fill_even_row    (fill_even_row),
    .fill_odd_row     (fill_odd_row),
    .fill_even_data   (fill_even_data),
    .fill_odd_data    (fill_odd_data),
    .block_open       (block_open),
    .idle             (compress_idle)
  );

  vpc_pos_buf u_pos_buf (
    .clk            (clk),
    .fill_even      (fill_even),
    .fill_odd       (fill_odd),
    .fill_bank      (fill_bank),
    .fill_even_row  (fill_even_row),
    .fill_odd_row   (fill_odd_row),
    .fill_even_data (fill_even_data),
    .fill_odd_data  (fill_odd_data),
    .drain_read     (pos_read),
    .drain_bank     (pos_read_bank),
    .drain_addr     (pos_read_addr),
    .drain_data     (pos_read_data)
  );

  vpc_idx_buf u_idx_buf (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .rec_valid    (rec_valid),
    .rec_addr     (rec_addr),
    .rec_data     (rec_data),
    .rec_ready    (rec_ready),
    .bank_busy    (idx_busy),
    .bank_open    (idx_open),
    .bank_close   (idx_close),
    .bank_base    (idx_base),
    .bank_last    (idx_last_record),
    .flush_close  (flush_close),
    .idle         (index_idle),
    .drain_read   (idx_read),
    .drain_bank   (idx_read_bank),
    .drain_addr   (idx_read_addr),
    .drain_data   (idx_read_data)
  );

  vpc_drain u_drain (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .run             (run),
    .pos_open        (pos_open),
    .pos_close       (pos_close),
    .pos_slot        (pos_slot),
    .pos_last_word   (pos_last_word),
    .pos_busy        (pos_busy),
    .idx_open        (idx_open),
    .idx_close       (idx_close),
    .idx_base        (idx_base),
    .idx_last_record (idx_last_record),
    .idx_busy        (idx_busy),
    .pos_read        (pos_read),
    .pos_read_bank   (pos_read_bank),
    .pos_read_addr   (pos_read_addr),
    .pos_read_data   (pos_read_data),
    .idx_read        (idx_read),
    .idx_read_bank   (idx_read_bank),
    .idx_read_addr   (idx_read_addr),
    .idx_read_data   (idx_read_data),
    .data_free       (data_free),
    .data_push       (data_push),
    .data_word       (data_word),
    .command_free    (command_free),
    .command_push    (command_push),
    .command_word    (command_word),
    .acked_bursts    (acked_bursts)
  );

  vpc_stream_ctrl u_ctrl (
    .clk           (clk),
    .rst           (rst),
    .cmd_flush     (cmd_flush),
    .block_open    (block_open),
    .compress_idle (compress_idle),
    .index_idle    (index_idle),
    .bank_busy     ({idx_busy, pos_busy}),
    .run           (run),
    .flush_close   (flush_close),
    .flush_done    (flush_done),
    .stream_idle   (stream_idle)
  );

  vpc_cdc u_cdc (
    .clk           (clk),
    .rst           (rst),
    .aclk          (aclk),
    .arst          (arst),
    .data_push     (data_push),
    .data_word     (data_word),
    .data_free     (data_free),
    .command_push  (command_push),
    .command_word  (command_word),
    .command_free  (command_free),
    .acked_bursts  (acked_bursts),
    .run           (run),
    .axi_error     (axi_error),
    .compute_hold  (compute_hold),
    .data_count    (data_count),
    .data_head     (data_head),
    .data_pop      (data_pop),
    .command_valid (command_valid),
    .command_head  (command_head),
    .command_pop   (command_pop),
    .burst_done    (burst_done),
    .burst_error   (burst_error),
    .fabric_idle   (fabric_idle),
    .fabric_run    (fabric_run)
  );

  vpc_axi_wr u_axi (
    .aclk          (aclk),
    .arst          (arst),
    .scan_en       (scan_en),
    .issue_enable  (fabric_run),
    .command_valid (command_valid),
    .command_word  (command_head),
    .command_pop   (command_pop),
    .data_count    (data_count),
    .data_word     (data_head),
    .data_pop      (data_pop),
    .burst_done    (burst_done),
    .burst_error   (burst_error),
    .idle          (fabric_idle),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr),
    .axi_awlen     (axi_awlen),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp)
  );

endmodule
