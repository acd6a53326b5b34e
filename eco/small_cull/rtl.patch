diff --git a/rtl/vpc_batch_ctrl.sv b/rtl/vpc_batch_ctrl.sv
index 585982a..b1ccce5 100644
--- a/rtl/vpc_batch_ctrl.sv
+++ b/rtl/vpc_batch_ctrl.sv
@@ -15,6 +15,7 @@ module vpc_batch_ctrl
   input  logic                                      batch_open,
   input  logic [63:0]                               open_scissor,
   input  logic [2:0]                                open_raster,
+  input  logic                                      open_small_cull,
   input  logic [VERTEX_NUMBER_W:0]                  open_number,
   input  logic                                      open_idx_restart,
   input  logic [RECORD_ADDR_W-1:0]                  open_idx_base,
@@ -46,6 +47,7 @@ module vpc_batch_ctrl
   output logic [BATCH_SLOTS-1:0]                    slot_closed_next,
   output logic [BATCH_SLOTS-1:0][63:0]              slot_scissor,
   output logic [BATCH_SLOTS-1:0][2:0]               slot_raster,
+  output logic [BATCH_SLOTS-1:0]                    slot_small_cull,
   output logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] slot_number,
   output logic [BATCH_SLOTS-1:0]                    slot_idx_restart,
   output logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] slot_idx_base,
@@ -73,6 +75,7 @@ module vpc_batch_ctrl
   logic [BATCH_SLOTS-1:0][EW-1:0]            base;
   logic [BATCH_SLOTS-1:0][63:0]              scissor;
   logic [BATCH_SLOTS-1:0][2:0]               raster;
+  logic [BATCH_SLOTS-1:0]                    small_cull;
   logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] number;
   logic [BATCH_SLOTS-1:0]                    idx_restart;
   logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] idx_base;
@@ -135,6 +138,7 @@ module vpc_batch_ctrl
   assign slot_base = base;
   assign slot_scissor = scissor;
   assign slot_raster = raster;
+  assign slot_small_cull = small_cull;
   assign slot_number = number;
   assign slot_idx_restart = idx_restart;
   assign slot_idx_base = idx_base;
@@ -145,6 +149,7 @@ module vpc_batch_ctrl
       base[open_pointer] <= head;
       scissor[open_pointer] <= open_scissor;
       raster[open_pointer] <= open_raster;
+      small_cull[open_pointer] <= open_small_cull;
       number[open_pointer] <= open_number;
       idx_restart[open_pointer] <= open_idx_restart;
       idx_base[open_pointer] <= open_idx_base;
diff --git a/rtl/vpc_cull.sv b/rtl/vpc_cull.sv
index 1d51169..c854e2b 100644
--- a/rtl/vpc_cull.sv
+++ b/rtl/vpc_cull.sv
@@ -20,6 +20,7 @@ module vpc_cull
   // Batch descriptors
   input  logic [BATCH_SLOTS-1:0][63:0]              slot_scissor,
   input  logic [BATCH_SLOTS-1:0][2:0]               slot_raster,
+  input  logic [BATCH_SLOTS-1:0]                    slot_small_cull,
   input  logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] slot_number,
   input  logic [BATCH_SLOTS-1:0]                    slot_idx_restart,
   input  logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] slot_idx_base,
@@ -85,6 +86,10 @@ module vpc_cull
   logic signed [23:0]  max_y;
   logic [COORD_W-1:0]  z_min;
   logic [COORD_W-1:0]  z_max;
+  logic                min_x_past_center;
+  logic                max_x_before_center;
+  logic                min_y_past_center;
+  logic                max_y_before_center;
   logic signed [24:0]  t3_dx1;
   logic signed [24:0]  t3_dy1;
   logic signed [24:0]  t3_dx2;
@@ -95,15 +100,21 @@ module vpc_cull
   logic signed [23:0]  t3_max_y;
   logic [COORD_W-1:0]  t3_z_min;
   logic [COORD_W-1:0]  t3_z_max;
+  logic                t3_min_x_past_center;
+  logic                t3_max_x_before_center;
+  logic                t3_min_y_past_center;
+  logic                t3_max_y_before_center;
 
   // T4
   logic [2:0][50:0]    product_rows;
   logic [2:0][50:0]    negated_rows;
   logic                miss;
   logic [4*TILE_W-1:0] tiles;
+  logic                empty;
   logic [2:0][50:0]    t4_product_rows;
   logic [2:0][50:0]    t4_negated_rows;
   logic                t4_miss;
+  logic                t4_empty;
   logic [4*TILE_W-1:0] t4_tiles;
   logic [COORD_W-1:0]  t4_z_min;
   logic [COORD_W-1:0]  t4_z_max;
@@ -281,6 +292,12 @@ module vpc_cull
     {z_max, z_min} = bounds(z[0], z[1], z[2], z[1] < z[0], z[2] < z[0], z[2] < z[1]);
   end
 
+  // T3: ends of the box against the center of their pixel, for the small-triangle rule
+  assign min_x_past_center = min_x[7] & (min_x[6:0] != 7'd0);
+  assign max_x_before_center = ~max_x[7];
+  assign min_y_past_center = min_y[7] & (min_y[6:0] != 7'd0);
+  assign max_y_before_center = ~max_y[7];
+
   always_ff @(posedge t3_clk) begin
     t3_dx1 <= dx1;
     t3_dy1 <= dy1;
@@ -292,6 +309,10 @@ module vpc_cull
     t3_max_y <= max_y;
     t3_z_min <= z_min;
     t3_z_max <= z_max;
+    t3_min_x_past_center <= min_x_past_center;
+    t3_max_x_before_center <= max_x_before_center;
+    t3_min_y_past_center <= min_y_past_center;
+    t3_max_y_before_center <= max_y_before_center;
     t3_tag <= t2_tag;
   end
 
@@ -373,10 +394,34 @@ module vpc_cull
     tiles = {last_row, last_column, first_row, first_column};
   end
 
+  // T4: pixel centers in the box, for the small-triangle rule
+  // An axis holds a center when both ends lie in one pixel on either side of its center, in
+  // neighbouring pixels unless both miss their own center, or further apart.
+  function automatic logic holds_center(input logic [15:0] first_pixel, input logic [15:0] last_pixel,
+                                        input logic low_past_center, input logic high_before_center);
+    if (last_pixel == first_pixel) begin
+      return ~low_past_center & ~high_before_center;
+    end else if (last_pixel == first_pixel + 16'd1) begin
+      return ~(low_past_center & high_before_center);
+    end else begin
+      return 1'b1;
+    end
+  endfunction
+
+  always_comb begin
+    logic x_held;
+    logic y_held;
+
+    x_held = holds_center(t3_min_x[23:8], t3_max_x[23:8], t3_min_x_past_center, t3_max_x_before_center);
+    y_held = holds_center(t3_min_y[23:8], t3_max_y[23:8], t3_min_y_past_center, t3_max_y_before_center);
+    empty = slot_small_cull[t3_tag.slot] & ~(x_held & y_held);
+  end
+
   always_ff @(posedge t4_clk) begin
     t4_product_rows <= product_rows;
     t4_negated_rows <= negated_rows;
     t4_miss <= miss;
+    t4_empty <= empty;
     t4_tiles <= tiles;
     t4_z_min <= t3_z_min;
     t4_z_max <= t3_z_max;
@@ -415,7 +460,7 @@ module vpc_cull
   always_ff @(posedge t5_clk) begin
     t5_area_sum <= area_sum;
     t5_area_carry <= area_carry;
-    t5_miss <= t4_miss;
+    t5_miss <= t4_miss | t4_empty;
     t5_tiles <= t4_tiles;
     t5_z_min <= t4_z_min;
     t5_z_max <= t4_z_max;
diff --git a/rtl/vpc_top.sv b/rtl/vpc_top.sv
index 0d13b4a..a47f4e3 100644
--- a/rtl/vpc_top.sv
+++ b/rtl/vpc_top.sv
@@ -71,6 +71,7 @@ module vpc_top
   logic                          batch_open;
   logic [63:0]                   open_scissor;
   logic [2:0]                    open_raster;
+  logic                          open_small_cull;
   logic [VERTEX_NUMBER_W:0]      open_number;
   logic                          open_idx_restart;
   logic [RECORD_ADDR_W-1:0]      open_idx_base;
@@ -107,6 +108,7 @@ module vpc_top
   logic [BATCH_SLOTS-1:0]                    slot_closed_next;
   logic [BATCH_SLOTS-1:0][63:0]              slot_scissor;
   logic [BATCH_SLOTS-1:0][2:0]               slot_raster;
+  logic [BATCH_SLOTS-1:0]                    slot_small_cull;
   logic [BATCH_SLOTS-1:0][VERTEX_NUMBER_W:0] slot_number;
   logic [BATCH_SLOTS-1:0]                    slot_idx_restart;
   logic [BATCH_SLOTS-1:0][RECORD_ADDR_W-1:0] slot_idx_base;
@@ -200,6 +202,7 @@ module vpc_top
     .batch_open       (batch_open),
     .open_scissor     (open_scissor),
     .open_raster      (open_raster),
+    .open_small_cull  (open_small_cull),
     .open_number      (open_number),
     .open_idx_restart (open_idx_restart),
     .open_idx_base    (open_idx_base),
@@ -240,6 +243,7 @@ module vpc_top
     .batch_open       (batch_open),
     .open_scissor     (open_scissor),
     .open_raster      (open_raster),
+    .open_small_cull  (open_small_cull),
     .open_number      (open_number),
     .open_idx_restart (open_idx_restart),
     .open_idx_base    (open_idx_base),
@@ -269,6 +273,7 @@ module vpc_top
     .slot_closed_next (slot_closed_next),
     .slot_scissor     (slot_scissor),
     .slot_raster      (slot_raster),
+    .slot_small_cull  (slot_small_cull),
     .slot_number      (slot_number),
     .slot_idx_restart (slot_idx_restart),
     .slot_idx_base    (slot_idx_base),
@@ -342,6 +347,7 @@ module vpc_top
     .read_data        (read_data),
     .slot_scissor     (slot_scissor),
     .slot_raster      (slot_raster),
+    .slot_small_cull  (slot_small_cull),
     .slot_number      (slot_number),
     .slot_idx_restart (slot_idx_restart),
     .slot_idx_base    (slot_idx_base),
diff --git a/rtl/vpc_vtx_in.sv b/rtl/vpc_vtx_in.sv
index e34fbc9..bf346f9 100644
--- a/rtl/vpc_vtx_in.sv
+++ b/rtl/vpc_vtx_in.sv
@@ -33,6 +33,7 @@ module vpc_vtx_in
   output logic                       batch_open,
   output logic [63:0]                open_scissor,
   output logic [2:0]                 open_raster,
+  output logic                       open_small_cull,
   output logic [VERTEX_NUMBER_W:0]   open_number,
   output logic                       open_idx_restart,
   output logic [RECORD_ADDR_W-1:0]   open_idx_base,
@@ -122,6 +123,7 @@ module vpc_vtx_in
   // Configuration
   logic [63:0]           scissor;
   logic [2:0]            raster;
+  logic                  small_cull;
   logic                  idx_restart;
   logic [RECORD_ADDR_W-1:0] idx_base;
 
@@ -348,6 +350,7 @@ module vpc_vtx_in
   assign batch_open = v0_vertex_go & v0_open;
   assign open_scissor = scissor;
   assign open_raster = raster;
+  assign open_small_cull = small_cull;
   assign open_number = next_number;
   assign open_idx_restart = idx_restart;
   assign open_idx_base = idx_base;
@@ -363,6 +366,7 @@ module vpc_vtx_in
     if (rst) begin
       scissor <= {16'd32768, 16'd32768, 16'd0, 16'd0};
       raster <= {1'b1, CULL_NONE};
+      small_cull <= 1'b0;
       idx_restart <= 1'b0;
       idx_base <= '0;
     end else if (v0_go & v0_cfg) begin
@@ -371,6 +375,7 @@ module vpc_vtx_in
       end
       if (v0_opcode == OP_RASTER) begin
         raster <= v0_data[2:0];
+        small_cull <= v0_data[3];
       end
       if (v0_opcode == OP_IDX_BASE) begin
         idx_restart <= 1'b1;
