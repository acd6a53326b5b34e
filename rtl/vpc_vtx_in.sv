// Vertex port and packet decode

module vpc_vtx_in
  import vpc_pkg::*;
#(
  parameter int VRF_DEPTH = 32,
  localparam int EW = $clog2(VRF_DEPTH),
  localparam int SLOT_COUNT_W = $clog2(BATCH_SLOTS + 1)
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // Vertex port
  input  logic                       vtx_valid,
  output logic                       vtx_ready,
  input  logic                       vtx_cfg,
  input  logic                       vtx_last,
  input  logic [95:0]                vtx_data,

  // Stream subsystem
  input  logic                       compute_hold,
  input  logic [2:0]                 desc_free,
  input  logic                       flush_done,

  // Batch control
  input  logic [EW:0]                free_entries,
  input  logic [SLOT_COUNT_W-1:0]    free_slots,
  input  logic [BATCH_SLOT_W-1:0]    open_slot,
  input  logic [EW-1:0]              alloc_entry,
  input  logic                       batches_empty,
  output logic                       take_alloc,
  output logic                       take_open,
  output logic                       entry_alloc,
  output logic                       batch_open,
  output logic [63:0]                open_scissor,
  output logic [2:0]                 open_raster,
  output logic [VERTEX_NUMBER_W:0]   open_number,
  output logic                       open_idx_restart,
  output logic [RECORD_ADDR_W-1:0]   open_idx_base,

  // Triangle output
  input  logic                       output_empty,

  // Quantizer
  output logic                       quant_load,
  output logic [95:0]                v0_data,

  // File write and stream commands at V2
  output logic                       vw_valid,
  output logic [EW-1:0]              vw_entry,
  output logic [VERTEX_NUMBER_W:0]   vw_number,
  output logic [BATCH_SLOT_W-1:0]    vw_slot,
  output logic                       vw_close,
  output logic                       write_next,
  output logic [BATCH_SLOT_W-1:0]    write_next_slot,
  output logic                       write_next_close,
  output logic                       cmd_pos_base,
  output logic                       cmd_flush,
  output logic [AXI_ADDR_W-1:0]      cmd_base,

  // Status
  output logic                       busy,
  output logic                       error_overlong,
  output logic                       error_opcode
);

  localparam int NW = VERTEX_NUMBER_W + 1;

  // Port
  logic                  ready_q;
  logic                  take;
  logic [3:0]            take_opcode;
  logic                  take_vertex;
  logic                  take_drop;
  logic                  take_flush;
  logic                  take_pos_base;
  logic                  take_close_block;
  logic                  take_close_batch;
  logic                  take_keep;
  logic                  batch_full;
  logic                  block_open;

  // State of the beats taken so far
  logic [EW-1:0]         batch_taken;
  logic [EW-1:0]         batch_taken_d;
  logic                  dropping;
  logic                  dropping_d;
  logic [3:0]            take_position;
  logic [3:0]            take_position_d;
  logic [NW-1:0]         next_number;
  logic [NW-1:0]         number_plus_one;
  logic [NW-1:0]         number_rounded;
  logic [2:0]            pending_close;
  logic [2:0]            pending_if_taken;
  logic [2:0]            pending_if_not;
  logic                  flush_wait;
  logic                  flush_wait_d;
  logic                  ready_d;
  logic                  entries_ok;
  logic                  slots_ok;
  logic                  descriptors_ok;

  // V0
  logic                  v0_clk;
  logic                  v0_valid;
  logic                  v0_cfg;
  logic                  v0_open;
  logic                  v0_close_batch;
  logic                  v0_close_block;
  logic [3:0]            v0_opcode;
  logic [BATCH_SLOT_W-1:0] v0_slot;
  logic                  v0_go;
  logic                  v0_vertex_go;
  logic                  v0_command_go;

  // Configuration
  logic [63:0]           scissor;
  logic [2:0]            raster;
  logic                  idx_restart;
  logic [RECORD_ADDR_W-1:0] idx_base;

  // V1, whose contents are written or sent at the end of V2
  logic                  v1_clk;
  logic                  v1_vertex;
  logic                  v1_pos_base;
  logic                  v1_flush;
  logic [EW-1:0]         v1_entry;
  logic [NW-1:0]         v1_number;
  logic [BATCH_SLOT_W-1:0] v1_slot;
  logic                  v1_close_batch;
  logic                  v1_close_block;
  logic [AXI_ADDR_W-1:4] v1_base;
  logic                  v2_close_block;

  // Classify the beat taken at this edge
  assign take = vtx_valid & vtx_ready;
  assign take_opcode = vtx_data[95:92];
  assign take_vertex = take & ~vtx_cfg;
  assign take_drop = take_vertex & dropping;
  assign take_alloc = take_vertex & ~dropping;
  assign take_flush = take & vtx_cfg & (take_opcode == OP_FLUSH);
  assign take_pos_base = take & vtx_cfg & (take_opcode == OP_POS_BASE);
  assign take_keep = take & ~take_drop;
  assign batch_full = batch_taken == EW'(VRF_DEPTH - 1);
  assign take_open = take_alloc & (batch_taken == '0);
  assign take_close_batch = take_alloc & (vtx_last | batch_full);

  // A block closes at a vertex numbered 15 modulo 16, or at POS_BASE or FLUSH while it holds vertices
  // The port tracks only the position within the block, because the full number is assigned at V0.
  assign block_open = take_position != 4'd0;
  assign take_close_block = (take_alloc & (take_position == 4'd15))
                          | ((take_flush | take_pos_base) & block_open);

  always_comb begin
    take_position_d = take_position;
    if (take_alloc) begin
      take_position_d = take_position + 4'd1;
    end
    if (take_flush | take_pos_base) begin
      take_position_d = 4'd0;
    end
  end

  // Count the vertices of the batch being taken, and drop those past VRF_DEPTH
  always_comb begin
    batch_taken_d = batch_taken;
    dropping_d = dropping;
    if (take_alloc) begin
      batch_taken_d = take_close_batch ? '0 : batch_taken + EW'(1);
      dropping_d = ~vtx_last & batch_full;
    end
    if (take_drop & vtx_last) begin
      dropping_d = 1'b0;
    end
  end

  assign flush_wait_d = (flush_wait | take_flush) & ~flush_done;

  // Reserve room for the next beat
  // The ready register looks one beat ahead: it stays high only if a beat taken in the next cycle
  // still finds a free entry, a free batch slot and a free block descriptor, counting this edge's beat.
  always_comb begin
    logic may_open;

    if (take_alloc) begin
      entries_ok = free_entries > (EW + 1)'(1);
    end else begin
      entries_ok = free_entries != '0;
    end

    may_open = (batch_taken_d == '0) & ~dropping_d;
    if (take_open) begin
      slots_ok = ~may_open | (free_slots > SLOT_COUNT_W'(1));
    end else begin
      slots_ok = ~may_open | (free_slots != '0);
    end

    if (take_close_block) begin
      descriptors_ok = {1'b0, desc_free} > ({1'b0, pending_close} + 4'd1);
    end else begin
      descriptors_ok = desc_free > pending_close;
    end
  end

  assign ready_d = ~flush_wait_d & descriptors_ok & (dropping_d | (entries_ok & slots_ok));

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      batch_taken <= '0;
      dropping <= 1'b0;
      take_position <= '0;
      flush_wait <= 1'b0;
    end else begin
      ready_q <= ready_d;
      batch_taken <= batch_taken_d;
      dropping <= dropping_d;
      take_position <= take_position_d;
      flush_wait <= flush_wait_d;
    end
  end

  assign vtx_ready = ready_q & ~rst & ~compute_hold;

  // Count the beats taken that will close a block, until they reach V2
  // Both outcomes are formed from registers, so the port only selects between them.
  always_comb begin
    if (v2_close_block) begin
      pending_if_taken = pending_close;
      pending_if_not = pending_close - 3'd1;
    end else begin
      pending_if_taken = pending_close + 3'd1;
      pending_if_not = pending_close;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_close <= '0;
    end else begin
      pending_close <= take_close_block ? pending_if_taken : pending_if_not;
    end
  end

  // V0 register
  vpc_clock_gate u_v0_gate (
    .clk         (clk),
    .enable      (take_keep | rst),
    .test_enable (scan_en),
    .gated_clk   (v0_clk)
  );

  always_ff @(posedge v0_clk) begin
    v0_cfg <= vtx_cfg;
    v0_data <= vtx_data;
    v0_open <= take_open;
    v0_close_batch <= take_close_batch;
    v0_close_block <= take_close_block;
  end

  // Hold a FLUSH at V0 until no earlier triangle is left in the pipeline or at the outputs
  assign v0_opcode = v0_data[95:92];
  assign v0_go = v0_valid & (~v0_cfg | (v0_opcode != OP_FLUSH) | (batches_empty & output_empty));
  assign v0_vertex_go = v0_go & ~v0_cfg;
  assign v0_command_go = v0_go & v0_cfg & ((v0_opcode == OP_POS_BASE) | (v0_opcode == OP_FLUSH));

  always_ff @(posedge clk) begin
    if (rst) begin
      v0_valid <= 1'b0;
    end else begin
      v0_valid <= take_keep | (v0_valid & ~v0_go);
    end
  end

  // Number the vertices of the position stream at V0
  // Bit 20 stays set once a number reaches 2^20, so every later vertex of the stream is flagged.
  assign number_plus_one = next_number + NW'(1);
  assign number_rounded = {next_number[NW-1:4] + (NW - 4)'(next_number[3:0] != 4'd0), 4'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      next_number <= '0;
    end else if (v0_vertex_go) begin
      next_number <= {next_number[NW-1] | number_plus_one[NW-1], number_plus_one[NW-2:0]};
    end else if (v0_command_go & (v0_opcode == OP_POS_BASE)) begin
      next_number <= '0;
    end else if (v0_command_go) begin
      next_number <= {next_number[NW-1] | number_rounded[NW-1], number_rounded[NW-2:0]};
    end
  end

  // Allocate the entry and open the batch at V0
  assign quant_load = v0_vertex_go;
  assign entry_alloc = v0_vertex_go;
  assign batch_open = v0_vertex_go & v0_open;
  assign open_scissor = scissor;
  assign open_raster = raster;
  assign open_number = next_number;
  assign open_idx_restart = idx_restart;
  assign open_idx_base = idx_base;
  assign v0_slot = v0_open ? open_slot : open_slot - BATCH_SLOT_W'(1);

  // The vertex written at the end of the next cycle, for the range check's look-ahead
  assign write_next = v0_vertex_go;
  assign write_next_slot = v0_slot;
  assign write_next_close = v0_close_batch;

  // Apply SCISSOR, RASTER and IDX_BASE at V0
  always_ff @(posedge clk) begin
    if (rst) begin
      scissor <= {16'd32768, 16'd32768, 16'd0, 16'd0};
      raster <= {1'b1, CULL_NONE};
      idx_restart <= 1'b0;
      idx_base <= '0;
    end else if (v0_go & v0_cfg) begin
      if (v0_opcode == OP_SCISSOR) begin
        scissor <= v0_data[63:0];
      end
      if (v0_opcode == OP_RASTER) begin
        raster <= v0_data[2:0];
      end
      if (v0_opcode == OP_IDX_BASE) begin
        idx_restart <= 1'b1;
        idx_base <= v0_data[AXI_ADDR_W-1:3];
      end
    end else if (batch_open) begin
      idx_restart <= 1'b0;
    end
  end

  assign error_opcode = v0_go & v0_cfg & ((v0_opcode == 4'd0) | (v0_opcode > OP_FLUSH));
  assign error_overlong = take_drop;

  // V1 register
  vpc_clock_gate u_v1_gate (
    .clk         (clk),
    .enable      (v0_vertex_go | v0_command_go | rst),
    .test_enable (scan_en),
    .gated_clk   (v1_clk)
  );

  always_ff @(posedge v1_clk) begin
    v1_entry <= alloc_entry;
    v1_number <= next_number;
    v1_slot <= v0_slot;
    v1_close_batch <= v0_close_batch;
    v1_close_block <= v0_close_block;
    v1_base <= v0_data[AXI_ADDR_W-1:4];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      v1_vertex <= 1'b0;
      v1_pos_base <= 1'b0;
      v1_flush <= 1'b0;
    end else begin
      v1_vertex <= v0_vertex_go;
      v1_pos_base <= v0_command_go & (v0_opcode == OP_POS_BASE);
      v1_flush <= v0_command_go & (v0_opcode == OP_FLUSH);
    end
  end

  // Write and send at the end of V2
  assign vw_valid = v1_vertex;
  assign vw_entry = v1_entry;
  assign vw_number = v1_number;
  assign vw_slot = v1_slot;
  assign vw_close = v1_close_batch;
  assign cmd_pos_base = v1_pos_base;
  assign cmd_flush = v1_flush;
  assign cmd_base = {v1_base, 4'd0};
  assign v2_close_block = v1_close_block & (v1_vertex | v1_pos_base | v1_flush);

  assign busy = v0_valid | v1_vertex | v1_pos_base | v1_flush | flush_wait;

endmodule
