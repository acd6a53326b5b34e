// Index port and range check

module vpc_idx_in
  import vpc_pkg::*;
#(
  parameter int VRF_DEPTH = 32,
  localparam int EW = $clog2(VRF_DEPTH)
) (
  input  logic                                      clk,
  input  logic                                      rst,
  input  logic                                      scan_en,

  // Index port
  input  logic                                      idx_valid,
  output logic                                      idx_ready,
  input  logic                                      idx_last,
  input  logic [17:0]                               idx_data,

  input  logic                                      compute_hold,
  input  logic                                      advance,

  // Batch descriptors
  input  logic [BATCH_SLOTS-1:0]                    slot_ready,
  input  logic [BATCH_SLOTS-1:0][EW-1:0]            slot_base,
  input  logic [BATCH_SLOTS-1:0][EW:0]              slot_count,
  input  logic [BATCH_SLOTS-1:0]                    slot_closed,
  input  logic [BATCH_SLOTS-1:0]                    slot_ready_next,
  input  logic [BATCH_SLOTS-1:0][EW:0]              slot_count_next,
  input  logic [BATCH_SLOTS-1:0]                    slot_closed_next,
  output logic                                      t0_last_leave,
  output logic [BATCH_SLOT_W-1:0]                   t0_slot,
  output logic                                      t2_last_load,

  // File address registers
  output logic                                      read_load,
  output logic [2:0][EW-1:0]                        read_entry,

  // T1
  output logic                                      t1_valid,
  output logic [BATCH_SLOT_W-1:0]                   t1_slot,
  output logic                                      t1_first,
  output logic                                      t1_last,
  output logic                                      t1_index_error,
  output logic [17:0]                               t1_indices,

  // Status
  output logic                                      busy,
  output logic                                      error_index
);

  logic        ready_q;
  logic        skid_clk;
  logic        skid_valid;
  logic        skid_valid_d;
  logic        skid_last;
  logic [17:0] skid_indices;
  logic        t0_clk;
  logic        t0_valid;
  logic        t0_valid_d;
  logic        t0_last;
  logic [17:0] t0_indices;
  logic        t1_clk;
  logic        take;
  logic        t0_free;
  logic        t0_load;
  logic        started;
  logic        can_leave;
  logic        index_error;
  logic        leave;
  logic [BATCH_SLOT_W-1:0] next_slot;
  logic [2:0][1:0] next_pass;
  logic        ready_d;

  // Skid buffer
  // The skid register takes a beat only when the pipeline stalls under a triangle that was expected to
  // leave T0; a triangle waiting for its vertices closes the port instead.
  assign take = idx_valid & idx_ready;
  assign t0_free = ~t0_valid | leave;
  assign t0_load = t0_free & (skid_valid | take);
  assign idx_ready = ready_q & ~rst & ~compute_hold;

  vpc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((take & ~t0_free) | rst),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_last <= idx_last;
    skid_indices <= idx_data;
  end

  assign skid_valid_d = skid_valid ? ~t0_free : (take & ~t0_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid_d;
    end
  end

  // T0 register
  vpc_clock_gate u_t0_gate (
    .clk         (clk),
    .enable      (t0_load | rst),
    .test_enable (scan_en),
    .gated_clk   (t0_clk)
  );

  always_ff @(posedge t0_clk) begin
    if (skid_valid) begin
      t0_last <= skid_last;
      t0_indices <= skid_indices;
    end else begin
      t0_last <= idx_last;
      t0_indices <= idx_data;
    end
  end

  assign t0_valid_d = t0_free ? (skid_valid | take) : 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      t0_valid <= 1'b0;
    end else begin
      t0_valid <= t0_valid_d;
    end
  end

  // Range and presence check against the batch's count, which includes the vertex in V2
  always_comb begin
    logic [EW:0] count;
    logic        below;

    count = slot_count[t0_slot];
    below = 1'b1;
    for (int k = 0; k < 3; k++) begin
      if ({1'b0, t0_indices[6*k +: 6]} >= 7'(count)) begin
        below = 1'b0;
      end
    end
    can_leave = slot_ready[t0_slot] & (below | slot_closed[t0_slot]);
    index_error = ~below;
  end

  assign leave = t0_valid & can_leave & advance;
  assign t0_last_leave = leave & t0_last;
  assign error_index = leave & index_error;

  // Physical entries, (base + index) mod VRF_DEPTH
  always_comb begin
    logic [6:0] sum;

    for (int k = 0; k < 3; k++) begin
      sum = 7'(slot_base[t0_slot]) + {1'b0, t0_indices[6*k +: 6]};
      if (sum >= 7'(VRF_DEPTH)) begin
        sum = sum - 7'(VRF_DEPTH);
      end
      read_entry[k] = sum[EW-1:0];
    end
  end

  assign read_load = leave;

  // Predict the check of the triangle that T0 holds in the next cycle
  // Each source is checked against both slots it may belong to, and the late leave signal picks one.
  assign next_slot = t0_slot + BATCH_SLOT_W'(1);

  always_comb begin
    logic [17:0] indices [3];
    logic [1:0][BATCH_SLOT_W-1:0] slot;

    indices[0] = t0_indices;
    indices[1] = skid_indices;
    indices[2] = idx_data;
    slot[0] = t0_slot;
    slot[1] = next_slot;
    for (int source = 0; source < 3; source++) begin
      for (int choice = 0; choice < 2; choice++) begin
        logic [EW:0] count;
        logic        below;

        count = slot_count_next[slot[choice]];
        below = 1'b1;
        for (int k = 0; k < 3; k++) begin
          if ({1'b0, indices[source][6*k +: 6]} >= 7'(count)) begin
            below = 1'b0;
          end
        end
        next_pass[source][choice] = slot_ready_next[slot[choice]]
                                  & (below | slot_closed_next[slot[choice]]);
      end
    end
  end

  // Open the port only when T0 will be free for the beat, barring a stall of the pipeline
  always_comb begin
    logic moves_on;

    moves_on = leave & t0_last;
    if (~t0_free) begin
      ready_d = ~skid_valid & ~take & next_pass[0][0];
    end else if (skid_valid) begin
      ready_d = moves_on ? next_pass[1][1] : next_pass[1][0];
    end else if (take) begin
      ready_d = moves_on ? next_pass[2][1] : next_pass[2][0];
    end else begin
      ready_d = 1'b1;
    end
  end

  // Reset ready to 1, as for the vertex port, so that the first cycle after the reset takes a beat
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= ready_d;
    end
  end

  // Batch order of the triangles
  always_ff @(posedge clk) begin
    if (rst) begin
      t0_slot <= '0;
      started <= 1'b0;
    end else if (leave) begin
      if (t0_last) begin
        t0_slot <= next_slot;
      end
      started <= ~t0_last;
    end
  end

  // T1 register
  vpc_clock_gate u_t1_gate (
    .clk         (clk),
    .enable      (leave | rst),
    .test_enable (scan_en),
    .gated_clk   (t1_clk)
  );

  always_ff @(posedge t1_clk) begin
    t1_slot <= t0_slot;
    t1_first <= ~started;
    t1_last <= t0_last;
    t1_index_error <= index_error;
    t1_indices <= t0_indices;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      t1_valid <= 1'b0;
    end else if (advance) begin
      t1_valid <= t0_valid & can_leave;
    end
  end

  // Retire point: the last triangle's operands are registered at this edge
  assign t2_last_load = t1_valid & t1_last & advance;

  assign busy = skid_valid | t0_valid;

endmodule
