// Sablefish-VPC common definitions

package vpc_pkg;

  // Configuration opcodes, vtx_data[95:92]
  localparam logic [3:0] OP_SCISSOR  = 4'd1;
  localparam logic [3:0] OP_RASTER   = 4'd2;
  localparam logic [3:0] OP_POS_BASE = 4'd3;
  localparam logic [3:0] OP_IDX_BASE = 4'd4;
  localparam logic [3:0] OP_FLUSH    = 4'd5;

  // Cull modes, RASTER mode[1:0]
  localparam logic [1:0] CULL_NONE  = 2'd0;
  localparam logic [1:0] CULL_FRONT = 2'd1;
  localparam logic [1:0] CULL_BACK  = 2'd2;
  localparam logic [1:0] CULL_BOTH  = 2'd3;

  // Quantized vertex {z, y, x}
  localparam int COORD_W  = 24;
  localparam int VERTEX_W = 3 * COORD_W;

  // Position stream
  localparam int BLOCK_VERTICES   = 16;
  localparam int BLOCK_SLOT_BYTES = 160;
  localparam int VERTEX_NUMBER_W  = 20;

  // Batch descriptor table
  localparam int BATCH_SLOTS  = 4;
  localparam int BATCH_SLOT_W = 2;

  // Tiler record and index record
  localparam int TILE_W       = 10;
  localparam int RECORD_ADDR_W = 37;
  localparam int TRI_RECORD_W = 4 * TILE_W + RECORD_ADDR_W + 2 * COORD_W;
  localparam int IDX_RECORD_W = 64;

  // AXI
  localparam int AXI_ADDR_W = 40;
  localparam int AXI_DATA_W = 128;

endpackage
