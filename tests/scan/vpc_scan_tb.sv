// Scan shift test of vpc_top

module vpc_scan_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int REPORTED_MISMATCHES = 4;
  localparam real SHIFT_PERIOD_NS = 10.0;

  // Both clocks at the shift period, in phase
  logic clk = 1'b0;
  logic aclk = 1'b0;

  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;
  always #(SHIFT_PERIOD_NS / 2) aclk = ~aclk;

  // Design ports, every input driven
  logic          vtx_ready;
  logic          idx_ready;
  logic          tri_valid;
  logic [124:0]  tri_data;
  logic          pt_out_valid;
  logic [255:0]  pt_out_data;
  logic          axi_awvalid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic          axi_wvalid;
  logic [127:0]  axi_wdata;
  logic [15:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bready;
  logic          stat_idle;
  logic          stat_flush_done;
  logic [3:0]    stat_error;
  logic          scan_en = 1'b1;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  vpc_top dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .aclk            (aclk),
    .aresetn         (1'b1),
    .vtx_valid       (1'b0),
    .vtx_ready       (vtx_ready),
    .vtx_cfg         (1'b0),
    .vtx_last        (1'b0),
    .vtx_data        (96'd0),
    .idx_valid       (1'b0),
    .idx_ready       (idx_ready),
    .idx_last        (1'b0),
    .idx_data        (18'd0),
    .tri_valid       (tri_valid),
    .tri_ready       (1'b0),
    .tri_data        (tri_data),
    .pt_in_valid     (1'b0),
    .pt_in_data      (256'd0),
    .pt_out_valid    (pt_out_valid),
    .pt_out_data     (pt_out_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b0),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b0),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (1'b0),
    .axi_bready      (axi_bready),
    .axi_bresp       (2'd0),
    .stat_idle       (stat_idle),
    .stat_flush_done (stat_flush_done),
    .stat_error      (stat_error),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  int chain_count;
  int chain_length [CHAINS];
  int mismatches [CHAINS];
  int checked [CHAINS];
  logic [31:0] generator [CHAINS];
  logic applied [CHAINS][MAX_CYCLES];

  // Step one chain's pattern generator (xorshift32)
  function automatic logic [31:0] next_state(logic [31:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // Compare one scan_out bit with what the chain must give after the given number of edges
  task automatic check_bit(int chain, int edges);
    logic expected;
    logic seen;
    seen = scan_out[chain];
    if (edges < chain_length[chain]) begin
      // The chain still shows the state that the flops started in, unknown in four states
      expected = 1'bx;
    end else begin
      expected = applied[chain][edges - chain_length[chain]];
    end
    checked[chain]++;
    if (seen !== expected) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTED_MISMATCHES) begin
        $display("scan: chain %0d: after %0d shift edges scan_out is %b, expected %b", chain, edges, seen, expected);
      end
    end
  endtask

  initial begin
    int longest;
    int cycles;
    int failed;
    string name;

    // Read the chain lengths of the stitched design
    if (!$value$plusargs("chains=%d", chain_count) || chain_count != CHAINS) begin
      $display("SCAN FAIL: +chains must give %0d chains", CHAINS);
      $error("chain count");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, chain_length[chain]) || chain_length[chain] < 1) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $error("chain length");
        $finish;
      end
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
      generator[chain] = 32'h9e37_79b9 * (chain + 1);
      mismatches[chain] = 0;
      checked[chain] = 0;
    end

    // Shift long enough that every pattern bit of the longest chain passes all of its flops
    cycles = 2 * longest + 1;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN FAIL: a chain of %0d flops is longer than the test allows", longest);
      $error("chain too long");
      $finish;
    end
    $display("scan: %0d chains, the longest %0d flops, %0d shift cycles at %0.1f ns", CHAINS, longest, cycles,
             SHIFT_PERIOD_NS);

    // Check scan_out and apply the next pattern bit while both clocks are low
    for (int edges = 0; edges < cycles; edges++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        check_bit(chain, edges);
        generator[chain] = next_state(generator[chain]);
        applied[chain][edges] = generator[chain][0];
        scan_in[chain] = generator[chain][0];
      end
      if (edges % 256 == 0) begin
        $display("scan: %0d of %0d shift cycles", edges, cycles);
      end
      @(posedge clk);
      @(negedge clk);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan: chain %2d  length %4d  %4d bits checked  %4d mismatches", chain, chain_length[chain],
               checked[chain], mismatches[chain]);
      if (mismatches[chain] > 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $display("SCAN FAIL: %0d chains gave wrong bits", failed);
      $error("scan shift");
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
