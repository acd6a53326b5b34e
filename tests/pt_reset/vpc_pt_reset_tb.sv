// Pass-through reset test of vpc_top

module vpc_pt_reset_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD_NS = 0.938;
  localparam real ACLK_PERIOD_NS = 1.25;
  localparam int POWER_ON_CYCLES = 10;
  localparam int RESETS = 12;
  localparam int BOTH_RESET = 6;
  localparam int TAIL_CYCLES = 40;
  localparam int NEVER = 32'h3fff_ffff;

  logic clk = 1'b0;
  logic aclk = 1'b0;

  always #(CLK_PERIOD_NS / 2) clk = ~clk;
  always #(ACLK_PERIOD_NS / 2) aclk = ~aclk;

  logic          rst_n = 1'b0;
  logic          aresetn = 1'b0;
  logic          vtx_ready;
  logic          idx_ready;
  logic          tri_valid;
  logic [124:0]  tri_data;
  logic          pt_in_valid = 1'b1;
  logic [255:0]  pt_in_data = '0;
  logic          pt_out_valid;
  logic [255:0]  pt_out_data;
  logic          axi_awvalid;
  logic [39:0]   axi_awaddr;
  logic [7:0]    axi_awlen;
  logic          axi_wvalid;
  logic [127:0]  axi_wdata;
  logic [15:0]   axi_wstrb;
  logic          axi_wlast;
  logic          axi_bvalid;
  logic          axi_bready;
  logic          stat_idle;
  logic          stat_flush_done;
  logic [3:0]    stat_error;
  logic [15:0]   scan_out;

  vpc_top dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .aclk            (aclk),
    .aresetn         (aresetn),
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
    .tri_ready       (1'b1),
    .tri_data        (tri_data),
    .pt_in_valid     (pt_in_valid),
    .pt_in_data      (pt_in_data),
    .pt_out_valid    (pt_out_valid),
    .pt_out_data     (pt_out_data),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (1'b1),
    .axi_awaddr      (axi_awaddr),
    .axi_awlen       (axi_awlen),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (1'b1),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_wlast       (axi_wlast),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (2'd0),
    .stat_idle       (stat_idle),
    .stat_flush_done (stat_flush_done),
    .stat_error      (stat_error),
    .scan_en         (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // Answer every burst in the cycle after its last beat
  int unsigned responses_owed = 0;

  assign axi_bvalid = responses_owed != 0;

  always @(posedge aclk) begin
    if (!aresetn)
      responses_owed <= 0;
    else
      responses_owed <= responses_owed + (axi_wvalid & axi_wlast) - (axi_bvalid & axi_bready);
  end

  // Random draws
  logic [31:0] random_state = 32'h2545_f491;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [255:0] draw_beat();
    logic [255:0] beat;
    for (int word = 0; word < 8; word++)
      beat[32 * word +: 32] = next_random();
    return beat;
  endfunction

  // Reset windows, as the clk edges after which rst_n falls and rises
  int fall_edge [RESETS + 1];
  int rise_edge [RESETS + 1];
  int resets_started = 0;
  bit first_beat_seen [RESETS + 1];

  function automatic string reset_name(input int index);
    if (index == 0)
      return "the power-on reset";
    else if (index == BOTH_RESET)
      return $sformatf("reset %0d (both domains)", index);
    else
      return $sformatf("reset %0d", index);
  endfunction

  // Record a fault and let the run go on, so that every reset reports
  string first_fault = "";
  int faults = 0;
  bit reset_faulted [RESETS + 1];

  function automatic void fault(input int index, input string reason);
    if (faults < 20)
      $display("pt_reset: fault: %s", reason);
    if (first_fault == "")
      first_fault = reason;
    faults++;
    if (index >= 0)
      reset_faulted[index] = 1'b1;
  endfunction

  function automatic string reset_span(input int index);
    if (rise_edge[index] == NEVER)
      return $sformatf("from edge %0d", fall_edge[index] + 2);
    else
      return $sformatf("edges %0d to %0d", fall_edge[index] + 2, rise_edge[index] + 2);
  endfunction

  // Sample the inputs and check the outputs at every clk edge
  int edge_number = 0;
  logic         taken_valid [4];
  logic [255:0] taken_data [4];
  int edges_checked = 0;
  int beats_compared = 0;
  int held_low = 0;

  always @(posedge clk) begin
    int holding;
    int first_after;

    edge_number++;
    taken_valid[edge_number % 4] = pt_in_valid;
    taken_data[edge_number % 4] = pt_in_data;

    // Find the reset that holds this edge, and the reset whose first free beat is due
    holding = -1;
    first_after = -1;
    for (int index = 0; index < resets_started; index++) begin
      if (edge_number >= fall_edge[index] + 3 && edge_number <= rise_edge[index] + 4)
        holding = index;
      if (edge_number == rise_edge[index] + 5)
        first_after = index;
    end

    // Skip the edges before the synchronizer of the power-on reset has filled
    if (edge_number >= 3) begin
      edges_checked++;
      if (holding >= 0) begin
        if (pt_out_valid !== 1'b0) begin
          if (edge_number <= rise_edge[holding] + 2)
            fault(holding, $sformatf("edge %0d: pt_out_valid is %b while %s is in effect (%s)",
                                     edge_number, pt_out_valid, reset_name(holding), reset_span(holding)));
          else
            fault(holding, $sformatf("edge %0d: pt_out_valid is %b, but the beat of edge %0d was taken while %s was in effect, which ended at edge %0d",
                                     edge_number, pt_out_valid, edge_number - 2, reset_name(holding), rise_edge[holding] + 2));
        end
        held_low++;
      end else begin
        if (pt_out_valid !== taken_valid[(edge_number - 2) % 4]) begin
          if (first_after >= 0)
            fault(first_after, $sformatf("edge %0d: pt_out_valid is %b, but the beat taken at edge %0d, in the first cycle after %s ended at edge %0d, must come out",
                                         edge_number, pt_out_valid, edge_number - 2, reset_name(first_after),
                                         rise_edge[first_after] + 2));
          else
            fault(-1, $sformatf("edge %0d: pt_out_valid is %b, expected %b from edge %0d",
                                edge_number, pt_out_valid, taken_valid[(edge_number - 2) % 4], edge_number - 2));
        end
        if (pt_out_valid === 1'b1) begin
          if (pt_out_data !== taken_data[(edge_number - 2) % 4])
            fault(first_after, $sformatf("edge %0d: pt_out_data %h differs from the beat %h taken at edge %0d",
                                         edge_number, pt_out_data, taken_data[(edge_number - 2) % 4], edge_number - 2));
          else if (first_after >= 0)
            $display("pt_reset: %s: beat of edge %0d, the first after the reset, out at edge %0d",
                     reset_name(first_after), edge_number - 2, edge_number);
          beats_compared++;
        end
        if (first_after >= 0)
          first_beat_seen[first_after] = 1'b1;
      end
    end
  end

  // Draw a new beat every cycle, a third of a period after the edge
  initial begin
    pt_in_data = draw_beat();
    forever begin
      @(posedge clk);
      #(CLK_PERIOD_NS / 3);
      pt_in_data = draw_beat();
    end
  end

  // Power on, then apply the resets
  initial begin
    int seed;
    int cycles_low;
    int gap;
    int resets_faulted;

    if ($value$plusargs("seed=%d", seed))
      random_state = 32'h2545_f491 ^ seed;
    $display("pt_reset: random state %h", random_state);

    // Release both resets of the power-on
    fall_edge[0] = 0;
    rise_edge[0] = NEVER;
    resets_started = 1;
    repeat (POWER_ON_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 3);
    rst_n = 1'b1;
    aresetn = 1'b1;
    rise_edge[0] = edge_number;
    $display("pt_reset: %s released after edge %0d", reset_name(0), rise_edge[0]);

    for (int index = 1; index <= RESETS; index++) begin
      // Pick the gap, 3 to 18 cycles and exactly 3 before every third reset
      // A gap of 3 lets rst_n fall just after the first beat of the previous reset is taken, and that beat must
      // still come out, on the last edge before the output is held at 0 again.
      if (index % 3 == 0)
        gap = 3;
      else
        gap = 4 + int'(next_random() % 15);

      // Pick the time low, 4 to 8 cycles
      // The reset of both domains stays low for 8 clk cycles, which is six of aclk, since aresetn needs four.
      cycles_low = 4 + (index - 1) % 5;
      if (index == BOTH_RESET)
        cycles_low = 8;

      // Wait out the gap
      repeat (gap) @(posedge clk);
      #(CLK_PERIOD_NS / 3);

      // Assert the reset
      fall_edge[index] = edge_number;
      rise_edge[index] = NEVER;
      resets_started = index + 1;
      rst_n = 1'b0;
      if (index == BOTH_RESET)
        aresetn = 1'b0;

      // Release it
      repeat (cycles_low) @(posedge clk);
      #(CLK_PERIOD_NS / 3);
      rst_n = 1'b1;
      if (index == BOTH_RESET)
        aresetn = 1'b1;
      rise_edge[index] = edge_number;
      $display("pt_reset: %s low %0d cycles after edge %0d, out at 0 on edges %0d to %0d, first beat after it at edge %0d",
               reset_name(index), cycles_low, fall_edge[index], fall_edge[index] + 3, rise_edge[index] + 4,
               rise_edge[index] + 3);
    end

    // Judge the run
    repeat (TAIL_CYCLES) @(posedge clk);
    #(CLK_PERIOD_NS / 3);
    for (int index = 0; index <= RESETS; index++)
      if (!first_beat_seen[index])
        fault(index, $sformatf("the first beat after %s was never compared", reset_name(index)));
    $display("pt_reset: %0d edges checked, %0d held at 0, %0d beats compared, %0d resets", edges_checked, held_low,
             beats_compared, RESETS + 1);
    if (faults > 0) begin
      resets_faulted = 0;
      for (int index = 0; index <= RESETS; index++)
        resets_faulted += reset_faulted[index];
      $display("pt_reset: %0d faults, at %0d of %0d resets", faults, resets_faulted, RESETS + 1);
      $display("PT_RESET FAIL %s", first_fault);
      $error("%s", first_fault);
    end else begin
      $display("PT_RESET PASS");
    end
    $finish;
  end

endmodule
