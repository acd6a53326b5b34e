// Sablefish-VPC top

module vpc_top
  import vpc_pkg::*;
#(
  parameter int VRF_DEPTH = 32
) (
  // Clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  aclk,
  input  logic                  aresetn,

  // Vertex port
  input  logic                  vtx_valid,
  output logic                  vtx_ready,
  input  logic                  vtx_cfg,
  input  logic                  vtx_last,
  input  logic [95:0]           vtx_data,

  // Index port
  input  logic                  idx_valid,
  output logic                  idx_ready,
  input  logic                  idx_last,
  input  logic [17:0]           idx_data,

  // Triangle port
  output logic                  tri_valid,
  input  logic                  tri_ready,
  output logic [TRI_RECORD_W-1:0] tri_data,

  // Pass-through
  input  logic                  pt_in_valid,
  input  logic [255:0]          pt_in_data,
  output logic                  pt_out_valid,
  output logic [255:0]          pt_out_data,

  // AXI4 write manager
  output logic                  axi_awvalid,
  input  logic                  axi_awready,
  output logic [AXI_ADDR_W-1:0] axi_awaddr,
  output logic [7:0]            axi_awlen,
  output logic                  axi_wvalid,
  input  logic                  axi_wready,
  output logic [AXI_DATA_W-1:0] axi_wdata,
  output logic [15:0]           axi_wstrb,
  output logic                  axi_wlast,
  input  logic                  axi_bvalid,
  output logic                  axi_bready,
  input  logic [1:0]            axi_bresp,

  // Status
  output logic                  stat_idle,
  output logic                  stat_flush_done,
  output logic [3:0]            stat_error,

  // Scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out
);

  localparam int EW = $clog2(VRF_DEPTH);
  localparam int SLOT_COUNT_W = $clog2(BATCH_SLOTS + 1);

  logic rst;
  logic arst;

  // Vertex side
  logic                          entry_alloc;
  logic                          batch_open;
  logic [63:0]                   open_scissor;
  logic [2:0]                    open_raster;
  logic                          open_small_cull;
  logic [VERTEX_NUMBER_W:0]      open_number;
  logic                          open_idx_restart;
  logic [RECORD_ADDR_W-1:0]      open_idx_base;
  logic [EW:0]                   free_entries;
  logic [SLOT_COUNT_W-1:0]       free_slots;
  logic [BATCH_SLOT_W-1:0]       open_slot;
  logic [EW-1:0]                 alloc_entry;
  logic                          batches_empty;
  logic                          quant_load;
  logic [95:0]                   v0_data;
  logic                          vw_valid;
  logic [EW-1:0]                 vw_entry;
  logic [VERTEX_NUMBER_W:0]      vw_number;
  logic [BATCH_SLOT_W-1:0]       vw_slot;
  logic                          vw_close;
  logic                          write_next;
  logic [BATCH_SLOT_W-1:0]       write_next_slot;
  logic                          write_next_close;
  logic [VERTEX_W-1:0]           vw_data;
  logic                          cmd_pos_base;
  logic                          cmd_flush;
  logic [AXI_ADDR_W-1:0]         cmd_base;
  logic                          vertex_busy;
  logic                          error_overlong;
  logic                          error_opcode;

  // Batch descriptors
  logic [BATCH_SLOTS-1:0]                    slot_ready;
  logic [BATCH_SLOTS-1:0][EW-1:0]            slot_base;
  logic [BATCH_SLOTS-1:0][EW:0]              slot_count;
  logic [BATCH_SLOTS-1:0]                    slot_closed;
  logic [BATCH_SLOTS-1:0]                    slot_ready_next;
  logic [BATCH_SLOTS-1:0][EW:0]              slot_count_next;
  logic [BATCH_SLOTS-1:0]                    slot_closed_next;
  logic [BATCH_SLOTS-1:0][63:0]              slot_scissor;
  logic [BATCH_SLOTS-1:0][2:0]               slot_raster;
  logic [BATCH_SLOTS-1:0]                    slot_small_cull;
  logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] slot_number;
  logic [BATCH_SLOTS-1:0]                    slot_idx_restart;
  logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] slot_idx_base;

  // Triangle side
  logic                          advance;
  logic                          t0_last_leave;
  logic [BATCH_SLOT_W-1:0]       t0_slot;
  logic                          t2_last_load;
  logic                          t8_last_load;
  logic                          read_load;
  logic [2:0][EW-1:0]            read_entry;
  logic [2:0][VERTEX_W-1:0]      read_data;
  logic                          t1_valid;
  logic [BATCH_SLOT_W-1:0]       t1_slot;
  logic                          t1_first;
  logic                          t1_last;
  logic                          t1_index_error;
  logic [17:0]                   t1_indices;
  logic                          t7_valid;
  logic                          t7_survive;
  logic [4*TILE_W-1:0]           t7_tiles;
  logic [COORD_W-1:0]            t7_z_min;
  logic [COORD_W-1:0]            t7_z_max;
  logic [3*VERTEX_NUMBER_W-1:0]  t7_numbers;
  logic                          t7_front;
  logic                          t7_restart;
  logic [RECORD_ADDR_W-1:0]      t7_idx_base;
  logic                          t7_last;
  logic [BATCH_SLOT_W-1:0]       t7_slot;
  logic                          index_busy;
  logic                          output_empty;
  logic                          error_index;
  logic                          error_number;

  // Stream subsystem
  logic [2:0]                    desc_free;
  logic [EW-1:0]                 pk_addr;
  logic [VERTEX_W-1:0]           pk_data;
  logic                          pk_release;
  logic [EW-1:0]                 pk_release_entry;
  logic                          rec_valid;
  logic [RECORD_ADDR_W-1:0]      rec_addr;
  logic [IDX_RECORD_W-1:0]       rec_data;
  logic                          rec_ready;
  logic                          flush_done;
  logic                          stream_idle;
  logic                          axi_error;
  logic                          compute_hold;

  // Status
  logic                          index_error_seen;
  logic                          overlong_seen;
  logic                          packet_error_seen;
  logic                          compute_idle;

  // Reset synchronizers
  vpc_reset_sync u_rst_clk (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset      (rst)
  );

  vpc_reset_sync u_rst_aclk (
    .clk        (aclk),
    .reset_in_n (aresetn),
    .reset      (arst)
  );

  // Vertex path
  vpc_vtx_in #(
    .VRF_DEPTH (VRF_DEPTH)
  ) u_vtx_in (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .vtx_valid        (vtx_valid),
    .vtx_ready        (vtx_ready),
    .vtx_cfg          (vtx_cfg),
    .vtx_last         (vtx_last),
    .vtx_data         (vtx_data),
    .compute_hold     (compute_hold),
    .desc_free        (desc_free),
    .flush_done       (flush_done),
    .free_entries     (free_entries),
    .free_slots       (free_slots),
    .open_slot        (open_slot),
    .alloc_entry      (alloc_entry),
    .batches_empty    (batches_empty),
    .entry_alloc      (entry_alloc),
    .batch_open       (batch_open),
    .open_scissor     (open_scissor),
    .open_raster      (open_raster),
    .open_small_cull  (open_small_cull),
    .open_number      (open_number),
    .open_idx_restart (open_idx_restart),
    .open_idx_base    (open_idx_base),
    .output_empty     (output_empty),
    .quant_load       (quant_load),
    .v0_data          (v0_data),
    .vw_valid         (vw_valid),
    .vw_entry         (vw_entry),
    .vw_number        (vw_number),
    .vw_slot          (vw_slot),
    .vw_close         (vw_close),
    .write_next       (write_next),
    .write_next_slot  (write_next_slot),
    .write_next_close (write_next_close),
    .cmd_pos_base     (cmd_pos_base),
    .cmd_flush        (cmd_flush),
    .cmd_base         (cmd_base),
    .busy             (vertex_busy),
    .error_overlong   (error_overlong),
    .error_opcode     (error_opcode)
  );

  vpc_quant u_quant (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .load    (quant_load),
    .v0_data (v0_data),
    .vw_data (vw_data)
  );

  vpc_batch_ctrl #(
    .VRF_DEPTH (VRF_DEPTH)
  ) u_batch (
    .clk              (clk),
    .rst              (rst),
    .entry_alloc      (entry_alloc),
    .batch_open       (batch_open),
    .open_scissor     (open_scissor),
    .open_raster      (open_raster),
    .open_small_cull  (open_small_cull),
    .open_number      (open_number),
    .open_idx_restart (open_idx_restart),
    .open_idx_base    (open_idx_base),
    .vw_valid         (vw_valid),
    .vw_slot          (vw_slot),
    .vw_close         (vw_close),
    .write_next       (write_next),
    .write_next_slot  (write_next_slot),
    .write_next_close (write_next_close),
    .free_entries     (free_entries),
    .free_slots       (free_slots),
    .open_slot        (open_slot),
    .alloc_entry      (alloc_entry),
    .batches_empty    (batches_empty),
    .t0_last_leave    (t0_last_leave),
    .t0_slot          (t0_slot),
    .t2_last_load     (t2_last_load),
    .t2_slot          (t1_slot),
    .t8_last_load     (t8_last_load),
    .t8_slot          (t7_slot),
    .slot_ready       (slot_ready),
    .slot_base        (slot_base),
    .slot_count       (slot_count),
    .slot_closed      (slot_closed),
    .slot_ready_next  (slot_ready_next),
    .slot_count_next  (slot_count_next),
    .slot_closed_next (slot_closed_next),
    .slot_scissor     (slot_scissor),
    .slot_raster      (slot_raster),
    .slot_small_cull  (slot_small_cull),
    .slot_number      (slot_number),
    .slot_idx_restart (slot_idx_restart),
    .slot_idx_base    (slot_idx_base),
    .pk_release       (pk_release),
    .pk_release_entry (pk_release_entry)
  );

  // Register file
  vpc_vrf #(
    .VRF_DEPTH (VRF_DEPTH)
  ) u_vrf (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .vw_valid   (vw_valid),
    .vw_entry   (vw_entry),
    .vw_data    (vw_data),
    .read_load  (read_load),
    .read_entry (read_entry),
    .read_data  (read_data),
    .pk_addr    (pk_addr),
    .pk_data    (pk_data)
  );

  // Triangle path
  vpc_idx_in #(
    .VRF_DEPTH (VRF_DEPTH)
  ) u_idx_in (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .idx_valid      (idx_valid),
    .idx_ready      (idx_ready),
    .idx_last       (idx_last),
    .idx_data       (idx_data),
    .compute_hold   (compute_hold),
    .advance        (advance),
    .slot_ready     (slot_ready),
    .slot_base      (slot_base),
    .slot_count     (slot_count),
    .slot_closed    (slot_closed),
    .slot_ready_next  (slot_ready_next),
    .slot_count_next  (slot_count_next),
    .slot_closed_next (slot_closed_next),
    .t0_last_leave  (t0_last_leave),
    .t0_slot        (t0_slot),
    .t2_last_load   (t2_last_load),
    .read_load      (read_load),
    .read_entry     (read_entry),
    .t1_valid       (t1_valid),
    .t1_slot        (t1_slot),
    .t1_first       (t1_first),
    .t1_last        (t1_last),
    .t1_index_error (t1_index_error),
    .t1_indices     (t1_indices),
    .busy           (index_busy),
    .error_index    (error_index)
  );

  vpc_cull u_cull (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .advance          (advance),
    .t1_valid         (t1_valid),
    .t1_slot          (t1_slot),
    .t1_first         (t1_first),
    .t1_last          (t1_last),
    .t1_index_error   (t1_index_error),
    .t1_indices       (t1_indices),
    .read_data        (read_data),
    .slot_scissor     (slot_scissor),
    .slot_raster      (slot_raster),
    .slot_small_cull  (slot_small_cull),
    .slot_number      (slot_number),
    .slot_idx_restart (slot_idx_restart),
    .slot_idx_base    (slot_idx_base),
    .t7_valid         (t7_valid),
    .t7_survive       (t7_survive),
    .t7_tiles         (t7_tiles),
    .t7_z_min         (t7_z_min),
    .t7_z_max         (t7_z_max),
    .t7_numbers       (t7_numbers),
    .t7_front         (t7_front),
    .t7_restart       (t7_restart),
    .t7_idx_base      (t7_idx_base),
    .t7_last          (t7_last),
    .t7_slot          (t7_slot),
    .error_number     (error_number)
  );

  vpc_tri_out u_tri_out (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .t7_valid         (t7_valid),
    .t7_survive       (t7_survive),
    .t7_tiles         (t7_tiles),
    .t7_z_min         (t7_z_min),
    .t7_z_max         (t7_z_max),
    .t7_numbers       (t7_numbers),
    .t7_front         (t7_front),
    .t7_restart       (t7_restart),
    .t7_idx_base      (t7_idx_base),
    .t7_last          (t7_last),
    .t8_last_load     (t8_last_load),
    .advance          (advance),
    .tri_valid        (tri_valid),
    .tri_ready        (tri_ready),
    .tri_data         (tri_data),
    .rec_valid        (rec_valid),
    .rec_addr         (rec_addr),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .empty            (output_empty)
  );

  // Pass-through
  vpc_passthrough u_pt (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data)
  );

  // Compressor, buffers, drain, crossing and AXI
  vpc_stream #(
    .VRF_DEPTH (VRF_DEPTH)
  ) u_stream (
    .clk              (clk),
    .rst              (rst),
    .aclk             (aclk),
    .arst             (arst),
    .scan_en          (scan_en),
    .vw_valid         (vw_valid),
    .vw_entry         (vw_entry),
    .vw_number        (vw_number),
    .vw_data          (vw_data),
    .cmd_pos_base     (cmd_pos_base),
    .cmd_flush        (cmd_flush),
    .cmd_base         (cmd_base),
    .desc_free        (desc_free),
    .pk_addr          (pk_addr),
    .pk_data          (pk_data),
    .pk_release       (pk_release),
    .pk_release_entry (pk_release_entry),
    .rec_valid        (rec_valid),
    .rec_addr         (rec_addr),
    .rec_data         (rec_data),
    .rec_ready        (rec_ready),
    .flush_done       (flush_done),
    .stream_idle      (stream_idle),
    .axi_error        (axi_error),
    .compute_hold     (compute_hold),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp)
  );

  // Sticky error flags
  always_ff @(posedge clk) begin
    if (rst) begin
      index_error_seen <= 1'b0;
      overlong_seen <= 1'b0;
      packet_error_seen <= 1'b0;
    end else begin
      index_error_seen <= index_error_seen | error_index;
      overlong_seen <= overlong_seen | error_overlong;
      packet_error_seen <= packet_error_seen | error_opcode | error_number;
    end
  end

  assign stat_error = {packet_error_seen, axi_error, overlong_seen, index_error_seen};

  // Idle: nothing taken at this edge and nothing in flight
  // Every triangle past T0 belongs to a batch that still holds its descriptor.
  assign compute_idle = ~vertex_busy & ~index_busy & batches_empty & output_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      stat_idle <= 1'b0;
    end else begin
      stat_idle <= compute_idle & stream_idle & ~(vtx_valid & vtx_ready) & ~(idx_valid & idx_ready);
    end
  end

  assign stat_flush_done = flush_done;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
