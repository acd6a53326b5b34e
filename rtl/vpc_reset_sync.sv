// Reset synchronizer

module vpc_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset
);

  logic reset_n_sync;

  // Assertion is synchronous too, because no scan flop has an asynchronous reset
  vpc_sync #(.WIDTH(1)) u_sync (
    .clk      (clk),
    .async_in (reset_in_n),
    .sync_out (reset_n_sync)
  );

  assign reset = ~reset_n_sync;

endmodule
