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
  output logic                       entry_alloc,
  output logic                       batch_open,
  output logic [63:0]                open_scissor,
  output logic [2:0]                 open_raster,
  output logic                       open_small_cull,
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
  logic                  alloc_ready;
  logic                  drop_ready;
  logic                  take;
  logic [3:0]            take_opcode;
  logic                  take_drop;
  logic                  take_flush;
  logic                  take_pos_base;
  logic                  take_close_block;
  logic                  take_close_batch;
  logic                  take_keep;
  logic                  take_alloc;
  logic                  take_open;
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
  logic                  flush_wait;
  logic                  flush_wait_d;
  logic                  ready_d;
  logic                  take_command;
  logic                  close_if_vertex;
  logic                  ready_idle;
  logic                  ready_pos_base;
  logic                  ready_flush;
  logic                  ready_vertex;
  logic                  ready_last;
  logic                  ready_drop;
  logic                  ready_drop_last;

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
  logic                  small_cull;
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
  logic                  close_to_v1;
  logic                  v2_close_block;

  // Classify the beat taken at this edge
  assign take = vtx_valid & vtx_ready;
  assign take_opcode = vtx_data[95:92];
  assign take_drop = vtx_valid & ~vtx_cfg & drop_ready;
  assign take_alloc = vtx_valid & ~vtx_cfg & alloc_ready;
  assign take_flush = take & vtx_cfg & (take_opcode == OP_FLUSH);
  assign take_pos_base = take & vtx_cfg & (take_opcode == OP_POS_BASE);
  assign take_keep = take & ~take_drop;
  assign batch_full = batch_taken == EW'(VRF_DEPTH - 1);
  assign take_open = take_alloc & (batch_taken == '0);
  assign take_close_batch = take_alloc & (vtx_last | batch_full);

  // A block closes at a vertex numbered 15 modulo 16, or at POS_BASE or FLUSH while it holds vertices
  // The port tracks only the position within the block, because the full number is assigned at V0.
  assign block_open = take_position != 4'd0;
  assign close_if_vertex = ~dropping & (take_position == 4'd15);
  assign take_command = (take_opcode == OP_FLUSH) | (take_opcode == OP_POS_BASE);
  assign take_close_block = take & (vtx_cfg ? (take_command & block_open) : close_if_vertex);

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
  // still finds a free entry, a free batch slot and a free block descriptor, counting the beat in V0
  // and the one taken at this edge. The entry, slot and queue counts take a beat only when it leaves
  // V0, so the outcome for each kind of beat at the port is formed from registers alone, and the
  // late port inputs only select one of them.
  always_comb begin
    logic       waiting;
    logic       v0_vertex;
    logic       v0_opening;
    logic [3:0] closing;
    logic       room_keep;
    logic       room_close;
    logic       room_vertex;
    logic       room_command;
    logic       entries_one;
    logic       entries_two;
    logic       slot_one;
    logic       slot_two;
    logic       batch_empty;
    logic       slot_for_next;

    // Beat held in V0
    v0_vertex = v0_valid & ~v0_cfg;
    v0_opening = v0_vertex & v0_open;
    closing = {1'b0, pending_close} + {3'd0, v0_valid & v0_close_block};

    // Flush wait and descriptor queue
    waiting = flush_wait & ~flush_done;
    room_keep = {1'b0, desc_free} > closing;
    room_close = {1'b0, desc_free} > (closing + 4'd1);
    room_vertex = (take_position == 4'd15) ? room_close : room_keep;
    room_command = block_open ? room_close : room_keep;

    // File entries and batch slots
    entries_one = free_entries > (EW + 1)'(v0_vertex);
    entries_two = free_entries > (EW + 1)'(v0_vertex) + (EW + 1)'(1);
    slot_one = free_slots > SLOT_COUNT_W'(v0_opening);
    slot_two = free_slots > SLOT_COUNT_W'(v0_opening) + SLOT_COUNT_W'(1);
    batch_empty = batch_taken == '0;
    slot_for_next = ~(batch_empty & ~dropping) | slot_one;

    // No beat, or a packet that closes nothing
    ready_idle = ~waiting & room_keep & (dropping | (entries_one & slot_for_next));

    // POS_BASE and FLUSH
    ready_pos_base = ~waiting & room_command & (dropping | (entries_one & slot_for_next));
    ready_flush = flush_done & room_command & (dropping | (entries_one & slot_for_next));

    // A vertex that takes an entry, where a full batch drops the rest and needs no further entry
    ready_vertex = ~waiting & room_vertex & (batch_full | entries_two);
    ready_last = ~waiting & room_vertex & entries_two & (batch_empty ? slot_two : slot_one);

    // A vertex dropped from an overlong batch
    ready_drop = ~waiting & room_keep;
    ready_drop_last = ~waiting & room_keep & entries_one & (~batch_empty | slot_one);
  end

  // Select the outcome of the beat at the port
  always_comb begin
    if (~take) begin
      ready_d = ready_idle;
    end else if (vtx_cfg) begin
      if (take_opcode == OP_FLUSH) begin
        ready_d = ready_flush;
      end else if (take_opcode == OP_POS_BASE) begin
        ready_d = ready_pos_base;
      end else begin
        ready_d = ready_idle;
      end
    end else if (dropping) begin
      ready_d = vtx_last ? ready_drop_last : ready_drop;
    end else begin
      ready_d = vtx_last ? ready_last : ready_vertex;
    end
  end

  // The ready register resets to 1, since the reset state has room for a beat, so that a beat can be
  // taken in the first cycle after the reset ends. The port itself stays closed during the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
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
  assign alloc_ready = vtx_ready & ~dropping;
  assign drop_ready = vtx_ready & dropping;

  // Count the beats past V0 that will close a block, until they reach V2
  assign close_to_v1 = v0_go & v0_close_block;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_close <= '0;
    end else if (close_to_v1 & ~v2_close_block) begin
      pending_close <= pending_close + 3'd1;
    end else if (~close_to_v1 & v2_close_block) begin
      pending_close <= pending_close - 3'd1;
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
  assign open_small_cull = small_cull;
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
      small_cull <= 1'b0;
      idx_restart <= 1'b0;
      idx_base <= '0;
    end else if (v0_go & v0_cfg) begin
      if (v0_opcode == OP_SCISSOR) begin
        scissor <= v0_data[63:0];
      end
      if (v0_opcode == OP_RASTER) begin
        raster <= v0_data[2:0];
        small_cull <= v0_data[3];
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
