// Batch descriptors and file ring

module vpc_batch_ctrl
  import vpc_pkg::*;
#(
  parameter int VRF_DEPTH = 32,
  localparam int EW = $clog2(VRF_DEPTH),
  localparam int SLOT_COUNT_W = $clog2(BATCH_SLOTS + 1)
) (
  input  logic                                      clk,
  input  logic                                      rst,

  // Vertex side
  input  logic                                      entry_alloc,
  input  logic                                      batch_open,
  input  logic [63:0]                               open_scissor,
  input  logic [2:0]                                open_raster,
  input  logic                                      open_small_cull,
  input  logic [VERTEX_NUMBER_W:0]                  open_number,
  input  logic                                      open_idx_restart,
  input  logic [RECORD_ADDR_W-1:0]                  open_idx_base,
  input  logic                                      vw_valid,
  input  logic [BATCH_SLOT_W-1:0]                   vw_slot,
  input  logic                                      vw_close,
  input  logic                                      write_next,
  input  logic [BATCH_SLOT_W-1:0]                   write_next_slot,
  input  logic                                      write_next_close,
  output logic [EW:0]                               free_entries,
  output logic [SLOT_COUNT_W-1:0]                   free_slots,
  output logic [BATCH_SLOT_W-1:0]                   open_slot,
  output logic [EW-1:0]                             alloc_entry,
  output logic                                      batches_empty,

  // Triangle side
  input  logic                                      t0_last_leave,
  input  logic [BATCH_SLOT_W-1:0]                   t0_slot,
  input  logic                                      t2_last_load,
  input  logic [BATCH_SLOT_W-1:0]                   t2_slot,
  input  logic                                      t8_last_load,
  input  logic [BATCH_SLOT_W-1:0]                   t8_slot,
  output logic [BATCH_SLOTS-1:0]                    slot_ready,
  output logic [BATCH_SLOTS-1:0][EW-1:0]            slot_base,
  output logic [BATCH_SLOTS-1:0][EW:0]              slot_count,
  output logic [BATCH_SLOTS-1:0]                    slot_closed,
  output logic [BATCH_SLOTS-1:0]                    slot_ready_next,
  output logic [BATCH_SLOTS-1:0][EW:0]              slot_count_next,
  output logic [BATCH_SLOTS-1:0]                    slot_closed_next,
  output logic [BATCH_SLOTS-1:0][63:0]              slot_scissor,
  output logic [BATCH_SLOTS-1:0][2:0]               slot_raster,
  output logic [BATCH_SLOTS-1:0]                    slot_small_cull,
  output logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] slot_number,
  output logic [BATCH_SLOTS-1:0]                    slot_idx_restart,
  output logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] slot_idx_base,

  // Packer
  input  logic                                      pk_release,
  input  logic [EW-1:0]                             pk_release_entry
);

  // Descriptor table
  logic [BATCH_SLOTS-1:0]                    valid;
  logic [BATCH_SLOTS-1:0]                    closed;
  logic [BATCH_SLOTS-1:0]                    t0_done;
  logic [BATCH_SLOTS-1:0]                    t2_done;
  logic [BATCH_SLOTS-1:0]                    t8_done;
  logic [BATCH_SLOTS-1:0]                    retired;
  logic [BATCH_SLOTS-1:0][EW:0]              count;
  logic [BATCH_SLOTS-1:0]                    valid_d;
  logic [BATCH_SLOTS-1:0]                    closed_d;
  logic [BATCH_SLOTS-1:0]                    t0_done_d;
  logic [BATCH_SLOTS-1:0]                    t2_done_d;
  logic [BATCH_SLOTS-1:0]                    t8_done_d;
  logic [BATCH_SLOTS-1:0]                    retired_d;
  logic [BATCH_SLOTS-1:0][EW:0]              count_d;
  logic [BATCH_SLOTS-1:0][EW-1:0]            base;
  logic [BATCH_SLOTS-1:0][63:0]              scissor;
  logic [BATCH_SLOTS-1:0][2:0]               raster;
  logic [BATCH_SLOTS-1:0]                    small_cull;
  logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] number;
  logic [BATCH_SLOTS-1:0]                    idx_restart;
  logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] idx_base;

  // Ring pointers
  logic [BATCH_SLOT_W-1:0] open_pointer;
  logic [BATCH_SLOT_W-1:0] retire_pointer;
  logic [BATCH_SLOT_W-1:0] free_pointer;
  logic [EW-1:0]           head;
  logic [EW-1:0]           tail;
  logic [EW:0]             retired_total;
  logic [EW:0]             reclaimed_total;
  logic [VRF_DEPTH-1:0]    released;

  logic retire;
  logic free;
  logic reclaim;

  // Retire in order once the batch is complete and its last triangle has read its operands
  assign retire = valid[retire_pointer] & closed[retire_pointer] & t2_done[retire_pointer]
                & ~retired[retire_pointer];

  // Free the slot once its last triangle has reached the port stage
  assign free = valid[free_pointer] & retired[free_pointer] & t8_done[free_pointer];

  // Descriptor state, and the view of the range check in this cycle and the next
  // The count seen in a cycle includes the vertex written at its end, so the next cycle's view adds
  // the vertex that leaves V0 now.
  for (genvar slot = 0; slot < BATCH_SLOTS; slot++) begin : g_slot_state
    localparam logic [BATCH_SLOT_W-1:0] ID = BATCH_SLOT_W'(slot);

    logic write_here;
    logic write_there;
    logic opening;

    assign write_here = vw_valid & (vw_slot == ID);
    assign write_there = write_next & (write_next_slot == ID);
    assign opening = batch_open & (open_pointer == ID);

    assign slot_count[slot] = count[slot] + {{EW{1'b0}}, write_here};
    assign slot_closed[slot] = closed[slot] | (write_here & vw_close);
    assign slot_ready[slot] = valid[slot] & ~t0_done[slot];

    assign valid_d[slot] = opening | (valid[slot] & ~(free & (free_pointer == ID)));
    assign count_d[slot] = opening ? '0 : slot_count[slot];
    assign closed_d[slot] = ~opening & slot_closed[slot];
    assign t0_done_d[slot] = ~opening & (t0_done[slot] | (t0_last_leave & (t0_slot == ID)));
    assign t2_done_d[slot] = ~opening & (t2_done[slot] | (t2_last_load & (t2_slot == ID)));
    assign t8_done_d[slot] = ~opening & (t8_done[slot] | (t8_last_load & (t8_slot == ID)));
    assign retired_d[slot] = ~opening & (retired[slot] | (retire & (retire_pointer == ID)));

    // A last triangle leaving T0 only moves the check to the next slot, so t0_done is taken before it
    assign slot_count_next[slot] = opening ? (EW + 1)'(write_there)
                                           : count[slot] + {{(EW - 1){1'b0}}, write_here & write_there,
                                                            write_here ^ write_there};
    assign slot_closed_next[slot] = closed_d[slot] | (write_there & write_next_close);
    assign slot_ready_next[slot] = valid_d[slot] & (opening | ~t0_done[slot]);
  end

  assign slot_base = base;
  assign slot_scissor = scissor;
  assign slot_raster = raster;
  assign slot_small_cull = small_cull;
  assign slot_number = number;
  assign slot_idx_restart = idx_restart;
  assign slot_idx_base = idx_base;

  // Descriptor fields
  always_ff @(posedge clk) begin
    if (batch_open) begin
      base[open_pointer] <= head;
      scissor[open_pointer] <= open_scissor;
      raster[open_pointer] <= open_raster;
      small_cull[open_pointer] <= open_small_cull;
      number[open_pointer] <= open_number;
      idx_restart[open_pointer] <= open_idx_restart;
      idx_base[open_pointer] <= open_idx_base;
    end
  end

  // Descriptor state
  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
      closed <= '0;
      t0_done <= '0;
      t2_done <= '0;
      t8_done <= '0;
      retired <= '0;
      count <= '0;
    end else begin
      valid <= valid_d;
      closed <= closed_d;
      t0_done <= t0_done_d;
      t2_done <= t2_done_d;
      t8_done <= t8_done_d;
      retired <= retired_d;
      count <= count_d;
    end
  end

  // Slot pointers and free slot count, which a batch leaves when it opens at V0
  always_ff @(posedge clk) begin
    if (rst) begin
      open_pointer <= '0;
      retire_pointer <= '0;
      free_pointer <= '0;
      free_slots <= SLOT_COUNT_W'(BATCH_SLOTS);
    end else begin
      if (batch_open) begin
        open_pointer <= open_pointer + BATCH_SLOT_W'(1);
      end
      if (retire) begin
        retire_pointer <= retire_pointer + BATCH_SLOT_W'(1);
      end
      if (free) begin
        free_pointer <= free_pointer + BATCH_SLOT_W'(1);
      end
      if (batch_open & ~free) begin
        free_slots <= free_slots - SLOT_COUNT_W'(1);
      end else if (~batch_open & free) begin
        free_slots <= free_slots + SLOT_COUNT_W'(1);
      end
    end
  end

  assign open_slot = open_pointer;
  assign batches_empty = ~|valid;

  // Reclaim entries in ring order once the packer has released them and their batch has retired
  // Retired and reclaimed entries are counted modulo 2^(EW+1), which exceeds VRF_DEPTH, so an
  // equality compare tells whether a retired entry is left without any subtraction on the path.
  // Take the first entry of a batch in the cycle it retires, because retired_total counts the
  // batch only at the end of that cycle. An idle cycle here costs the vertex port one beat in
  // every two batches of VRF_DEPTH/2 vertices.
  assign reclaim = ((retired_total != reclaimed_total) | retire) & released[tail];

  always_ff @(posedge clk) begin
    if (rst) begin
      released <= '0;
    end else begin
      if (reclaim) begin
        released[tail] <= 1'b0;
      end
      if (pk_release) begin
        released[pk_release_entry] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retired_total <= '0;
      reclaimed_total <= '0;
    end else begin
      if (retire) begin
        retired_total <= retired_total + count[retire_pointer];
      end
      if (reclaim) begin
        reclaimed_total <= reclaimed_total + (EW + 1)'(1);
      end
    end
  end

  // Entry pointers and free entry count, which an entry leaves when it is allocated at V0
  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      free_entries <= (EW + 1)'(VRF_DEPTH);
    end else begin
      if (entry_alloc) begin
        head <= (head == EW'(VRF_DEPTH - 1)) ? '0 : head + EW'(1);
      end
      if (reclaim) begin
        tail <= (tail == EW'(VRF_DEPTH - 1)) ? '0 : tail + EW'(1);
      end
      if (entry_alloc & ~reclaim) begin
        free_entries <= free_entries - (EW + 1)'(1);
      end else if (~entry_alloc & reclaim) begin
        free_entries <= free_entries + (EW + 1)'(1);
      end
    end
  end

  assign alloc_entry = head;

endmodule
