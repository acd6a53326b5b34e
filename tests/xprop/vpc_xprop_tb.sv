// Four-state reset test of vpc_top

module vpc_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.938;
  localparam real ACLK_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 12;
  localparam int SETTLE_CYCLES = 4;
  localparam int TRAFFIC_START = 20;
  localparam int WINDOW_CYCLES = 600;
  localparam int REPORTED_UNKNOWNS = 8;

  localparam logic [3:0] OP_RASTER = 4'd2;
  localparam logic [3:0] OP_POS_BASE = 4'd3;
  localparam logic [3:0] OP_IDX_BASE = 4'd4;
  localparam logic [3:0] OP_FLUSH = 4'd5;

  logic clk = 1'b0;
  logic aclk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(ACLK_PERIOD_NS / 2) aclk = ~aclk;

  // Every input is driven from time 0, with both resets asserted and tri_ready low
  logic          rst_n = 1'b0;
  logic          aresetn = 1'b0;
  logic          vtx_valid = 1'b0;
  logic          vtx_ready;
  logic          vtx_cfg = 1'b0;
  logic          vtx_last = 1'b0;
  logic [95:0]   vtx_data = '0;
  logic          idx_valid = 1'b0;
  logic          idx_ready;
  logic          idx_last = 1'b0;
  logic [17:0]   idx_data = '0;
  logic          tri_valid;
  logic          tri_ready = 1'b0;
  logic [124:0]  tri_data;
  logic          pt_in_valid = 1'b0;
  logic [255:0]  pt_in_data = '0;
  logic          pt_out_valid;
  logic [255:0]  pt_out_data;
  logic          axi_awvalid;
  logic          axi_awready = 1'b1;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic          axi_wvalid;
  logic          axi_wready = 1'b1;
  logic [127:0]  axi_wdata;
  logic [15:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid = 1'b0;
  logic          axi_bready;
  logic [1:0]    axi_bresp = 2'd0;
  logic          stat_idle;
  logic          stat_flush_done;
  logic [3:0]    stat_error;
  logic          scan_en = 1'b0;
  logic [15:0]   scan_in = '0;
  logic [15:0]   scan_out;

  vpc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk            (aclk),
    .aresetn         (aresetn),
    .vtx_valid       (vtx_valid),
    .vtx_ready       (vtx_ready),
    .vtx_cfg         (vtx_cfg),
    .vtx_last        (vtx_last),
    .vtx_data        (vtx_data),
    .idx_valid       (idx_valid),
    .idx_ready       (idx_ready),
    .idx_last        (idx_last),
    .idx_data        (idx_data),
    .tri_valid       (tri_valid),
    .tri_ready       (tri_ready),
    .tri_data        (tri_data),
    .pt_in_valid     (pt_in_valid),
    .pt_in_data      (pt_in_data),
    .pt_out_valid    (pt_out_valid),
    .pt_out_data     (pt_out_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .stat_idle       (stat_idle),
    .stat_flush_done (stat_flush_done),
    .stat_error      (stat_error),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Progress and results
  int  clk_cycle = 0;
  int  aclk_cycle = 0;
  bit  checking = 1'b0;
  int  unknowns = 0;
  int  samples = 0;
  int  vertices_taken = 0;
  int  triangles_taken = 0;
  int  records_taken = 0;
  int  flush_done_seen = 0;
  int  bursts_written = 0;
  int  addresses_taken = 0;
  int  responses_given = 0;

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge aclk) aclk_cycle <= aclk_cycle + 1;

  // Report one unknown control output
  task automatic unknown(string name, string value, string clock, int cycle);
    unknowns++;
    if (unknowns <= REPORTED_UNKNOWNS) begin
      $display("xprop: %s is %s at %s cycle %0d", name, value, clock, cycle);
    end
  endtask

  // Check the clk outputs in the middle of each cycle
  always @(negedge clk) begin
    if (checking) begin
      samples++;
      if ($isunknown(vtx_ready)) unknown("vtx_ready", $sformatf("%b", vtx_ready), "clk", clk_cycle);
      if ($isunknown(idx_ready)) unknown("idx_ready", $sformatf("%b", idx_ready), "clk", clk_cycle);
      if ($isunknown(tri_valid)) unknown("tri_valid", $sformatf("%b", tri_valid), "clk", clk_cycle);
      if ($isunknown(pt_out_valid)) unknown("pt_out_valid", $sformatf("%b", pt_out_valid), "clk", clk_cycle);
      if ($isunknown(stat_idle)) unknown("stat_idle", $sformatf("%b", stat_idle), "clk", clk_cycle);
      if ($isunknown(stat_flush_done)) unknown("stat_flush_done", $sformatf("%b", stat_flush_done), "clk", clk_cycle);
      if ($isunknown(stat_error)) unknown("stat_error", $sformatf("%b", stat_error), "clk", clk_cycle);
    end
  end

  // Check the aclk outputs in the middle of each cycle
  always @(negedge aclk) begin
    if (checking) begin
      samples++;
      if ($isunknown(axi_awvalid)) unknown("axi_awvalid", $sformatf("%b", axi_awvalid), "aclk", aclk_cycle);
      if ($isunknown(axi_wvalid)) unknown("axi_wvalid", $sformatf("%b", axi_wvalid), "aclk", aclk_cycle);
      if ($isunknown(axi_bready)) unknown("axi_bready", $sformatf("%b", axi_bready), "aclk", aclk_cycle);
    end
  end

  // Count the transfers of the burst
  always @(posedge clk) begin
    if (vtx_valid === 1'b1 && vtx_ready === 1'b1) vertices_taken++;
    if (idx_valid === 1'b1 && idx_ready === 1'b1) triangles_taken++;
    if (tri_valid === 1'b1 && tri_ready === 1'b1) records_taken++;
    if (stat_flush_done === 1'b1) flush_done_seen++;
  end

  // Answer every written burst with OKAY once its address has been taken
  always @(posedge aclk) begin
    if (axi_awvalid === 1'b1 && axi_awready) addresses_taken++;
    if (axi_wvalid === 1'b1 && axi_wready && axi_wlast === 1'b1) bursts_written++;
    if (axi_bvalid && axi_bready === 1'b1) responses_given++;
  end

  always @(negedge aclk) begin
    axi_bvalid <= aresetn && responses_given < addresses_taken && responses_given < bursts_written;
  end

  // Offer one vertex port beat and hold it until it is taken
  task automatic send_beat(logic cfg, logic last, logic [95:0] data);
    vtx_valid = 1'b1;
    vtx_cfg = cfg;
    vtx_last = last;
    vtx_data = data;
    while (vtx_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    vtx_valid = 1'b0;
  endtask

  task automatic send_packet(logic [3:0] opcode, logic [63:0] fields);
    send_beat(1'b1, 1'b0, {opcode, 28'd0, fields});
  endtask

  task automatic send_vertex(shortreal x, shortreal y, shortreal z, logic last);
    send_beat(1'b0, last, {$shortrealtobits(z), $shortrealtobits(y), $shortrealtobits(x)});
  endtask

  // Offer one triangle and hold it until it is taken
  task automatic send_triangle(int i0, int i1, int i2, logic last);
    idx_valid = 1'b1;
    idx_last = last;
    idx_data = {i2[5:0], i1[5:0], i0[5:0]};
    while (idx_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    idx_valid = 1'b0;
  endtask

  // Vertex side of the burst: state, one batch of eight vertices, then FLUSH
  task automatic vertex_traffic();
    send_packet(OP_RASTER, 64'h6);
    send_packet(OP_POS_BASE, 64'h1000);
    send_packet(OP_IDX_BASE, 64'h8000);
    for (int vertex = 0; vertex < 8; vertex++) begin
      send_vertex(5.0 + 10.0 * (vertex % 4), 5.0 + 10.0 * (vertex / 4), 0.25 + 0.05 * vertex, vertex == 7);
    end
    send_packet(OP_FLUSH, 64'h0);
  endtask

  // Index side: front and back faces and a degenerate triangle
  task automatic index_traffic();
    send_triangle(0, 1, 4, 1'b0);
    send_triangle(1, 5, 4, 1'b0);
    send_triangle(1, 2, 5, 1'b0);
    send_triangle(2, 5, 6, 1'b0);
    send_triangle(2, 3, 6, 1'b0);
    send_triangle(3, 7, 6, 1'b0);
    send_triangle(0, 0, 0, 1'b1);
  endtask

  // Pass-through beats beside the burst
  task automatic passthrough_traffic();
    for (int beat = 0; beat < 16; beat++) begin
      pt_in_valid = beat % 3 != 2;
      pt_in_data = {8{beat[31:0] * 32'h9e37_79b9}};
      @(negedge clk);
    end
    pt_in_valid = 1'b0;
  endtask

  initial begin
    int failures;

    // Hold both resets, then release them in the middle of a cycle of their own clocks
    $display("xprop: both resets asserted for %0d cycles, tri_ready low", RESET_CYCLES);
    fork
      begin
        repeat (RESET_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(negedge aclk);
        aresetn = 1'b1;
      end
    join
    @(negedge clk);
    tri_ready = 1'b1;

    // Check from a few cycles after the release to the end of the window
    repeat (SETTLE_CYCLES) @(negedge clk);
    checking = 1'b1;
    $display("xprop: checking the control outputs from clk cycle %0d", clk_cycle);

    repeat (TRAFFIC_START) @(negedge clk);
    $display("xprop: traffic starts at clk cycle %0d", clk_cycle);
    fork
      begin
        fork
          vertex_traffic();
          index_traffic();
          passthrough_traffic();
        join
      end
      while (clk_cycle < WINDOW_CYCLES) @(negedge clk);
    join_any
    disable fork;
    $display("xprop: %0d beats and %0d triangles taken by clk cycle %0d", vertices_taken, triangles_taken,
             clk_cycle);

    // Wait for the FLUSH, then idle to the end of the window
    while (flush_done_seen == 0 && clk_cycle < WINDOW_CYCLES) @(negedge clk);
    $display("xprop: %0d FLUSH done by clk cycle %0d, %0d records, %0d bursts written, %0d responses",
             flush_done_seen, clk_cycle, records_taken, bursts_written, responses_given);
    while (clk_cycle < WINDOW_CYCLES) @(negedge clk);
    checking = 1'b0;

    // Judge the run
    failures = 0;
    $display("xprop: %0d samples, %0d unknown, %0d records, stat_idle %b at the end", samples, unknowns,
             records_taken, stat_idle);
    if (unknowns > 0) begin
      $display("xprop: %0d samples of the control outputs were unknown", unknowns);
      failures++;
    end
    if (vertices_taken != 12 || triangles_taken != 7 || flush_done_seen != 1) begin
      $display("xprop: the burst did not complete: %0d of 12 beats, %0d of 7 triangles, %0d FLUSH done",
               vertices_taken, triangles_taken, flush_done_seen);
      failures++;
    end
    if (failures > 0) begin
      $display("XPROP FAIL");
      $error("four-state reset test");
    end else begin
      $display("XPROP PASS");
    end
    $finish;
  end

endmodule
