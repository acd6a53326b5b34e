// Attribute bus pass-through

module vpc_passthrough (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pt_in_valid,
  input  logic [255:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [255:0] pt_out_data
);

  logic         rst;
  logic         middle_valid;
  logic [255:0] middle_data;
  logic         east_valid;

  // Synchronize the compute reset beside the east stage
  // pt_out_valid is gated with the synchronized reset from the edge at which
  // it takes effect, and the port's output budget leaves no time to bring it
  // from the block's own synchronizer by the west ports.
  vpc_reset_sync u_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset      (rst)
  );

  // West stage
  vpc_pt_stage u_stage0 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (middle_valid),
    .out_data  (middle_data)
  );

  // East stage
  vpc_pt_stage u_stage1 (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (middle_valid),
    .in_data   (middle_data),
    .out_valid (east_valid),
    .out_data  (pt_out_data)
  );

  // Close the valid from the edge at which the reset takes effect
  assign pt_out_valid = east_valid & ~rst;

endmodule
