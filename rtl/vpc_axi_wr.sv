// AXI write manager

module vpc_axi_wr (
  input  logic         aclk,
  input  logic         arst,
  input  logic         scan_en,
  input  logic         issue_enable,

  // Crossing
  input  logic         command_valid,
  input  logic [41:0]  command_word,
  output logic         command_pop,
  input  logic [4:0]   data_count,
  input  logic [127:0] data_word,
  output logic         data_pop,
  output logic         burst_done,
  output logic         burst_error,
  output logic         idle,

  // AXI write channels
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp
);

  logic        awvalid_q;
  logic [39:0] awaddr_q;
  logic [7:0]  awlen_q;
  logic        wvalid_q;
  logic [127:0] wdata_q;
  logic [15:0] wstrb_q;
  logic        wlast_q;
  logic        bready_q;

  logic [35:0] command_address;
  logic [3:0]  command_length;
  logic        command_upper;
  logic        command_lower;
  logic [4:0]  outstanding;
  logic [4:0]  pending_beats;
  logic [5:0]  beats_needed;
  logic        issue;
  logic        aw_clk;

  logic [3:0]  queue_length [4];
  logic [3:0]  queue_upper;
  logic [3:0]  queue_lower;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [3:0]  beat;
  logic        beat_last;
  logic        load;
  logic        w_clk;
  logic [15:0] strobe;

  assign {command_address, command_length, command_upper, command_lower} = command_word;

  // Issue a burst only when all of its beats are in the FIFO
  assign beats_needed = {1'b0, pending_beats} + {2'b0, command_length} + 6'd1;
  assign issue = issue_enable && command_valid && (!awvalid_q || axi_awready) && !outstanding[4] &&
                 queue_count != 3'd4 && {1'b0, data_count} >= beats_needed;
  assign command_pop = issue;

  // Address channel
  vpc_clock_gate u_cg_aw (
    .clk         (aclk),
    .enable      (issue || arst),
    .test_enable (scan_en),
    .gated_clk   (aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    if (arst) begin
      awaddr_q <= '0;
      awlen_q  <= '0;
    end else begin
      awaddr_q <= {command_address, 4'd0};
      awlen_q  <= {4'd0, command_length};
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) awvalid_q <= 1'b0;
    else if (issue) awvalid_q <= 1'b1;
    else if (axi_awready) awvalid_q <= 1'b0;
  end

  // Bursts waiting for their data beats
  always_ff @(posedge aclk) begin
    if (arst) begin
      for (int i = 0; i < 4; i++) begin
        queue_length[i] <= '0;
      end
      queue_upper <= '0;
      queue_lower <= '0;
    end else if (issue) begin
      queue_length[queue_write] <= command_length;
      queue_upper[queue_write]  <= command_upper;
      queue_lower[queue_write]  <= command_lower;
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      beat        <= '0;
    end else begin
      if (issue) queue_write <= queue_write + 2'd1;
      if (load && beat_last) queue_read <= queue_read + 2'd1;
      queue_count <= queue_count + {2'd0, issue} - {2'd0, load && beat_last};
      if (load) beat <= beat_last ? 4'd0 : beat + 4'd1;
    end
  end

  // Data channel
  assign beat_last = beat == queue_length[queue_read];
  assign load      = queue_count != 3'd0 && data_count != 5'd0 && (!wvalid_q || axi_wready);
  assign data_pop  = load;

  // Strobe only the record of a one-record index beat
  always_comb begin
    if (beat == 4'd0 && queue_upper[queue_read]) strobe = 16'hff00;
    else if (beat_last && queue_lower[queue_read]) strobe = 16'h00ff;
    else strobe = 16'hffff;
  end

  vpc_clock_gate u_cg_w (
    .clk         (aclk),
    .enable      (load || arst),
    .test_enable (scan_en),
    .gated_clk   (w_clk)
  );

  always_ff @(posedge w_clk) begin
    if (arst) begin
      wdata_q <= '0;
      wstrb_q <= '0;
      wlast_q <= 1'b0;
    end else begin
      wdata_q <= data_word;
      wstrb_q <= strobe;
      wlast_q <= beat_last;
    end
  end

  always_ff @(posedge aclk) begin
    if (arst) wvalid_q <= 1'b0;
    else if (load) wvalid_q <= 1'b1;
    else if (axi_wready) wvalid_q <= 1'b0;
  end

  // Response channel
  always_ff @(posedge aclk) begin
    if (arst) bready_q <= 1'b0;
    else bready_q <= 1'b1;
  end

  assign burst_done  = axi_bvalid && axi_bready;
  assign burst_error = burst_done && (axi_bresp == 2'b10 || axi_bresp == 2'b11);

  // Outstanding bursts and beats not yet taken from the FIFO
  always_ff @(posedge aclk) begin
    if (arst) begin
      outstanding   <= '0;
      pending_beats <= '0;
    end else begin
      outstanding   <= outstanding + {4'd0, issue} - {4'd0, burst_done};
      pending_beats <= pending_beats + (issue ? {1'b0, command_length} + 5'd1 : 5'd0) - {4'd0, load};
    end
  end

  assign idle = !awvalid_q && !wvalid_q && queue_count == 3'd0 && outstanding == 5'd0;

  // Close the AXI outputs from the edge at which the fabric reset takes
  // effect. The registers take the reset one edge later, and a subordinate
  // must see no transfer in between.
  assign axi_awvalid = awvalid_q & ~arst;
  assign axi_awaddr  = awaddr_q & {40{~arst}};
  assign axi_awlen   = awlen_q & {8{~arst}};
  assign axi_wvalid  = wvalid_q & ~arst;
  assign axi_wdata   = wdata_q & {128{~arst}};
  assign axi_wstrb   = wstrb_q & {16{~arst}};
  assign axi_wlast   = wlast_q & ~arst;
  assign axi_bready  = bready_q & ~arst;

endmodule
