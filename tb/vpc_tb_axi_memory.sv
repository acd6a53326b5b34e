// AXI write memory with protocol checks

module vpc_tb_axi_memory (
  input  logic         aclk,
  input  logic         aresetn,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_OUTSTANDING = 16;
  localparam int MAX_AWLEN = 9;

  typedef struct {
    logic [39:0] address;
    int          length;
    int          beats_done;
    bit          interrupted;
    logic [15:0] first_strobe;
    logic [15:0] last_strobe;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  strobe;
    logic         last;
  } beat_t;

  typedef struct {
    int         due_edge;
    logic [1:0] response;
    burst_t     burst;
  } response_t;

  // Settings written by the bench top
  int          aw_ready_percent = 100;
  int          w_ready_percent = 100;
  int          response_delay_max = 0;
  int          pause_every = 0;
  int          pause_length = 0;
  int          aw_pause_every = 0;
  int          aw_pause_length = 0;
  int          response_pause_from = 0;
  int          response_pause_length = 0;
  bit          hold_ready = 1'b0;
  int          error_burst = -1;
  logic [1:0]  error_response = 2'b10;
  bit          rewrite_allowed = 1'b0;
  bit          checks_on = 1'b0;
  bit          case_interrupted = 1'b0;
  bit          new_bursts_forbidden = 1'b0;
  logic [31:0] random_state = 32'h2545_f491;

  // Status read by the bench top
  int          outstanding = 0;
  int          bursts_accepted = 0;
  int          bursts_completed = 0;
  int          beats_accepted = 0;
  int          transfers = 0;
  int          errors_sent = 0;
  int          beats_ahead_of_address = 0;
  int          rewritten_bytes = 0;
  int          max_outstanding = 0;
  bit          burst_in_progress = 1'b0;

  // Memory image and expected image, one 16-byte line a key
  logic [127:0] image_data [logic [39:0]];
  logic [15:0]  image_mask [logic [39:0]];
  logic [127:0] final_data [logic [39:0]];
  logic [15:0]  final_mask [logic [39:0]];
  logic [127:0] old_data [logic [39:0]];
  logic [15:0]  old_mask [logic [39:0]];

  burst_t    address_queue [$];
  burst_t    burst_log [$];
  burst_t    answered_log [$];
  beat_t     beat_queue [$];
  response_t response_queue [$];

  int   edge_number = 0;
  int   reset_edges = 0;
  int   reset_length = 0;
  int   released_edges = 0;
  bit   response_offered = 1'b0;
  bit   responses_paused = 1'b0;
  bit   aw_stalled = 1'b0;
  bit   w_stalled = 1'b0;
  logic [47:0]  aw_held = '0;
  logic [144:0] w_held = '0;

  initial begin
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'b00;
  end

  function automatic void fail(input string reason);
    $display("BENCH FAIL axi: %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  function automatic int draw_percent();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % 100);
  endfunction

  // Expected image
  function automatic void expect_line(input logic [39:0] address, input logic [15:0] mask, input logic [127:0] data);
    final_mask[address] = mask;
    final_data[address] = data;
  endfunction

  // Move the expected lines of an interrupted case to the set that may be written in part
  function automatic void retire_expected();
    foreach (final_mask[address]) begin
      if (!old_mask.exists(address)) begin
        old_mask[address] = '0;
        old_data[address] = '0;
      end
      for (int i = 0; i < 16; i++) begin
        if (final_mask[address][i]) begin
          old_mask[address][i] = 1'b1;
          old_data[address][8*i +: 8] = final_data[address][8*i +: 8];
        end
      end
    end
    final_mask.delete();
    final_data.delete();
  endfunction

  function automatic bit read_line(input logic [39:0] address, output logic [127:0] data, output logic [15:0] mask);
    if (!image_mask.exists(address)) begin
      data = '0;
      mask = '0;
      return 1'b0;
    end
    data = image_data[address];
    mask = image_mask[address];
    return 1'b1;
  endfunction

  // Compare the image with every expected line of the running case
  function automatic string check_image();
    foreach (final_mask[address]) begin
      logic [127:0] data;
      logic [15:0] mask;
      void'(read_line(address, data, mask));
      if (mask !== final_mask[address])
        return $sformatf("line 0x%010h has bytes %04h written, expected %04h", address, mask, final_mask[address]);
      for (int i = 0; i < 16; i++) begin
        if (mask[i] && data[8*i +: 8] !== final_data[address][8*i +: 8])
          return $sformatf("line 0x%010h byte %0d is %02h, expected %02h", address, i, data[8*i +: 8], final_data[address][8*i +: 8]);
      end
    end
    return "";
  endfunction

  function automatic string check_drained();
    if (address_queue.size() != 0)
      return $sformatf("%0d accepted bursts still wait for data", address_queue.size());
    if (beat_queue.size() != 0)
      return $sformatf("%0d write beats have no burst", beat_queue.size());
    if (response_queue.size() != 0 || outstanding != 0)
      return $sformatf("%0d bursts have no accepted response", outstanding);
    return "";
  endfunction

  // Write one beat into the image
  function automatic void write_beat(input logic [39:0] address, input beat_t beat);
    logic [127:0] data;
    logic [15:0] mask;
    if (beat.strobe != 16'hffff && beat.strobe != 16'h00ff && beat.strobe != 16'hff00)
      fail($sformatf("beat at 0x%010h has strobes %04h", address, beat.strobe));
    void'(read_line(address, data, mask));
    for (int i = 0; i < 16; i++) begin
      logic [7:0] value;
      bit in_final;
      bit in_old;
      bit value_ok;
      if (!beat.strobe[i])
        continue;
      value = beat.data[8*i +: 8];
      in_final = final_mask.exists(address) && final_mask[address][i];
      in_old = old_mask.exists(address) && old_mask[address][i];
      value_ok = (in_final && final_data[address][8*i +: 8] == value) || (in_old && old_data[address][8*i +: 8] == value);
      if (!in_final && !in_old)
        fail($sformatf("byte 0x%010h written with %02h, but no expected line holds it", address + 40'(i), value));
      if (!value_ok)
        fail($sformatf("byte 0x%010h written with %02h, expected %02h", address + 40'(i), value,
                       in_final ? final_data[address][8*i +: 8] : old_data[address][8*i +: 8]));
      if (mask[i]) begin
        rewritten_bytes++;
        if (!rewrite_allowed)
          fail($sformatf("byte 0x%010h written twice with no reset between", address + 40'(i)));
      end
      mask[i] = 1'b1;
      data[8*i +: 8] = value;
    end
    image_data[address] = data;
    image_mask[address] = mask;
  endfunction

  // Pair write beats with accepted addresses in order
  function automatic void match_beats();
    while (address_queue.size() != 0 && beat_queue.size() != 0) begin
      beat_t beat;
      burst_t burst;
      beat = beat_queue.pop_front();
      burst = address_queue[0];
      if (beat.last && burst.beats_done != burst.length)
        fail($sformatf("wlast on beat %0d of a burst at 0x%010h with awlen %0d", burst.beats_done, burst.address, burst.length));
      if (!beat.last && burst.beats_done == burst.length)
        fail($sformatf("no wlast on beat %0d of a burst at 0x%010h with awlen %0d", burst.beats_done, burst.address, burst.length));
      write_beat(burst.address + 40'(16 * burst.beats_done), beat);
      if (burst.beats_done == 0)
        burst.first_strobe = beat.strobe;
      burst.last_strobe = beat.strobe;
      burst.beats_done++;
      address_queue[0] = burst;
      if (beat.last) begin
        response_t response;
        void'(address_queue.pop_front());
        response.due_edge = edge_number + (response_delay_max > 0 ? draw_percent() % (response_delay_max + 1) : 0);
        response.response = 2'b00;
        response.burst = burst;
        if (error_burst == bursts_completed) begin
          response.response = error_response;
          errors_sent++;
          error_burst = -1;
        end
        response_queue.push_back(response);
        bursts_completed++;
      end
    end
    burst_in_progress = address_queue.size() != 0 && address_queue[0].beats_done != 0;
  endfunction

  // Sample at the rising edge
  always @(posedge aclk) begin
    edge_number++;
    if (!aresetn) begin
      reset_edges++;

      // Drop what the fabric held at its reset
      address_queue.delete();
      beat_queue.delete();
      response_queue.delete();
      response_offered = 1'b0;
      outstanding = 0;
      burst_in_progress = 1'b0;
      aw_stalled = 1'b0;
      w_stalled = 1'b0;
      if (checks_on && reset_edges >= 3) begin
        if ({axi_awvalid, axi_awaddr, axi_awlen, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready} !== '0)
          fail($sformatf("AXI outputs are not 0 during the fabric reset (aclk edge %0d of the reset)", reset_edges));
      end
    end else begin
      if (reset_edges > 0) begin
        reset_length = reset_edges;
        released_edges = 0;
      end
      reset_edges = 0;
      released_edges++;
      if (checks_on) begin

        // The synchronized reset lasts two edges past the release
        if (reset_length >= 4 && released_edges <= 2
            && {axi_awvalid, axi_awaddr, axi_awlen, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bready} !== '0)
          fail($sformatf("AXI outputs are not 0 at aclk edge %0d after the fabric reset was released", released_edges));

        // Check control outputs
        if ($isunknown({axi_awvalid, axi_wvalid, axi_bready}))
          fail("unknown AXI control output");
        if (axi_awvalid && $isunknown({axi_awaddr, axi_awlen}))
          fail("unknown AXI address under awvalid");
        if (axi_wvalid && $isunknown({axi_wdata, axi_wstrb, axi_wlast}))
          fail("unknown AXI data under wvalid");

        // Check held channels
        if (aw_stalled && (!axi_awvalid || {axi_awaddr, axi_awlen} != aw_held))
          fail("awvalid dropped or address changed before awready");
        if (w_stalled && (!axi_wvalid || {axi_wdata, axi_wstrb, axi_wlast} != w_held))
          fail("wvalid dropped or data changed before wready");
      end

      // After a compute reset, only an address already offered may still be taken
      if (checks_on && new_bursts_forbidden && axi_awvalid && !aw_stalled)
        fail($sformatf("burst at 0x%010h offered after the compute reset ended, before the next case could close a bank",
                       axi_awaddr));
      aw_stalled = axi_awvalid && !axi_awready;
      aw_held = {axi_awaddr, axi_awlen};
      w_stalled = axi_wvalid && !axi_wready;
      w_held = {axi_wdata, axi_wstrb, axi_wlast};

      // Take an address
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        burst.address = axi_awaddr;
        burst.length = int'(axi_awlen);
        burst.beats_done = 0;
        burst.interrupted = case_interrupted;
        if (axi_awaddr[3:0] != 4'h0)
          fail($sformatf("awaddr 0x%010h is not 16-byte aligned", axi_awaddr));
        if (burst.length > MAX_AWLEN)
          fail($sformatf("awlen %0d at 0x%010h exceeds %0d", burst.length, axi_awaddr, MAX_AWLEN));
        if (int'(axi_awaddr[11:0]) + 16 * (burst.length + 1) > 4096)
          fail($sformatf("burst at 0x%010h with awlen %0d crosses a 4 KB boundary", axi_awaddr, burst.length));
        outstanding++;
        if (outstanding > max_outstanding)
          max_outstanding = outstanding;
        if (outstanding > MAX_OUTSTANDING)
          fail($sformatf("%0d bursts outstanding", outstanding));
        address_queue.push_back(burst);
        burst_log.push_back(burst);
        bursts_accepted++;
        transfers++;
      end

      // Take a data beat
      if (axi_wvalid && axi_wready) begin
        beat_t beat;
        beat.data = axi_wdata;
        beat.strobe = axi_wstrb;
        beat.last = axi_wlast;
        if (address_queue.size() == 0)
          beats_ahead_of_address++;
        beat_queue.push_back(beat);
        beats_accepted++;
        transfers++;
      end
      match_beats();

      // Retire a response
      if (axi_bvalid && axi_bready) begin
        answered_log.push_back(response_queue[0].burst);
        void'(response_queue.pop_front());
        response_offered = 1'b0;
        outstanding--;
        transfers++;
      end
    end
  end

  // Toggle the ready inputs inside a cycle, where no valid output may follow them
  always @(negedge aclk) begin
    logic [1:0] valid_held;
    #(0.3);
    if (checks_on && aresetn) begin
      valid_held = {axi_awvalid, axi_wvalid};
      axi_awready = ~axi_awready;
      axi_wready = ~axi_wready;
      axi_bvalid = ~axi_bvalid;
      #(0.01);
      if ({axi_awvalid, axi_wvalid} !== valid_held)
        fail("awvalid or wvalid changed with awready, wready or bvalid inside a cycle");
      axi_awready = ~axi_awready;
      axi_wready = ~axi_wready;
      axi_bvalid = ~axi_bvalid;
    end
  end

  // Drive at the falling edge
  always @(negedge aclk) begin
    if (!aresetn) begin
      axi_awready = 1'b0;
      axi_wready = 1'b0;
      axi_bvalid = 1'b0;
      axi_bresp = 2'b00;
    end else begin
      axi_awready = draw_percent() < aw_ready_percent;
      axi_wready = draw_percent() < w_ready_percent;

      // Hold the address channel alone, so that commands queue while data flow
      if (aw_pause_every > 0 && edge_number % aw_pause_every < aw_pause_length)
        axi_awready = 1'b0;

      // Hold both channels for a long stretch, so that the banks fill behind them
      if (hold_ready || (pause_every > 0 && edge_number % pause_every < pause_length)) begin
        axi_awready = 1'b0;
        axi_wready = 1'b0;
      end

      // Take an access in the first cycles after a fabric reset
      if (released_edges < 4 && !hold_ready) begin
        axi_awready = 1'b1;
        axi_wready = 1'b1;
      end

      // Withhold responses for a stretch, so that bursts pile up to the outstanding limit
      responses_paused = pause_every > 0 && edge_number % pause_every >= response_pause_from
                         && edge_number % pause_every < response_pause_from + response_pause_length;
      if (response_offered || (response_queue.size() != 0 && response_queue[0].due_edge <= edge_number && !responses_paused)) begin
        axi_bvalid = 1'b1;
        axi_bresp = response_queue[0].response;
        response_offered = 1'b1;
      end else begin
        axi_bvalid = 1'b0;
        axi_bresp = 2'b00;
      end
    end
  end

endmodule
