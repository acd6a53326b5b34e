// Sablefish-VPC top-level testbench

module vpc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_LINES = 16384;
  localparam int MAX_BATCHES = 8192;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int MAX_FLUSHES = 1024;
  localparam int LATENCY_BOUND = 9;
  localparam int LATENCY_WRITTEN = 8;
  localparam int OPCODE_POS_BASE = 3;
  localparam int OPCODE_IDX_BASE = 4;
  localparam int OPCODE_FLUSH = 5;
  localparam int BANK_WORDS = 512;
  localparam int BLOCK_WORDS_MAX = 10;
  localparam int BANK_RECORDS = 256;
  localparam int IDLE_RISE_CYCLES = 2;
  localparam int BANK_RELEASE_CYCLES = 8;
  localparam int FULL_RATE_PERMILLE = 1000;

  localparam int INDEX_FREE = 0;
  localparam int INDEX_IN_STEP = 1;
  localparam int INDEX_AFTER_BATCH = 2;
  localparam int INDEX_BEHIND = 3;

  localparam int RESET_COMPUTE = 1;
  localparam int RESET_FABRIC = 2;
  localparam int RESET_BOTH = 3;

  // Limit run: a first stream of 2^20 + 24 vertices in batches of 16, a tail of straddling batches, and a second stream
  localparam int LIMIT_NUMBERS = 1 << 20;
  localparam int LIMIT_FIRST_VERTICES = LIMIT_NUMBERS + 24;
  localparam int LIMIT_SECOND_VERTICES = 32;
  localparam int LIMIT_BULK_BATCHES = (LIMIT_NUMBERS - 32) / 16;
  localparam int LIMIT_FIRST_BATCHES = LIMIT_BULK_BATCHES + 4;
  localparam int LIMIT_BATCHES = LIMIT_FIRST_BATCHES + 2;
  localparam int LIMIT_VERTEX_BEATS = LIMIT_FIRST_VERTICES + LIMIT_SECOND_VERTICES + 4;
  localparam int LIMIT_SAMPLE_EVERY = 1024;
  localparam int LIMIT_DECODE_EVERY = 64;
  localparam int LIMIT_PROGRESS_EVERY = 1 << 18;
  localparam int LIMIT_SECOND_OFFSET = 777;
  localparam int SCISSOR_FULL = 256 * 32768;

  // The first stream crosses bit 36 of the address, and the index stream starts 8 bytes below a 4 KB boundary
  localparam logic [39:0] LIMIT_FIRST_BASE = 40'h0f_ff80_0010;
  localparam logic [39:0] LIMIT_SECOND_BASE = 40'h07_0000_0000;
  localparam logic [39:0] LIMIT_INDEX_BASE = 40'h05_0000_0ff8;

  // Word-wise FNV-1a, as the reference model folds the beats and the image of the limit run
  localparam logic [63:0] FNV_OFFSET = 64'hcbf2_9ce4_8422_2325;
  localparam logic [63:0] FNV_PRIME = 64'h0000_0100_0000_01b3;
  localparam int LIMIT_MODEL_LINES = 7;

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;

  // Design ports
  logic         vtx_valid = 1'b0;
  logic         vtx_ready;
  logic         vtx_cfg = 1'b0;
  logic         vtx_last = 1'b0;
  logic [95:0]  vtx_data = '0;
  logic         idx_valid = 1'b0;
  logic         idx_ready;
  logic         idx_last = 1'b0;
  logic [17:0]  idx_data = '0;
  logic         tri_valid;
  logic         tri_ready = 1'b0;
  logic [124:0] tri_data;
  logic         pt_in_valid = 1'b0;
  logic [255:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [255:0] pt_out_data;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [39:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [1:0]   axi_bresp;
  logic         stat_idle;
  logic         stat_flush_done;
  logic [3:0]   stat_error;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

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

  vpc_tb_axi_memory memory (
    .aclk        (aclk),
    .aresetn     (aresetn),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wlast   (axi_wlast),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp)
  );

  // Run settings
  string test_name = "";
  string case_override = "";
  string case_root = "tests/cases";
  int    seed = 1;
  int    vrf_depth = 32;
  int    watchdog_cycles = 400000;
  int    vtx_gap_percent = 0;
  int    idx_gap_percent = 0;
  int    tri_ready_percent = 100;
  int    index_mode = INDEX_FREE;
  bit    check_latency = 1'b0;
  bit    measure_rates = 1'b0;
  bit    quiet_after_flush = 1'b0;
  int    base_pause_cycles = 0;
  bit    hold_axi_per_flush = 1'b0;
  real   clk_period_ns = 0.938;
  real   aclk_period_ns = 1.25;

  // Case contents
  string        case_name = "";
  logic [31:0]  case_sizes [8];
  logic [99:0]  vtx_beats [MAX_LINES];
  logic [19:0]  idx_beats [MAX_LINES];
  logic [127:0] tri_records [MAX_LINES];
  logic [31:0]  tri_map [MAX_LINES];
  logic [183:0] mem_lines [MAX_LINES];
  logic [131:0] qvtx_lines [MAX_LINES];
  int vtx_count = 0;
  int idx_count = 0;
  int tri_count = 0;
  int mem_count = 0;
  int qvtx_count = 0;
  int flush_expected = 0;
  logic [3:0] error_expected = '0;
  logic [3:0] error_allowed = '0;
  string image_at_last_flush = "";
  bit position_slot [logic [39:0]];

  // Batch tables of the case
  int vertex_line [MAX_LINES];
  int batch_first_vertex [MAX_BATCHES];
  int batch_vertex_total [MAX_BATCHES];
  int batch_end_line [MAX_BATCHES];
  int idx_named_line [MAX_LINES];
  int idx_end_line [MAX_LINES];
  int idx_next_end_line [MAX_LINES];
  int idx_batch_number [MAX_LINES];
  int batch_count = 0;

  // FLUSH that completes each line, and the banks that each line fills
  int flush_ordinal [MAX_LINES];
  int flush_line [MAX_FLUSHES];
  int line_position_segment [MAX_LINES];
  int line_index_segment [MAX_LINES];
  int position_segment_close [MAX_LINES];
  int position_segment_words [MAX_LINES];
  int index_segment_close [MAX_LINES];
  int index_segment_records [MAX_LINES];
  int stored_vertex_line [MAX_LINES];
  int slot_segment [logic [39:0]];
  int record_segment [logic [39:0]];

  // Index banks as the records fill them, closed by a packet or by the last record that fits
  int record_bank [MAX_LINES];
  int record_of_address [logic [39:0]];
  int bank_size [MAX_LINES];
  int bank_last_record [MAX_LINES];
  int bank_close_line [MAX_LINES];
  int bank_count = 0;

  // Progress of the case
  bit case_running = 1'b0;
  bit monitors_on = 1'b0;
  int vtx_next = 0;
  int idx_next = 0;
  int tri_next = 0;
  int vtx_offered_line = -1;
  int idx_offered_line = -1;
  int vtx_take_edge [MAX_LINES];
  int idx_take_edge [MAX_LINES];
  int tri_first_edge = -1;
  int flush_done_count = 0;
  bit flush_waiting = 1'b0;
  int latency_max = 0;
  int latency_checked = 0;
  bit tri_hold_low = 1'b0;
  int tri_pause_every = 0;
  int tri_pause_length = 0;
  int flush_taken = 0;
  int flush_first_take [MAX_FLUSHES];
  int last_take_edge = -1;
  int flush_pulse_edge = NEVER;
  bit flush_pulse_before = 1'b0;
  bit quiet_hold = 1'b0;
  int base_pause_until = 0;
  bit tri_after_pulse = 1'b0;
  int quiet_flush_line = 0;
  int bursts_checked = 0;
  int answers_checked = 0;
  bit record_answered [MAX_LINES];
  int bank_answered [MAX_LINES];
  int bank_drained_edge [MAX_LINES];
  int oldest_busy_bank = 0;
  int banks_busy_edge = -NEVER;
  int idle_rise_checked = 0;
  int vtx_stall_run = 0;
  int hold_from_edge = 0;
  bit offer_first = 1'b0;
  string deferred_faults = "";
  bit tri_stalled = 1'b0;
  logic [124:0] tri_held = '0;
  int resets_applied = 0;
  int last_transfer_edge = 0;
  int vtx_held_cycles = 0;
  int idx_held_cycles = 0;
  int tri_held_cycles = 0;
  int memory_transfers_seen = 0;

  // Progress of the limit run
  bit limit_requested = 1'b0;
  bit limit_running = 1'b0;
  int limit_vertex_next = 0;
  int limit_batch_next = 0;
  int limit_triangle_next = 0;
  int limit_first_take = -1;
  int limit_first_end = -1;
  int limit_error_take = -1;
  int limit_error_rise = -1;
  int limit_triangles_beyond = 0;
  logic [63:0] limit_vertex_digest = FNV_OFFSET;
  logic [63:0] limit_index_digest = FNV_OFFSET;
  int limit_vertex_taken = 0;
  int limit_index_taken = 0;

  // Results of the reference model for the limit run
  logic [63:0]  model_summary [LIMIT_MODEL_LINES];
  logic [127:0] model_records [MAX_LINES];
  logic [31:0]  model_map [MAX_LINES];

  // Block being compressed for the expected image
  logic [71:0]  block_vertices [16];
  logic [127:0] packed_words [BLOCK_WORDS_MAX];

  // Clock and reset tracking
  int edge_number = 0;
  int reset_low_edges = 0;
  int reset_high_edges = 0;
  int reset_length = 0;
  bit first_access_check = 1'b0;
  int first_access_late = -1;
  int first_access_reset_edge = 0;
  int pt_check_from = NEVER;
  logic         pt_history_valid [4];
  logic [255:0] pt_history_data [4];

  // Throughput window
  bit window_open = 1'b0;
  bit window_done = 1'b0;
  int window_start = 0;
  int window_end = 0;
  int window_vertices = 0;
  int window_triangles = 0;

  // Random streams
  logic [31:0] vtx_random = 32'h1;
  logic [31:0] idx_random = 32'h2;
  logic [31:0] tri_random = 32'h3;
  logic [31:0] pt_random = 32'h4;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    return x;
  endfunction

  function automatic int draw_vtx();
    vtx_random = next_random(vtx_random);
    return int'(vtx_random % 100);
  endfunction

  function automatic int draw_idx();
    idx_random = next_random(idx_random);
    return int'(idx_random % 100);
  endfunction

  function automatic int draw_tri();
    tri_random = next_random(tri_random);
    return int'(tri_random % 100);
  endfunction

  function automatic logic [31:0] draw_pt();
    pt_random = next_random(pt_random);
    return pt_random;
  endfunction

  function automatic void fail(input string reason);
    if (deferred_faults != "")
      $display("vpc_tb: also found earlier:%s", deferred_faults);
    $display("BENCH FAIL %s", reason);
    $error("%s", reason);
    $finish;
  endfunction

  // Record a fault and let the run go on, so that its other checks still report
  function automatic void defer(input string reason);
    $display("vpc_tb: fault, reported at the end: %s", reason);
    deferred_faults = {deferred_faults, " [", reason, "]"};
  endfunction

  // Clocks
  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    if (clk_period_ns < 0.1)
      clk_period_ns = 0.938;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start aclk at an unrelated phase, so that its edges sweep across those of clk
  initial begin
    void'($value$plusargs("aclk_ns=%f", aclk_period_ns));
    #(0.3183);
    forever begin
      #(aclk_period_ns / 2.0);
      aclk = ~aclk;
    end
  end

  // Case loading
  task automatic load_case(input string name);
    string folder;
    int vertices;
    int flush_packets;
    int batch;
    int ordinal;
    int position;
    int index;
    int place;
    int last_segment;
    if (case_override != "")
      name = case_override;
    folder = {case_root, "/", name};
    case_name = name;
    foreach (case_sizes[i])
      case_sizes[i] = '1;
    $readmemh({folder, "/sizes.hex"}, case_sizes);
    if (case_sizes[7] === '1 || $isunknown(case_sizes[7]))
      fail($sformatf("case %s: no readable sizes.hex in %s", name, folder));
    vtx_count = int'(case_sizes[0]);
    idx_count = int'(case_sizes[1]);
    tri_count = int'(case_sizes[2]);
    mem_count = int'(case_sizes[3]);
    qvtx_count = int'(case_sizes[4]);
    error_expected = case_sizes[5][3:0];
    error_allowed = error_expected;
    flush_expected = int'(case_sizes[6]);
    if (vtx_count >= MAX_LINES || idx_count >= MAX_LINES || tri_count >= MAX_LINES || mem_count >= MAX_LINES
        || qvtx_count >= MAX_LINES)
      fail($sformatf("case %s is larger than the bench's %0d lines a file", name, MAX_LINES));
    if (case_sizes[7] != 0 && int'(case_sizes[7]) != vrf_depth)
      fail($sformatf("case %s assumes VRF_DEPTH %0d, the bench runs %0d (+vrf_depth)", name, case_sizes[7], vrf_depth));

    // Read every file over a fill that no line can hold
    foreach (vtx_beats[i]) vtx_beats[i] = '1;
    foreach (idx_beats[i]) idx_beats[i] = '1;
    foreach (tri_records[i]) tri_records[i] = '1;
    foreach (tri_map[i]) tri_map[i] = '1;
    foreach (mem_lines[i]) mem_lines[i] = '1;
    foreach (qvtx_lines[i]) qvtx_lines[i] = '1;
    $readmemh({folder, "/vtx.hex"}, vtx_beats);
    $readmemh({folder, "/idx.hex"}, idx_beats);
    $readmemh({folder, "/tri.hex"}, tri_records);
    $readmemh({folder, "/trimap.hex"}, tri_map);
    $readmemh({folder, "/mem.hex"}, mem_lines);
    $readmemh({folder, "/qvtx.hex"}, qvtx_lines);
    if ((vtx_count > 0 && vtx_beats[vtx_count - 1][99:98] != 2'b00) || vtx_beats[vtx_count][99:98] != 2'b11)
      fail($sformatf("case %s: vtx.hex does not hold %0d lines", name, vtx_count));
    if ((idx_count > 0 && idx_beats[idx_count - 1][19] != 1'b0) || idx_beats[idx_count][19] != 1'b1)
      fail($sformatf("case %s: idx.hex does not hold %0d lines", name, idx_count));
    if ((tri_count > 0 && tri_records[tri_count - 1][127:125] != 3'b000) || tri_records[tri_count][127:125] != 3'b111)
      fail($sformatf("case %s: tri.hex does not hold %0d lines", name, tri_count));
    if ((tri_count > 0 && tri_map[tri_count - 1] === '1) || tri_map[tri_count] !== '1)
      fail($sformatf("case %s: trimap.hex does not hold %0d lines", name, tri_count));
    if ((mem_count > 0 && mem_lines[mem_count - 1] === '1) || mem_lines[mem_count] !== '1)
      fail($sformatf("case %s: mem.hex does not hold %0d lines", name, mem_count));
    if ((qvtx_count > 0 && qvtx_lines[qvtx_count - 1] === '1) || qvtx_lines[qvtx_count] !== '1)
      fail($sformatf("case %s: qvtx.hex does not hold %0d lines", name, qvtx_count));

    // Find the batches on the vertex port
    vertices = 0;
    flush_packets = 0;
    batch_count = 0;
    batch_first_vertex[0] = 0;
    for (int line = 0; line < vtx_count; line++) begin
      if (vtx_beats[line][97]) begin
        if (vtx_beats[line][95:92] == 4'(OPCODE_FLUSH))
          flush_packets++;
        continue;
      end
      vertex_line[vertices] = line;
      vertices++;
      if (vtx_beats[line][96]) begin
        if (batch_count + 1 >= MAX_BATCHES)
          fail($sformatf("case %s has more than %0d batches", name, MAX_BATCHES));
        batch_vertex_total[batch_count] = vertices - batch_first_vertex[batch_count];
        batch_end_line[batch_count] = line;
        batch_count++;
        batch_first_vertex[batch_count] = vertices;
      end
    end
    if (flush_packets != flush_expected)
      fail($sformatf("case %s: vtx.hex holds %0d FLUSH packets, sizes.hex says %0d", name, flush_packets, flush_expected));

    // Find the vertex that each triangle waits for
    batch = 0;
    for (int beat = 0; beat < idx_count; beat++) begin
      int highest;
      if (batch >= batch_count)
        fail($sformatf("case %s: index beat %0d has no vertex batch", name, beat));
      highest = int'(idx_beats[beat][5:0]);
      if (int'(idx_beats[beat][11:6]) > highest)
        highest = int'(idx_beats[beat][11:6]);
      if (int'(idx_beats[beat][17:12]) > highest)
        highest = int'(idx_beats[beat][17:12]);
      idx_end_line[beat] = batch_end_line[batch];
      idx_next_end_line[beat] = batch + 1 < batch_count ? batch_end_line[batch + 1] : vtx_count - 1;
      idx_batch_number[beat] = batch;
      if (highest < batch_vertex_total[batch])
        idx_named_line[beat] = vertex_line[batch_first_vertex[batch] + highest];
      else
        idx_named_line[beat] = batch_end_line[batch];
      if (idx_beats[beat][18])
        batch++;
    end
    for (int record = 0; record < tri_count; record++) begin
      if (int'(tri_map[record]) >= idx_count)
        fail($sformatf("case %s: trimap.hex line %0d names index beat %0d", name, record, tri_map[record]));
    end

    // Register the expected memory image and the block slots
    for (int line = 0; line < mem_count; line++)
      memory.expect_line(mem_lines[line][183:144], mem_lines[line][143:128], mem_lines[line][127:0]);
    position_slot.delete();
    for (int line = 0; line < qvtx_count; line++)
      position_slot[qvtx_lines[line][131:92] + 40'(160 * (int'(qvtx_lines[line][91:72]) / 16))] = 1'b1;
    memory.burst_log.delete();
    image_at_last_flush = "";

    // Number the FLUSH that completes each line
    flush_packets = 0;
    for (int line = 0; line < vtx_count; line++) begin
      if (vtx_beats[line][97] && vtx_beats[line][95:92] == 4'(OPCODE_FLUSH)) begin
        flush_packets++;
        if (flush_packets >= MAX_FLUSHES)
          fail($sformatf("case %s has more than %0d FLUSH packets", name, MAX_FLUSHES - 1));
        flush_line[flush_packets] = line;
      end
    end
    ordinal = NEVER;
    for (int line = vtx_count - 1; line >= 0; line--) begin
      if (vtx_beats[line][97] && vtx_beats[line][95:92] == 4'(OPCODE_FLUSH)) begin
        ordinal = flush_packets;
        flush_packets--;
      end
      flush_ordinal[line] = ordinal;
    end

    // Split both streams where a packet closes their bank
    position = 0;
    index = 0;
    for (int line = 0; line < vtx_count; line++) begin
      line_position_segment[line] = position;
      line_index_segment[line] = index;
      position_segment_words[position] = 0;
      index_segment_records[index] = 0;
      if (vtx_beats[line][97] && vtx_beats[line][95:92] inside {4'(OPCODE_POS_BASE), 4'(OPCODE_FLUSH)}) begin
        position_segment_close[position] = line;
        position++;
      end
      if (vtx_beats[line][97] && vtx_beats[line][95:92] inside {4'(OPCODE_IDX_BASE), 4'(OPCODE_FLUSH)}) begin
        index_segment_close[index] = line;
        index++;
      end
    end

    // Find the line of each stored vertex, leaving out those past the depth of an overlong batch
    vertices = 0;
    place = 0;
    for (int line = 0; line < vtx_count; line++) begin
      if (vtx_beats[line][97])
        continue;
      if (place < vrf_depth) begin
        stored_vertex_line[vertices] = line;
        vertices++;
      end
      place = vtx_beats[line][96] ? 0 : place + 1;
    end
    if (vertices != qvtx_count)
      fail($sformatf("case %s: %0d vertices are stored at VRF_DEPTH %0d, qvtx.hex holds %0d", name, vertices, vrf_depth,
                     qvtx_count));

    // Count the words and records that each bank segment receives
    slot_segment.delete();
    record_segment.delete();
    for (int line = 0; line < qvtx_count; line++) begin
      logic [39:0] slot;
      logic [127:0] header;
      slot = qvtx_lines[line][131:92] + 40'(160 * (int'(qvtx_lines[line][91:72]) / 16));
      if (slot_segment.exists(slot) || !memory.final_data.exists(slot))
        continue;
      header = memory.final_data[slot];
      slot_segment[slot] = line_position_segment[stored_vertex_line[line]];
      position_segment_words[slot_segment[slot]] += 1 + ((int'(header[76:72]) - 1)
          * (int'(header[81:77]) + int'(header[86:82]) + int'(header[91:87])) + 127) / 128;
    end
    record_of_address.delete();
    bank_count = 0;
    last_segment = -1;
    for (int record = 0; record < tri_count; record++) begin
      logic [39:0] address;
      int segment;
      address = {tri_records[record][76:41], 4'h0};
      segment = line_index_segment[batch_end_line[idx_batch_number[tri_map[record]]]];
      if (!record_segment.exists(address) || record_segment[address] > segment)
        record_segment[address] = segment;
      index_segment_records[segment]++;

      // Start a bank at each new stream segment and after every full bank
      if (segment != last_segment || bank_size[bank_count - 1] == BANK_RECORDS) begin
        bank_size[bank_count] = 0;
        bank_close_line[bank_count] = index_segment_close[segment];
        if (segment == last_segment)
          bank_close_line[bank_count - 1] = -1;
        bank_answered[bank_count] = 0;
        bank_drained_edge[bank_count] = NEVER;
        bank_count++;
      end
      last_segment = segment;
      record_bank[record] = bank_count - 1;
      bank_size[bank_count - 1]++;
      bank_last_record[bank_count - 1] = record;
      record_of_address[{tri_records[record][76:40], 3'h0}] = record;
      record_answered[record] = 1'b0;
    end

    // Clear the progress of the previous case
    foreach (vtx_take_edge[i]) vtx_take_edge[i] = NEVER;
    foreach (idx_take_edge[i]) idx_take_edge[i] = NEVER;
    vtx_next = 0;
    idx_next = 0;
    tri_next = 0;
    vtx_offered_line = -1;
    idx_offered_line = -1;
    tri_first_edge = -1;
    tri_stalled = 1'b0;
    flush_done_count = 0;
    flush_taken = 0;
    flush_waiting = 1'b0;
    foreach (flush_first_take[i]) flush_first_take[i] = NEVER;
    last_take_edge = -1;
    flush_pulse_edge = NEVER;
    quiet_hold = 1'b0;
    bursts_checked = 0;
    answers_checked = memory.answered_log.size();
    oldest_busy_bank = 0;
    banks_busy_edge = -NEVER;
    $display("vpc_tb: case %s: %0d vertex beats in %0d batches, %0d index beats, %0d records, %0d memory lines, %0d vertices",
             name, vtx_count, batch_count, idx_count, tri_count, mem_count, qvtx_count);
  endtask

  // Drive the ports at the falling edge
  always @(negedge clk) begin

    // Present the next vertex beat
    if (limit_running) begin
      offer_limit_vertex();
    end else if (!case_running) begin
      vtx_valid = 1'b0;
    end else if (!(vtx_valid && vtx_offered_line == vtx_next)) begin
      if (vtx_next < vtx_count && !quiet_hold && edge_number >= base_pause_until
          && (offer_first || draw_vtx() >= vtx_gap_percent)) begin
        vtx_valid = 1'b1;
        vtx_cfg = vtx_beats[vtx_next][97];
        vtx_last = vtx_beats[vtx_next][96];
        vtx_data = vtx_beats[vtx_next][95:0];
        vtx_offered_line = vtx_next;
      end else begin
        vtx_valid = 1'b0;
        vtx_data = {draw_pt(), draw_pt(), draw_pt()};
      end
    end

    // Present the next index beat
    if (limit_running) begin
      offer_limit_triangle();
    end else if (!case_running) begin
      idx_valid = 1'b0;
    end else if (!(idx_valid && idx_offered_line == idx_next)) begin
      bit allowed;
      allowed = idx_next < idx_count;
      if (allowed && index_mode == INDEX_IN_STEP)
        allowed = idx_named_line[idx_next] < vtx_next || (vtx_valid && idx_named_line[idx_next] == vtx_next);
      if (allowed && index_mode == INDEX_AFTER_BATCH)
        allowed = idx_end_line[idx_next] < vtx_next;
      if (allowed && index_mode == INDEX_BEHIND)
        allowed = idx_next_end_line[idx_next] < vtx_next || vtx_stall_run >= 8;
      if (allowed && quiet_hold)
        allowed = idx_end_line[idx_next] < quiet_flush_line;
      if (allowed && edge_number < base_pause_until)
        allowed = 1'b0;
      if (allowed && (offer_first || draw_idx() >= idx_gap_percent)) begin
        idx_valid = 1'b1;
        idx_last = idx_beats[idx_next][18];
        idx_data = idx_beats[idx_next][17:0];
        idx_offered_line = idx_next;
      end else begin
        idx_valid = 1'b0;
        idx_data = 18'(draw_pt());
      end
    end

    // Back-pressure the tiler port, with long pauses where the run asks for them
    tri_ready = !tri_hold_low && draw_tri() < tri_ready_percent;
    if (tri_pause_every > 0 && edge_number % tri_pause_every < tri_pause_length)
      tri_ready = 1'b0;

    // Random pass-through traffic
    pt_in_valid = draw_pt() < 32'h8000_0000;
    for (int word = 0; word < 8; word++)
      pt_in_data[32*word +: 32] = draw_pt();
    offer_first = 1'b0;
  end

  // Toggle the valid inputs inside a cycle, where no ready output may follow them
  always @(negedge clk) begin
    logic [2:0] ready_held;
    #(clk_period_ns / 4.0);
    if (monitors_on && rst_n) begin
      ready_held = {vtx_ready, idx_ready, tri_valid};
      vtx_valid = ~vtx_valid;
      idx_valid = ~idx_valid;
      tri_ready = ~tri_ready;
      #(0.01);
      if ({vtx_ready, idx_ready, tri_valid} !== ready_held)
        fail($sformatf("vtx_ready, idx_ready or tri_valid changed with vtx_valid, idx_valid or tri_ready inside cycle %0d",
                       edge_number));
      vtx_valid = ~vtx_valid;
      idx_valid = ~idx_valid;
      tri_ready = ~tri_ready;
    end
  end

  // Sample the ports at the rising edge
  always @(posedge clk) begin
    edge_number++;
    if (rst_n) begin
      if (reset_low_edges > 0)
        reset_length = reset_low_edges;
      reset_high_edges++;
      reset_low_edges = 0;
    end else begin
      reset_low_edges++;
      reset_high_edges = 0;
    end
    if (monitors_on) begin
      check_controls();
      check_reset_outputs();
      if (limit_running) begin
        monitor_limit_ports();
      end else begin
        monitor_vertex_port();
        monitor_index_port();
      end
      monitor_tiler_port();
      monitor_status();
      monitor_pass_through();
      monitor_progress();
      check_bank_closure();
      track_index_banks();
    end
  end

  task automatic check_controls();
    if ($isunknown({vtx_ready, idx_ready, tri_valid, pt_out_valid, stat_idle, stat_flush_done, stat_error}))
      fail($sformatf("unknown control output at clk edge %0d: vtx_ready %b idx_ready %b tri_valid %b pt_out_valid %b stat %b %b %b",
                     edge_number, vtx_ready, idx_ready, tri_valid, pt_out_valid, stat_idle, stat_flush_done, stat_error));
  endtask

  // The ports stay shut while the compute side is in reset
  task automatic check_reset_outputs();
    bit releasing;

    // The synchronized reset takes effect on the second edge after rst_n falls and ends on the second after it rises
    releasing = rst_n && reset_length >= 4 && reset_high_edges <= 3;
    if ((reset_low_edges >= 3 || (releasing && reset_high_edges <= 2)) && (vtx_ready || idx_ready))
      fail($sformatf("vtx_ready %b idx_ready %b while the compute side is in reset (clk edge %0d)", vtx_ready, idx_ready,
                     edge_number));

    // The port valids are 0 from the edge at which the reset takes effect, as the readys are
    if ((reset_low_edges >= 3 || releasing) && (tri_valid || pt_out_valid))
      fail($sformatf("valid output in compute reset: tri_valid %b pt_out_valid %b (clk edge %0d)", tri_valid, pt_out_valid,
                     edge_number));

    // Registers take the reset on the edge after it takes effect, and on the edge that ends it
    if ((reset_low_edges >= 4 || releasing) && (stat_flush_done || stat_error != 0))
      fail($sformatf("output active in compute reset: stat_flush_done %b stat_error %b", stat_flush_done, stat_error));

    // Open the window in which no burst of the interrupted case may start
    if (releasing && reset_high_edges == 2 && memory.case_interrupted)
      memory.new_bursts_forbidden = 1'b1;

    // Take an access in the first cycle after the reset ends
    if (first_access_check && releasing && reset_high_edges == 3) begin
      first_access_check = 1'b0;
      if (!(vtx_ready && idx_ready)) begin
        first_access_late = 1;
        first_access_reset_edge = edge_number - 3;
      end
    end else if (first_access_late > 0) begin
      if (vtx_ready && idx_ready || first_access_late > 1000) begin
        defer($sformatf("compute reset released after clk edge %0d: the first access was not taken at edge %0d, the first after the reset ended, but %0d cycles later",
                        first_access_reset_edge, first_access_reset_edge + 3, first_access_late));
        first_access_late = -1;
      end else begin
        first_access_late++;
      end
    end
  endtask

  task automatic monitor_vertex_port();

    // Check the FLUSH hold on vtx_ready
    if (flush_waiting) begin
      if (stat_flush_done)
        flush_waiting = 1'b0;
      else if (vtx_ready)
        fail($sformatf("vtx_ready rose before stat_flush_done after FLUSH (vertex line %0d)", vtx_next - 1));
    end

    // Take a beat
    if (vtx_valid && vtx_ready) begin
      if (vtx_offered_line != vtx_next)
        fail($sformatf("vertex beat taken while none was offered (edge %0d)", edge_number));
      vtx_take_edge[vtx_next] = edge_number;
      last_take_edge = edge_number;
      if (vtx_cfg && vtx_data[95:92] == 4'(OPCODE_FLUSH)) begin
        flush_waiting = 1'b1;
        flush_taken++;
        if (quiet_after_flush) begin
          quiet_hold = 1'b1;
          quiet_flush_line = vtx_next;
        end
      end

      // A vertex or a FLUSH keeps the block busy until that FLUSH has completed
      if ((!vtx_cfg || vtx_data[95:92] == 4'(OPCODE_FLUSH)) && flush_ordinal[vtx_next] < MAX_FLUSHES
          && flush_first_take[flush_ordinal[vtx_next]] == NEVER)
        flush_first_take[flush_ordinal[vtx_next]] = edge_number;

      // Pause both ports after a run of stream base packets, with the triangles of the last batch still to come
      if (base_pause_cycles > 0 && vtx_cfg && vtx_data[95:92] inside {4'(OPCODE_POS_BASE), 4'(OPCODE_IDX_BASE)}
          && !(vtx_next + 1 < vtx_count && vtx_beats[vtx_next + 1][97]
               && vtx_beats[vtx_next + 1][95:92] inside {4'(OPCODE_POS_BASE), 4'(OPCODE_IDX_BASE)}))
        base_pause_until = edge_number + base_pause_cycles;

      // A packet that closes a bank ends the window of the interrupted case
      if (vtx_cfg && vtx_data[95:92] inside {4'(OPCODE_POS_BASE), 4'(OPCODE_IDX_BASE), 4'(OPCODE_FLUSH)}) begin
        memory.case_interrupted = 1'b0;
        memory.new_bursts_forbidden = 1'b0;
      end
      if (window_open && !vtx_cfg)
        window_vertices++;
      vtx_next++;
      last_transfer_edge = edge_number;
    end
  endtask

  task automatic monitor_index_port();
    if (idx_valid && idx_ready) begin
      if (idx_offered_line != idx_next)
        fail($sformatf("index beat taken while none was offered (edge %0d)", edge_number));
      idx_take_edge[idx_next] = edge_number;
      last_take_edge = edge_number;
      if (flush_ordinal[idx_end_line[idx_next]] < MAX_FLUSHES
          && flush_first_take[flush_ordinal[idx_end_line[idx_next]]] == NEVER)
        flush_first_take[flush_ordinal[idx_end_line[idx_next]]] = edge_number;
      if (window_open)
        window_triangles++;
      idx_next++;
      last_transfer_edge = edge_number;
    end
  endtask

  // Follow the beats of the limit run, which keeps no table of them
  task automatic monitor_limit_ports();
    if (flush_waiting) begin
      if (stat_flush_done)
        flush_waiting = 1'b0;
      else if (vtx_ready)
        fail("case limit: vtx_ready rose before stat_flush_done after FLUSH");
    end

    // Take a vertex beat
    if (vtx_valid && vtx_ready) begin
      limit_vertex_digest = fold_digest(fold_digest(limit_vertex_digest, vtx_data[63:0]),
                                        {30'd0, vtx_cfg, vtx_last, vtx_data[95:64]});
      limit_vertex_taken++;
      if (vtx_cfg && vtx_data[95:92] == 4'(OPCODE_FLUSH)) begin
        flush_waiting = 1'b1;
        flush_taken++;
      end
      if ((!vtx_cfg || vtx_data[95:92] == 4'(OPCODE_FLUSH)) && flush_first_take[1] == NEVER)
        flush_first_take[1] = edge_number;
      if (!vtx_cfg && limit_vertex_next <= LIMIT_FIRST_VERTICES + 1) begin
        if (limit_first_take < 0)
          limit_first_take = edge_number;
        limit_first_end = edge_number;
        if ((limit_vertex_next - 2) % LIMIT_PROGRESS_EVERY == 0)
          $display("vpc_tb: case limit: vertex %0d of the first stream taken at clk edge %0d", limit_vertex_next - 2,
                   edge_number);
      end
      limit_vertex_next++;
      last_take_edge = edge_number;
      last_transfer_edge = edge_number;
    end

    // Take a triangle, and allow stat_error[3] from the first that names 2^20 or more
    if (idx_valid && idx_ready) begin
      int first;
      int size;
      int highest;
      limit_index_digest = fold_digest(limit_index_digest, {45'd0, idx_last, idx_data});
      limit_index_taken++;
      limit_batch_span(limit_batch_next, first, size);
      highest = int'(idx_data[5:0]);
      if (int'(idx_data[11:6]) > highest)
        highest = int'(idx_data[11:6]);
      if (int'(idx_data[17:12]) > highest)
        highest = int'(idx_data[17:12]);
      if (limit_batch_next < LIMIT_FIRST_BATCHES && first + highest >= LIMIT_NUMBERS && limit_error_take < 0) begin
        limit_error_take = edge_number;
        error_allowed = 4'b1000;
        $display("vpc_tb: case limit: triangle naming vertex %0d taken at clk edge %0d", first + highest, edge_number);
      end
      if (flush_first_take[1] == NEVER)
        flush_first_take[1] = edge_number;
      limit_triangle_next++;
      if (limit_triangle_next == limit_triangle_count(limit_batch_next)) begin
        limit_batch_next++;
        limit_triangle_next = 0;
      end
      last_take_edge = edge_number;
      last_transfer_edge = edge_number;
    end
    if (limit_error_take >= 0 && limit_error_rise < 0 && stat_error[3])
      limit_error_rise = edge_number;
  endtask

  task automatic monitor_tiler_port();

    // Check a held record
    if (tri_stalled && reset_low_edges == 0 && (!tri_valid || tri_data != tri_held))
      fail($sformatf("tri_valid dropped or tri_data changed before tri_ready (record %0d)", tri_next));
    tri_stalled = tri_valid && !tri_ready;
    tri_held = tri_data;
    if (!tri_valid)
      return;
    if ($isunknown(tri_data))
      fail($sformatf("unknown tri_data under tri_valid (record %0d)", tri_next));
    if (tri_first_edge < 0)
      tri_first_edge = edge_number - 1;
    if (!tri_ready)
      return;

    // Compare the record taken
    if (tri_next >= tri_count)
      fail($sformatf("case %s: record %0d offered, %0d expected: %032h", case_name, tri_next, tri_count, tri_data));
    if (tri_data != tri_records[tri_next][124:0])
      fail($sformatf("case %s: record %0d (index beat %0d) is %032h, expected %032h", case_name, tri_next,
                     tri_map[tri_next], tri_data, tri_records[tri_next][124:0]));

    // Check the latency from the later of the index and vertex takes
    if (check_latency) begin
      int beat;
      int start;
      int latency;
      string banks_note;
      beat = int'(tri_map[tri_next]);
      start = idx_take_edge[beat];
      if (vtx_take_edge[idx_named_line[beat]] > start)
        start = vtx_take_edge[idx_named_line[beat]];
      latency = tri_first_edge - start;
      banks_note = banks_busy_edge + BANK_RELEASE_CYCLES >= start ? ", both index banks busy" : "";
      if (latency < 0)
        fail($sformatf("case %s: record %0d offered before index beat %0d and its vertex line %0d were taken",
                       case_name, tri_next, beat, idx_named_line[beat]));
      if (latency > LATENCY_BOUND)
        fail($sformatf("case %s: record %0d (index beat %0d) offered %0d cycles after its last input, bound %0d%s",
                       case_name, tri_next, beat, latency, LATENCY_BOUND, banks_note));
      if (vtx_take_edge[idx_named_line[beat]] + 3 <= idx_take_edge[beat] && latency > LATENCY_WRITTEN)
        fail($sformatf("case %s: record %0d (index beat %0d) offered %0d cycles after its indices, its vertices written earlier, bound %0d%s",
                       case_name, tri_next, beat, latency, LATENCY_WRITTEN, banks_note));
      if (latency > latency_max)
        latency_max = latency;
      latency_checked++;
    end
    tri_next++;
    tri_first_edge = -1;
    last_transfer_edge = edge_number;
  endtask

  task automatic monitor_status();

    // A pulse lasts one cycle
    if (stat_flush_done && flush_pulse_before && reset_high_edges > 1)
      fail($sformatf("case %s: stat_flush_done high for two cycles at clk edge %0d", case_name, edge_number));
    flush_pulse_before = stat_flush_done;

    // Nothing is idle in the cycle after a beat is taken
    if (stat_idle && reset_high_edges > 1 && last_take_edge == edge_number - 1)
      fail($sformatf("case %s: stat_idle in the cycle after a beat was taken at clk edge %0d", case_name, last_take_edge));

    // Nor until the FLUSH that follows a taken vertex, FLUSH or triangle has completed, its pulse included
    if (stat_idle && reset_high_edges > 1) begin
      for (int ordinal = flush_done_count + (stat_flush_done ? 2 : 1); ordinal <= flush_expected; ordinal++) begin
        if (flush_first_take[ordinal] < edge_number)
          fail($sformatf("case %s: stat_idle with a beat taken at clk edge %0d that FLUSH %0d (vertex line %0d) has not completed",
                         case_name, flush_first_take[ordinal], ordinal, flush_line[ordinal]));
      end
    end

    // With the ports quiet since a FLUSH completed, stat_idle rises within two cycles
    if (tri_valid && edge_number > flush_pulse_edge)
      tri_after_pulse = 1'b1;
    if (edge_number == flush_pulse_edge + IDLE_RISE_CYCLES) begin
      bit pending;
      pending = last_take_edge >= flush_pulse_edge - 1 || tri_after_pulse || memory.outstanding != 0 || axi_awvalid
                || axi_wvalid || memory.beat_queue.size() != 0 || reset_high_edges <= IDLE_RISE_CYCLES + 1;
      for (int ordinal = flush_done_count + 1; ordinal <= flush_expected; ordinal++)
        pending |= flush_first_take[ordinal] != NEVER;
      if (!pending && !stat_idle)
        fail($sformatf("case %s: stat_idle low %0d cycles after FLUSH %0d completed with the ports quiet", case_name,
                       IDLE_RISE_CYCLES, flush_done_count));
      if (!pending)
        idle_rise_checked++;
      quiet_hold = 1'b0;
    end
    if (stat_flush_done && reset_high_edges > 0) begin
      flush_done_count++;
      flush_pulse_edge = edge_number;
      tri_after_pulse = 1'b0;
      if (hold_axi_per_flush) begin
        memory.hold_ready = 1'b1;
        hold_from_edge = edge_number;
      end
      if (flush_done_count > flush_taken)
        fail($sformatf("case %s: stat_flush_done pulse %0d with %0d FLUSH packets taken", case_name, flush_done_count,
                       flush_taken));
      $display("vpc_tb: case %s: FLUSH %0d done at clk edge %0d", case_name, flush_done_count, edge_number);
      if (flush_done_count > flush_expected)
        fail($sformatf("case %s: stat_flush_done pulse %0d, only %0d FLUSH packets", case_name, flush_done_count,
                       flush_expected));

      // The image is complete at the last pulse
      if (flush_done_count == flush_expected)
        image_at_last_flush = memory.check_image();
    end

    // Flags are sticky, so none may rise that the case does not end with
    if (reset_high_edges > 4 && (stat_error & ~error_allowed) != 0)
      fail($sformatf("case %s: stat_error %b, the case ends with %b", case_name, stat_error, error_allowed));

    // Nothing is idle while a burst or a record is in flight
    if (reset_high_edges > 64 && stat_idle
        && (tri_valid || axi_awvalid || axi_wvalid || memory.outstanding != 0 || memory.beat_queue.size() != 0))
      fail($sformatf("stat_idle with work in flight: tri_valid %b awvalid %b wvalid %b outstanding bursts %0d, beats ahead %0d",
                     tri_valid, axi_awvalid, axi_wvalid, memory.outstanding, memory.beat_queue.size()));
  endtask

  // Check pt_out against pt_in two edges earlier
  task automatic monitor_pass_through();
    int earlier;
    earlier = (edge_number - 2) & 3;
    if (edge_number - 2 >= pt_check_from) begin
      if (pt_out_valid !== pt_history_valid[earlier])
        fail($sformatf("pt_out_valid %b at clk edge %0d, pt_in_valid two cycles earlier %b", pt_out_valid, edge_number,
                       pt_history_valid[earlier]));
      if (pt_out_valid && pt_out_data !== pt_history_data[earlier])
        fail($sformatf("pt_out_data at clk edge %0d differs from pt_in_data two cycles earlier", edge_number));
    end
    pt_history_valid[edge_number & 3] = pt_in_valid;
    pt_history_data[edge_number & 3] = pt_in_data;
  endtask

  task automatic monitor_progress();
    vtx_stall_run = vtx_valid && !vtx_ready ? vtx_stall_run + 1 : 0;
    if (vtx_valid && !vtx_ready)
      vtx_held_cycles++;
    if (idx_valid && !idx_ready)
      idx_held_cycles++;
    if (tri_valid && !tri_ready)
      tri_held_cycles++;
    if (memory.transfers != memory_transfers_seen) begin
      memory_transfers_seen = memory.transfers;
      last_transfer_edge = edge_number;
    end

    // Release a held AXI port once the vertex port has taken nothing for 200 cycles
    if (hold_axi_per_flush && memory.hold_ready && case_running && edge_number - vtx_take_edge_last() >= 200
        && edge_number - hold_from_edge >= 200) begin
      memory.hold_ready = 1'b0;
      $display("vpc_tb: case %s: AXI released at clk edge %0d with the vertex port stalled at beat %0d of %0d",
               case_name, edge_number, vtx_next, vtx_count);
    end

    // Measure the sustained rates
    if (measure_rates && case_running && !window_done) begin
      if (!window_open && vtx_next >= 256 && idx_next >= 256) begin
        window_open = 1'b1;
        window_start = edge_number;
        window_vertices = 0;
        window_triangles = 0;
      end
      if (window_open && (vtx_count - vtx_next < 64 || idx_count - idx_next < 64)) begin
        window_open = 1'b0;
        window_done = 1'b1;
        window_end = edge_number;
      end
    end
  endtask

  function automatic int vtx_take_edge_last();
    return vtx_next > 0 ? vtx_take_edge[vtx_next - 1] : 0;
  endfunction

  // No burst leaves a bank before a packet or its fill has closed the bank
  task automatic check_bank_closure();
    while (bursts_checked < memory.burst_log.size()) begin
      logic [39:0] first;
      bit found;
      int segment;
      first = memory.burst_log[bursts_checked].address;
      found = memory.burst_log[bursts_checked].interrupted;
      bursts_checked++;
      for (int k = 0; k < BLOCK_WORDS_MAX && !found; k++) begin
        if (slot_segment.exists(first - 40'(16 * k))) begin
          found = 1'b1;
          segment = slot_segment[first - 40'(16 * k)];
          if (position_segment_words[segment] <= BANK_WORDS - BLOCK_WORDS_MAX && vtx_next <= position_segment_close[segment])
            fail($sformatf("case %s: position burst at 0x%010h before vertex line %0d closed its bank (%0d words)", case_name,
                           first, position_segment_close[segment], position_segment_words[segment]));
        end
      end
      if (!found && record_segment.exists(first)) begin
        segment = record_segment[first];
        if (index_segment_records[segment] < BANK_RECORDS && vtx_next <= index_segment_close[segment])
          fail($sformatf("case %s: index burst at 0x%010h before vertex line %0d closed its bank (%0d records)", case_name,
                         first, index_segment_close[segment], index_segment_records[segment]));
      end
    end
  endtask

  // Count the index banks that are closed and still wait for write responses
  task automatic track_index_banks();
    int busy;
    while (answers_checked < memory.answered_log.size()) begin
      logic [39:0] first;
      int length;
      logic [15:0] first_strobe;
      logic [15:0] last_strobe;
      first = memory.answered_log[answers_checked].address;
      length = memory.answered_log[answers_checked].length;
      first_strobe = memory.answered_log[answers_checked].first_strobe;
      last_strobe = memory.answered_log[answers_checked].last_strobe;
      if (memory.answered_log[answers_checked].interrupted)
        length = -1;
      answers_checked++;
      for (int beat = 0; beat <= length; beat++) begin
        logic [15:0] strobe;
        strobe = beat == 0 ? first_strobe : beat == length ? last_strobe : 16'hffff;
        for (int half = 0; half < 2; half++) begin
          logic [39:0] address;
          int record;
          address = first + 40'(16 * beat + 8 * half);
          if (!strobe[8 * half] || !record_of_address.exists(address))
            continue;
          record = record_of_address[address];
          if (record_answered[record])
            continue;
          record_answered[record] = 1'b1;
          bank_answered[record_bank[record]]++;
          if (bank_answered[record_bank[record]] == bank_size[record_bank[record]])
            bank_drained_edge[record_bank[record]] = edge_number;
        end
      end
    end

    // Banks close in order, after their last record and, where a packet closes them, after that packet
    busy = 0;
    while (oldest_busy_bank < bank_count && bank_drained_edge[oldest_busy_bank] != NEVER)
      oldest_busy_bank++;
    for (int bank = oldest_busy_bank; bank < bank_count; bank++) begin
      if (tri_next <= bank_last_record[bank] || (bank_close_line[bank] >= 0 && vtx_next <= bank_close_line[bank]))
        break;
      if (bank_drained_edge[bank] == NEVER)
        busy++;
    end
    if (busy >= 2)
      banks_busy_edge = edge_number;
  endtask

  // Wait for a number of clk edges, watching for a hang
  task automatic wait_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      if (edge_number > watchdog_cycles)
        fail($sformatf("watchdog: %0d clk cycles", edge_number));
    end
  endtask

  function automatic string case_state();
    return $sformatf("case %s: vertex beats %0d/%0d, index beats %0d/%0d, records %0d/%0d, FLUSH done %0d/%0d, bursts %0d, outstanding %0d",
                     case_name, vtx_next, vtx_count, idx_next, idx_count, tri_next, tri_count, flush_done_count,
                     flush_expected, memory.bursts_completed, memory.outstanding);
  endfunction

  function automatic bit case_complete();
    return vtx_next == vtx_count && idx_next == idx_count && tri_next == tri_count && flush_done_count == flush_expected;
  endfunction

  task automatic wait_progress();
    wait_cycles(1);
    if (edge_number - last_transfer_edge > 20000)
      fail($sformatf("no transfer for 20000 cycles; %s", case_state()));
  endtask

  // Decode one vertex from the memory image
  function automatic logic [23:0] stream_bits(input logic [39:0] slot, input int offset, input int width, output bit missing);
    logic [23:0] value;
    value = '0;
    missing = 1'b0;
    for (int bit_number = 0; bit_number < width; bit_number++) begin
      int position;
      logic [39:0] address;
      logic [127:0] data;
      logic [15:0] mask;
      position = offset + bit_number;
      address = slot + 40'(16 * (1 + position / 128));
      void'(memory.read_line(address, data, mask));
      if (!mask[(position % 128) / 8])
        missing = 1'b1;
      value[bit_number] = data[position % 128];
    end
    return value;
  endfunction

  function automatic logic [23:0] widen(input logic [23:0] delta, input int width);
    logic [23:0] value;
    value = delta;
    for (int i = width; i < 24; i++)
      value[i] = width > 0 ? delta[width - 1] : 1'b0;
    return value;
  endfunction

  function automatic string decode_vertex(input logic [39:0] base, input int number, input logic [71:0] expected);
    logic [39:0] slot;
    logic [127:0] header;
    logic [15:0] mask;
    logic [71:0] value;
    int count;
    int wx;
    int wy;
    int wz;
    int place;
    slot = base + 40'(160 * (number / 16));
    place = number % 16;
    void'(memory.read_line(slot, header, mask));
    if (mask != 16'hffff)
      return $sformatf("vertex %0d of stream 0x%010h: block header at 0x%010h not written (bytes %04h)", number, base, slot, mask);
    count = int'(header[76:72]);
    wx = int'(header[81:77]);
    wy = int'(header[86:82]);
    wz = int'(header[91:87]);
    if (header[127:92] != '0 || count < 1 || count > 16 || wx > 24 || wy > 24 || wz > 24)
      return $sformatf("block at 0x%010h has a bad header %032h", slot, header);
    if (place >= count)
      return $sformatf("vertex %0d of stream 0x%010h: block at 0x%010h holds %0d vertices", number, base, slot, count);
    value = header[71:0];
    if (place > 0) begin
      int offset;
      bit missing_x;
      bit missing_y;
      bit missing_z;
      logic [23:0] dx;
      logic [23:0] dy;
      logic [23:0] dz;
      offset = (place - 1) * (wx + wy + wz);
      dx = widen(stream_bits(slot, offset, wx, missing_x), wx);
      dy = widen(stream_bits(slot, offset + wx, wy, missing_y), wy);
      dz = widen(stream_bits(slot, offset + wx + wy, wz, missing_z), wz);
      if (missing_x || missing_y || missing_z)
        return $sformatf("vertex %0d of stream 0x%010h: deltas in bytes not written", number, base);
      value = {header[71:48] + dz, header[47:24] + dy, header[23:0] + dx};
    end
    if (value != expected)
      return $sformatf("vertex %0d of stream 0x%010h decodes to %018h, expected %018h (block at 0x%010h, %0d vertices, widths %0d %0d %0d)",
                       number, base, value, expected, slot, count, wx, wy, wz);
    return "";
  endfunction

  // Check the shape of every burst into the running case's image
  function automatic string check_bursts();
    foreach (memory.burst_log[i]) begin
      logic [39:0] first;
      logic [39:0] last;
      logic [39:0] slot;
      bit found;
      first = memory.burst_log[i].address;
      last = first + 40'(16 * memory.burst_log[i].length);
      if (!memory.final_mask.exists(first))
        continue;
      found = 1'b0;
      for (int k = 0; k < 10 && !found; k++) begin
        if (position_slot.exists(first - 40'(16 * k))) begin
          slot = first - 40'(16 * k);
          found = 1'b1;
        end
      end
      if (found) begin
        logic [127:0] header;
        logic [15:0] mask;
        int words;
        void'(memory.read_line(slot, header, mask));
        words = 1 + ((int'(header[76:72]) - 1) * (int'(header[81:77]) + int'(header[86:82]) + int'(header[91:87])) + 127) / 128;
        if (last >= slot + 40'(16 * words))
          return $sformatf("position burst at 0x%010h with awlen %0d runs past its %0d-word block at 0x%010h", first,
                           memory.burst_log[i].length, words, slot);
        if (first != slot && first[11:0] != 12'h000)
          return $sformatf("position burst at 0x%010h starts inside its block at 0x%010h", first, slot);
        if (last != slot + 40'(16 * (words - 1)) && last[11:0] != 12'hff0)
          return $sformatf("position burst at 0x%010h with awlen %0d ends inside its block at 0x%010h", first,
                           memory.burst_log[i].length, slot);
      end else if (memory.burst_log[i].length > 7) begin
        return $sformatf("index burst at 0x%010h has %0d beats", first, memory.burst_log[i].length + 1);
      end
    end
    return "";
  endfunction

  // Final checks of a case run in full
  task automatic finish_case();
    string fault;
    int waited;

    // Wait for stat_idle
    waited = 0;
    while (!stat_idle) begin
      wait_cycles(1);
      waited++;
      if (waited > 2000)
        fail($sformatf("case %s: stat_idle still low 2000 cycles after the last FLUSH; %s", case_name, case_state()));
    end
    case_running = 1'b0;

    // Hold idle with no traffic
    repeat (64) begin
      wait_cycles(1);
      if (!stat_idle || tri_valid || axi_awvalid || axi_wvalid)
        fail($sformatf("case %s: activity after stat_idle rose", case_name));
    end
    if (stat_error != error_expected)
      fail($sformatf("case %s: stat_error %b, expected %b", case_name, stat_error, error_expected));
    if (image_at_last_flush != "")
      fail($sformatf("case %s: memory image at the last stat_flush_done: %s", case_name, image_at_last_flush));
    fault = memory.check_drained();
    if (fault != "")
      fail($sformatf("case %s: %s", case_name, fault));
    fault = memory.check_image();
    if (fault != "")
      fail($sformatf("case %s: memory image: %s", case_name, fault));
    fault = check_bursts();
    if (fault != "")
      fail($sformatf("case %s: %s", case_name, fault));
    for (int line = 0; line < qvtx_count; line++) begin
      fault = decode_vertex(qvtx_lines[line][131:92], int'(qvtx_lines[line][91:72]), qvtx_lines[line][71:0]);
      if (fault != "")
        fail($sformatf("case %s: decode: %s", case_name, fault));
    end
    $display("vpc_tb: case %s passed at clk edge %0d: %0d records, %0d memory lines, %0d vertices decoded, %0d bursts, stat_error %b",
             case_name, edge_number, tri_count, mem_count, qvtx_count, memory.bursts_completed, stat_error);
    $display("vpc_tb: case %s: stat_idle rose with the ports quiet after %0d FLUSH pulses in the run so far", case_name,
             idle_rise_checked);
    if (check_latency)
      $display("vpc_tb: case %s: %0d records within the latency bound, longest %0d cycles", case_name, latency_checked,
               latency_max);
  endtask

  task automatic start_case();
    @(negedge clk);
    case_running = 1'b1;
    last_transfer_edge = edge_number;
  endtask

  task automatic complete_case();
    while (!case_complete())
      wait_progress();
    finish_case();
  endtask

  task automatic run_case(input string name);
    load_case(name);
    start_case();
    complete_case();
  endtask

  // Position of a vertex of the limit run, x and y in 1/256 pixel and z in sixteenths
  // Most blocks repeat one vertex and take one word. Sample blocks, the tail and the second stream vary.
  function automatic void limit_position(input bit second, input int number, output int x, output int y,
                                         output int sixteenths);
    int block;
    int place;
    bit varied;
    block = number / 16;
    place = number % 16;
    varied = second || block >= LIMIT_BULK_BATCHES || block % LIMIT_SAMPLE_EVERY == LIMIT_SAMPLE_EVERY / 2;
    if (second)
      block += LIMIT_SECOND_OFFSET;
    x = 256 * (block % 16384);
    y = 256 * ((3 * block) % 16384);
    sixteenths = block % 9;

    // Put the vertices of a varied block on a parabola, so that no three are in line
    if (varied) begin
      x += 256 * place;
      y += 32 * place * place;
      sixteenths += place % 8;
    end
  endfunction

  // Quantize z = sixteenths / 16, rounding the exact product to nearest even
  function automatic logic [23:0] limit_depth(input int sixteenths);
    longint product;
    longint quotient;
    longint remainder;
    product = longint'(sixteenths) * ((longint'(1) << 24) - 1);
    quotient = product >>> 4;
    remainder = product & 15;
    if (remainder > 8 || (remainder == 8 && quotient[0]))
      quotient++;
    return 24'(quotient);
  endfunction

  // Single-precision bits of value * 2^-shift, for a value below 2^24
  function automatic logic [31:0] limit_float(input int value, input int shift);
    int top;
    if (value == 0)
      return '0;
    top = 0;
    for (int i = 0; i < 24; i++) begin
      if ((value >> i) != 0)
        top = i;
    end
    return {1'b0, 8'(127 + top - shift), 23'((value << (23 - top)) & 32'h7f_ffff)};
  endfunction

  function automatic logic [71:0] limit_vertex(input bit second, input int number);
    int x;
    int y;
    int sixteenths;
    limit_position(second, number, x, y, sixteenths);
    return {limit_depth(sixteenths), 24'(y), 24'(x)};
  endfunction

  // Vertex port beat of the limit run as {vtx_cfg, vtx_last, vtx_data}
  function automatic logic [97:0] limit_vertex_beat(input int beat);
    logic [95:0] packet;
    bit second;
    int number;
    int x;
    int y;
    int sixteenths;
    bit last;
    packet = '0;
    if (beat == 0 || beat == LIMIT_FIRST_VERTICES + 2) begin
      packet[95:92] = 4'(OPCODE_POS_BASE);
      packet[39:0] = beat == 0 ? LIMIT_FIRST_BASE : LIMIT_SECOND_BASE;
      return {2'b10, packet};
    end
    if (beat == 1) begin
      packet[95:92] = 4'(OPCODE_IDX_BASE);
      packet[39:0] = LIMIT_INDEX_BASE;
      return {2'b10, packet};
    end
    if (beat == LIMIT_VERTEX_BEATS - 1) begin
      packet[95:92] = 4'(OPCODE_FLUSH);
      return {2'b10, packet};
    end
    second = beat > LIMIT_FIRST_VERTICES + 2;
    number = second ? beat - LIMIT_FIRST_VERTICES - 3 : beat - 2;
    limit_position(second, number, x, y, sixteenths);
    if (second || number < LIMIT_NUMBERS - 32)
      last = number % 16 == 15;
    else
      last = number inside {LIMIT_NUMBERS - 21, LIMIT_NUMBERS - 9, LIMIT_NUMBERS + 7, LIMIT_NUMBERS + 23};
    return {1'b0, last, limit_float(sixteenths, 4), limit_float(y, 8), limit_float(x, 8)};
  endfunction

  // First vertex number and size of each batch
  function automatic void limit_batch_span(input int batch, output int first, output int size);
    first = 16 * batch;
    size = 16;
    case (batch - LIMIT_BULK_BATCHES)
      0: begin
        first = LIMIT_NUMBERS - 32;
        size = 12;
      end
      1: begin
        first = LIMIT_NUMBERS - 20;
        size = 12;
      end
      2: first = LIMIT_NUMBERS - 8;
      3: first = LIMIT_NUMBERS + 8;
      4: first = 0;
      5: first = 16;
      default: ;
    endcase
  endfunction

  function automatic int limit_triangle_count(input int batch);
    if (batch < LIMIT_BULK_BATCHES)
      return batch % LIMIT_SAMPLE_EVERY == LIMIT_SAMPLE_EVERY / 2 ? 2 : 1;
    case (batch - LIMIT_BULK_BATCHES)
      0, 1: return 3;
      2: return 7;
      4: return 4;
      default: return 2;
    endcase
  endfunction

  function automatic logic [17:0] triple(input int i0, input int i1, input int i2);
    return {6'(i2), 6'(i1), 6'(i0)};
  endfunction

  // Batch-local indices of each triangle
  // In the batch that straddles 2^20, local index 8 is vertex 2^20, so its triangles 2, 4 and 5 are culled.
  function automatic logic [17:0] limit_triangle(input int batch, input int triangle);
    if (batch < LIMIT_BULK_BATCHES) begin
      if (limit_triangle_count(batch) == 1)
        return triple(0, 0, 0);
      return triangle == 0 ? triple(0, 5, 15) : triple(9, 4, 2);
    end
    case ((batch - LIMIT_BULK_BATCHES) * 8 + triangle)
      0: return triple(0, 1, 2);
      1: return triple(3, 11, 7);
      2: return triple(10, 9, 8);
      8: return triple(0, 1, 2);
      9: return triple(11, 4, 6);
      10: return triple(5, 6, 7);
      16: return triple(0, 1, 2);
      17: return triple(7, 5, 6);
      18: return triple(6, 7, 8);
      19: return triple(3, 4, 5);
      20: return triple(8, 9, 10);
      21: return triple(15, 0, 1);
      22: return triple(5, 7, 6);
      24: return triple(0, 1, 2);
      25: return triple(15, 14, 13);
      32: return triple(0, 1, 2);
      33: return triple(3, 2, 1);
      34: return triple(15, 8, 0);
      35: return triple(4, 5, 6);
      40: return triple(0, 1, 2);
      default: return triple(15, 14, 13);
    endcase
  endfunction

  // Smallest two's complement width that holds a delta
  function automatic int delta_width(input logic [23:0] delta);
    logic [23:0] magnitude;
    int width;
    if (delta == 0)
      return 0;
    magnitude = delta[23] ? ~delta : delta;
    width = 1;
    for (int i = 0; i < 23; i++) begin
      if (magnitude[i])
        width = i + 2;
    end
    return width;
  endfunction

  // Compress the block in block_vertices into packed_words, returning its word count
  function automatic int pack_block(input int count);
    int width [3];
    int position;
    logic [23:0] delta;
    foreach (packed_words[i]) packed_words[i] = '0;
    for (int c = 0; c < 3; c++) begin
      width[c] = 0;
      for (int k = 1; k < count; k++) begin
        delta = block_vertices[k][24*c +: 24] - block_vertices[0][24*c +: 24];
        if (delta_width(delta) > width[c])
          width[c] = delta_width(delta);
      end
    end
    packed_words[0] = {36'h0, 5'(width[2]), 5'(width[1]), 5'(width[0]), 5'(count), block_vertices[0]};
    position = 0;
    for (int k = 1; k < count; k++) begin
      for (int c = 0; c < 3; c++) begin
        delta = block_vertices[k][24*c +: 24] - block_vertices[0][24*c +: 24];
        for (int i = 0; i < width[c]; i++) begin
          packed_words[1 + position / 128][position % 128] = delta[i];
          position++;
        end
      end
    end
    return 1 + (position + 127) / 128;
  endfunction

  // Add one index record to the expected image, beside the other record of its line
  function automatic void expect_record(input logic [39:0] address, input logic [63:0] record);
    logic [39:0] line;
    logic [15:0] mask;
    logic [127:0] data;
    line = {address[39:4], 4'h0};
    mask = '0;
    data = '0;
    if (memory.final_mask.exists(line)) begin
      mask = memory.final_mask[line];
      data = memory.final_data[line];
    end
    if (address[3]) begin
      mask[15:8] = 8'hff;
      data[127:64] = record;
    end else begin
      mask[7:0] = 8'hff;
      data[63:0] = record;
    end
    memory.expect_line(line, mask, data);
  endfunction

  function automatic logic [63:0] fold_digest(input logic [63:0] digest, input logic [63:0] word);
    return (digest ^ word) * FNV_PRIME;
  endfunction

  // Sum the digests of the lines written, so that the order of the lines does not matter
  function automatic logic [63:0] image_digest(output int lines);
    logic [63:0] total;
    total = '0;
    lines = 0;
    foreach (memory.image_mask[address]) begin
      logic [63:0] digest;
      digest = fold_digest(FNV_OFFSET, {24'd0, address});
      digest = fold_digest(digest, {48'd0, memory.image_mask[address]});
      digest = fold_digest(digest, memory.image_data[address][63:0]);
      digest = fold_digest(digest, memory.image_data[address][127:64]);
      total += digest;
      lines++;
    end
    return total;
  endfunction

  // Read the reference model's results of the limit run
  task automatic load_limit_model();
    string folder;
    folder = {case_root, "/limit"};
    foreach (model_summary[i]) model_summary[i] = '1;
    foreach (model_records[i]) model_records[i] = '1;
    foreach (model_map[i]) model_map[i] = '1;
    $readmemh({folder, "/digest.hex"}, model_summary);
    $readmemh({folder, "/tri.hex"}, model_records);
    $readmemh({folder, "/trimap.hex"}, model_map);
    foreach (model_summary[i]) begin
      if (model_summary[i] === '1 || $isunknown(model_summary[i]))
        fail($sformatf("case limit: no readable model results in %s/digest.hex", folder));
    end
  endtask

  // Hold the bench's own expectations to the model's, so that the design is compared with both
  task automatic compare_limit_model();
    if (int'(model_summary[0]) != LIMIT_VERTEX_BEATS || int'(model_summary[1]) != idx_count)
      fail($sformatf("case limit: the model ran %0d vertex and %0d index beats, the bench offers %0d and %0d",
                     model_summary[0], model_summary[1], LIMIT_VERTEX_BEATS, idx_count));
    if (model_records[tri_count] !== '1 || (tri_count > 0 && model_records[tri_count - 1][127:125] !== 3'b000))
      fail($sformatf("case limit: the model's tri.hex does not hold the bench's %0d records", tri_count));
    for (int record = 0; record < tri_count; record++) begin
      if (model_records[record] !== tri_records[record] || model_map[record] !== tri_map[record])
        fail($sformatf("case limit: record %0d is %032h (index beat %0d) in the model, %032h (index beat %0d) in the bench",
                       record, model_records[record], model_map[record], tri_records[record], tri_map[record]));
    end
    if (int'(model_summary[4]) != mem_count || model_summary[6] != 64'(error_expected))
      fail($sformatf("case limit: the model writes %0d memory lines and ends with stat_error %0h, the bench expects %0d and %0h",
                     model_summary[4], model_summary[6], mem_count, error_expected));
    $display("vpc_tb: case limit: the bench's %0d records, %0d memory lines and stat_error agree with the reference model",
             tri_count, mem_count);
  endtask

  // Expected records, memory image and decoded vertices of the limit run
  task automatic load_limit();
    int lines;
    int beat;
    logic [39:0] record_address;
    case_name = "limit";
    load_limit_model();
    flush_expected = 1;
    flush_line[1] = LIMIT_VERTEX_BEATS - 1;
    foreach (flush_first_take[i]) flush_first_take[i] = NEVER;
    error_expected = 4'b1000;
    error_allowed = '0;
    tri_count = 0;
    beat = 0;
    record_address = LIMIT_INDEX_BASE;

    // Apply the cull rules with the reset scissor and raster state
    for (int batch = 0; batch < LIMIT_BATCHES; batch++) begin
      int first;
      int size;
      limit_batch_span(batch, first, size);
      for (int triangle = 0; triangle < limit_triangle_count(batch); triangle++) begin
        logic [17:0] indices;
        int number [3];
        logic [71:0] vertex [3];
        int x [3];
        int y [3];
        longint area;
        int x_low;
        int x_high;
        int y_low;
        int y_high;
        logic [23:0] z_low;
        logic [23:0] z_high;
        bit beyond;
        indices = limit_triangle(batch, triangle);
        beyond = 1'b0;
        for (int corner = 0; corner < 3; corner++) begin
          number[corner] = first + int'(indices[6*corner +: 6]);
          vertex[corner] = limit_vertex(batch >= LIMIT_FIRST_BATCHES, number[corner]);
          x[corner] = int'($signed(vertex[corner][23:0]));
          y[corner] = int'($signed(vertex[corner][47:24]));
          beyond |= number[corner] >= LIMIT_NUMBERS;
          if (int'(indices[6*corner +: 6]) >= size)
            fail($sformatf("case limit: batch %0d triangle %0d names index %0d of %0d", batch, triangle,
                           indices[6*corner +: 6], size));
        end
        area = longint'(x[1] - x[0]) * longint'(y[2] - y[0]) - longint'(x[2] - x[0]) * longint'(y[1] - y[0]);
        x_low = x[0];
        x_high = x[0];
        y_low = y[0];
        y_high = y[0];
        z_low = vertex[0][71:48];
        z_high = vertex[0][71:48];
        for (int corner = 1; corner < 3; corner++) begin
          if (x[corner] < x_low)
            x_low = x[corner];
          if (x[corner] > x_high)
            x_high = x[corner];
          if (y[corner] < y_low)
            y_low = y[corner];
          if (y[corner] > y_high)
            y_high = y[corner];
          if (vertex[corner][71:48] < z_low)
            z_low = vertex[corner][71:48];
          if (vertex[corner][71:48] > z_high)
            z_high = vertex[corner][71:48];
        end
        if (beyond)
          limit_triangles_beyond++;
        if (!beyond && area != 0 && x_high >= 0 && x_low < SCISSOR_FULL && y_high >= 0 && y_low < SCISSOR_FULL) begin
          if (tri_count + 1 >= MAX_LINES)
            fail("case limit: more survivors than the bench's record table holds");
          tri_records[tri_count] = {3'b000, z_high, z_low, record_address[39:3],
                                    10'((y_high < SCISSOR_FULL ? y_high : SCISSOR_FULL - 1) >>> 13),
                                    10'((x_high < SCISSOR_FULL ? x_high : SCISSOR_FULL - 1) >>> 13),
                                    10'((y_low > 0 ? y_low : 0) >>> 13), 10'((x_low > 0 ? x_low : 0) >>> 13)};
          tri_map[tri_count] = 32'(beat);
          expect_record(record_address, {3'b000, area > 0, 20'(number[2]), 20'(number[1]), 20'(number[0])});
          record_address += 40'd8;
          tri_count++;
        end
        beat++;
      end
    end
    idx_count = beat;

    // Compress every block of both streams into the expected image
    position_slot.delete();
    qvtx_count = 0;
    lines = 0;
    for (int stream = 0; stream < 2; stream++) begin
      int vertices;
      logic [39:0] base;
      vertices = stream == 0 ? LIMIT_FIRST_VERTICES : LIMIT_SECOND_VERTICES;
      base = stream == 0 ? LIMIT_FIRST_BASE : LIMIT_SECOND_BASE;
      for (int block = 0; 16 * block < vertices; block++) begin
        int count;
        int words;
        logic [39:0] slot;
        count = vertices - 16 * block < 16 ? vertices - 16 * block : 16;
        for (int place = 0; place < count; place++)
          block_vertices[place] = limit_vertex(stream == 1, 16 * block + place);
        words = pack_block(count);
        slot = base + 40'(160) * 40'(block);
        position_slot[slot] = 1'b1;
        for (int word = 0; word < words; word++)
          memory.expect_line(slot + 40'(16 * word), 16'hffff, packed_words[word]);
        lines += words;

        // Decode every vertex of the blocks with deltas, and the ends of a share of the others
        for (int place = 0; place < count; place++) begin
          int number;
          number = 16 * block + place;
          if (number >= LIMIT_NUMBERS)
            continue;
          if (words > 1 || (block % LIMIT_DECODE_EVERY == 0 && (place == 0 || place == count - 1))) begin
            if (qvtx_count + 1 >= MAX_LINES)
              fail("case limit: more vertices to decode than the bench's table holds");
            qvtx_lines[qvtx_count] = {base, 20'(number), block_vertices[place]};
            qvtx_count++;
          end
        end
      end
    end
    mem_count = lines + (tri_count + 1 + int'(LIMIT_INDEX_BASE[3])) / 2;
    $display("vpc_tb: case limit: %0d vertex beats in %0d batches, %0d index beats, %0d records, %0d triangles naming 2^20 or more, %0d position words, %0d vertices to decode",
             LIMIT_VERTEX_BEATS, LIMIT_BATCHES, idx_count, tri_count, limit_triangles_beyond, lines, qvtx_count);
    compare_limit_model();
  endtask

  // Offer the beats of the limit run back to back
  task automatic offer_limit_vertex();
    logic [97:0] beat;
    if (limit_vertex_next < LIMIT_VERTEX_BEATS) begin
      beat = limit_vertex_beat(limit_vertex_next);
      vtx_valid = 1'b1;
      vtx_cfg = beat[97];
      vtx_last = beat[96];
      vtx_data = beat[95:0];
    end else begin
      vtx_valid = 1'b0;
    end
  endtask

  task automatic offer_limit_triangle();
    if (limit_batch_next < LIMIT_BATCHES) begin
      idx_valid = 1'b1;
      idx_last = limit_triangle_next == limit_triangle_count(limit_batch_next) - 1;
      idx_data = limit_triangle(limit_batch_next, limit_triangle_next);
    end else begin
      idx_valid = 1'b0;
    end
  endtask

  // Final checks of the limit run beyond those of a case
  task automatic finish_limit();
    string fault;
    int cycles;
    int lines;
    logic [63:0] digest;

    // Compare the beats taken and the image written with the reference model's
    if (limit_vertex_taken != int'(model_summary[0]) || limit_vertex_digest != model_summary[2])
      fail($sformatf("case limit: %0d vertex beats taken with digest %016h, the model ran %0d with %016h", limit_vertex_taken,
                     limit_vertex_digest, model_summary[0], model_summary[2]));
    if (limit_index_taken != int'(model_summary[1]) || limit_index_digest != model_summary[3])
      fail($sformatf("case limit: %0d index beats taken with digest %016h, the model ran %0d with %016h", limit_index_taken,
                     limit_index_digest, model_summary[1], model_summary[3]));
    digest = image_digest(lines);
    if (lines != int'(model_summary[4]) || digest != model_summary[5])
      fail($sformatf("case limit: image of %0d lines with digest %016h, the model's has %0d with %016h", lines, digest,
                     model_summary[4], model_summary[5]));
    if (64'(stat_error) != model_summary[6])
      fail($sformatf("case limit: stat_error %b, the model ends with %0h", stat_error, model_summary[6]));
    $display("vpc_tb: case limit: beats taken, %0d records and the image of %0d lines (digest %016h) match the reference model",
             tri_count, lines, digest);
    for (int number = LIMIT_NUMBERS; number < LIMIT_FIRST_VERTICES; number++) begin
      fault = decode_vertex(LIMIT_FIRST_BASE, number, limit_vertex(1'b0, number));
      if (fault != "")
        fail($sformatf("case limit: decode: %s", fault));
    end
    $display("vpc_tb: case limit: %0d vertices numbered 2^20 or more decoded from their slots",
             LIMIT_FIRST_VERTICES - LIMIT_NUMBERS);
    if (limit_error_rise < 0)
      fail("case limit: stat_error[3] did not rise");
    $display("vpc_tb: case limit: stat_error[3] rose %0d cycles after the first triangle naming 2^20 or more was taken",
             limit_error_rise - limit_error_take);
    cycles = limit_first_end - limit_first_take + 1;
    $display("vpc_tb: case limit: %0d vertices of the first stream taken in %0d cycles, %0d per mille",
             LIMIT_FIRST_VERTICES, cycles, int'((longint'(1000) * LIMIT_FIRST_VERTICES) / cycles));
  endtask

  // Run the limit test in a process of its own. Compiled into the main sequence, its code slowed the other
  // runs by about a quarter in Verilator.
  initial begin
    wait (limit_requested);
    load_limit();
    limit_running = 1'b1;
    last_transfer_edge = edge_number;
    while (!(limit_vertex_next == LIMIT_VERTEX_BEATS && limit_batch_next == LIMIT_BATCHES && tri_next == tri_count
             && flush_done_count == flush_expected))
      wait_progress();
    finish_case();
    finish_limit();
    limit_running = 1'b0;
    limit_requested = 1'b0;
  end

  // Wait for a write burst under way once a share of the vertex beats are in
  task automatic wait_mid_burst(input int percent);
    while (!(memory.burst_in_progress && vtx_next >= (vtx_count * percent) / 100)) begin
      wait_progress();
      if (case_complete())
        fail($sformatf("case %s ended before a write burst was under way", case_name));
    end
  endtask

  // Apply a reset for twelve clk cycles
  task automatic assert_reset(input int kind);
    if (kind != RESET_FABRIC) begin
      case_running = 1'b0;
      @(negedge clk);
      rst_n = 1'b0;
      pt_check_from = NEVER;
      flush_waiting = 1'b0;
      quiet_hold = 1'b0;
      foreach (flush_first_take[i]) flush_first_take[i] = NEVER;
      memory.case_interrupted = 1'b1;
    end
    if (kind != RESET_COMPUTE) begin
      @(negedge aclk);
      aresetn = 1'b0;
    end
    resets_applied++;
    memory.rewrite_allowed = 1'b1;
    $display("vpc_tb: %s reset at clk edge %0d; %s",
             kind == RESET_COMPUTE ? "compute" : kind == RESET_FABRIC ? "fabric" : "compute and fabric", edge_number, case_state());
    wait_cycles(12);
  endtask

  // Release a reset, with the next case presented from the first cycle after it
  task automatic release_reset(input int kind);
    if (kind != RESET_COMPUTE) begin
      @(negedge aclk);
      aresetn = 1'b1;
    end
    if (kind != RESET_FABRIC) begin
      case_running = 1'b1;
      offer_first = 1'b1;
      first_access_check = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      pt_check_from = edge_number + 4;
      last_transfer_edge = edge_number;
    end
    $display("vpc_tb: reset released at clk edge %0d", edge_number);
  endtask

  // Reset in mid-traffic or in the middle of a burst, and abandon the case, whose image may stand in part
  task automatic interrupt_case(input int kind, input bit mid_burst, input bit hold_tiler, input int percent);
    if (mid_burst) begin
      wait_mid_burst(percent);
    end else begin
      while (vtx_next < (vtx_count * percent) / 100 || tri_next == 0) begin
        wait_progress();
        if (case_complete())
          fail($sformatf("case %s ended before the reset", case_name));
      end
    end

    // Stall the tiler so that the cull pipeline is full at the reset
    if (hold_tiler) begin
      tri_hold_low = 1'b1;
      wait_cycles(24);
    end
    assert_reset(kind);
    memory.retire_expected();
  endtask

  // Shift with scan_en high, which scrambles the state, then reset both domains
  task automatic scan_then_reset(input int cycles);
    case_running = 1'b0;
    monitors_on = 1'b0;
    memory.checks_on = 1'b0;
    memory.hold_ready = 1'b1;
    @(negedge clk);
    scan_en = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      scan_in = 16'(draw_pt());
    end
    scan_en = 1'b0;
    $display("vpc_tb: %0d cycles of scan shift ended at clk edge %0d; %s", cycles, edge_number, case_state());
    assert_reset(RESET_BOTH);
    memory.retire_expected();
    memory.hold_ready = 1'b0;
    monitors_on = 1'b1;
    memory.checks_on = 1'b1;
  endtask

  // Wait until the vertex port has been held for 200 cycles in a row
  task automatic hold_until_vertex_stall();
    int held;
    held = 0;
    while (held < 200) begin
      wait_cycles(1);
      held = vtx_valid && !vtx_ready ? held + 1 : 0;
      if (edge_number - last_transfer_edge > 10000)
        fail($sformatf("no transfer for 10000 cycles while AXI is held; %s", case_state()));
      if (vtx_next == vtx_count)
        fail($sformatf("case %s: every vertex beat was taken while AXI was held", case_name));
    end
    $display("vpc_tb: case %s: vertex port stalled behind the held AXI port at clk edge %0d, vertex beat %0d",
             case_name, edge_number, vtx_next);
  endtask

  // Power-on reset of both domains
  task automatic power_on_reset();
    rst_n = 1'b0;
    aresetn = 1'b0;
    repeat (10) @(posedge aclk);
    @(negedge aclk);
    aresetn = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    pt_check_from = edge_number + 4;
    monitors_on = 1'b1;
    memory.checks_on = 1'b1;
  endtask

  // Test selection
  task automatic configure();
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("case=%s", case_override));
    void'($value$plusargs("vrf_depth=%d", vrf_depth));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    vtx_random = next_random(32'h9e37_79b9 ^ 32'(seed));
    idx_random = next_random(32'h85eb_ca6b ^ 32'(seed));
    tri_random = next_random(32'hc2b2_ae35 ^ 32'(seed));
    pt_random = next_random(32'h27d4_eb2f ^ 32'(seed));
    memory.random_state = next_random(32'h1656_67b1 ^ 32'(seed));
    $display("vpc_tb: test %s, seed %0d, clk %.3f ns, aclk %.3f ns, VRF_DEPTH %0d assumed", test_name, seed, clk_period_ns,
             aclk_period_ns, vrf_depth);
  endtask

  task automatic set_stalls(input int vtx_gap, input int idx_gap, input int tri_ready_share, input int aw_ready_share,
                            input int w_ready_share, input int response_delay);
    vtx_gap_percent = vtx_gap;
    idx_gap_percent = idx_gap;
    void'($value$plusargs("vtx_gap=%d", vtx_gap_percent));
    void'($value$plusargs("idx_gap=%d", idx_gap_percent));
    tri_ready_percent = tri_ready_share;
    memory.aw_ready_percent = aw_ready_share;
    memory.w_ready_percent = w_ready_share;
    memory.response_delay_max = response_delay;
    check_latency = tri_ready_share == 100 && aw_ready_share == 100 && w_ready_share == 100 && response_delay == 0;
  endtask

  // Fabric resets in mid-traffic, the first in the middle of a burst, after an error response
  task automatic fabric_resets();
    memory.error_burst = memory.bursts_completed + 1;
    error_allowed |= 4'b0100;
    while (!stat_error[2]) begin
      wait_cycles(1);
      if (case_complete())
        fail($sformatf("case %s: stat_error[2] did not rise after an error response (%0d sent)", case_name,
                       memory.errors_sent));
    end
    wait_mid_burst(25);
    assert_reset(RESET_FABRIC);
    release_reset(RESET_FABRIC);
    for (int waited = 0; stat_error[2]; waited++) begin
      wait_cycles(1);
      if (waited > 200)
        fail("stat_error[2] still set 200 cycles after the fabric reset");
    end
    error_allowed = error_expected;
    while (vtx_next < (vtx_count * 2) / 3) begin
      wait_cycles(1);
      if (case_complete())
        fail($sformatf("case %s ended before the second fabric reset", case_name));
    end
    assert_reset(RESET_FABRIC);
    release_reset(RESET_FABRIC);
  endtask

  initial begin
    configure();
    power_on_reset();
    case (test_name)
      "workload", "ring": begin
        set_stalls(0, 0, 100, 100, 100, 0);
        measure_rates = 1'b1;
        run_case(test_name);
      end
      "stalls": begin
        set_stalls(20, 20, 70, 70, 70, 12);
        memory.pause_every = 1500;
        memory.pause_length = 400;
        memory.response_pause_from = 700;
        memory.response_pause_length = 300;
        memory.aw_pause_every = 1300;
        memory.aw_pause_length = 200;
        tri_pause_every = 1100;
        tri_pause_length = 120;
        load_case("mixed");
        if (seed % 2 == 0) begin
          memory.error_burst = 3;
          memory.error_response = 2'b11;
          error_expected |= 4'b0100;
          error_allowed |= 4'b0100;
        end
        start_case();
        complete_case();

        // Queue bursts of one beat behind the same stalls
        load_case("narrow");
        if (seed % 2 == 0) begin
          error_expected |= 4'b0100;
          error_allowed |= 4'b0100;
        end
        start_case();
        complete_case();
      end
      "cull", "draws": begin
        set_stalls(test_name == "draws" ? 10 : 0, test_name == "draws" ? 10 : 0, 100, 100, 100, 0);
        quiet_after_flush = 1'b1;
        run_case(test_name);
        if (test_name == "cull") begin
          run_case("area");
          run_case("convert");
        end
      end
      "instep": begin
        set_stalls(0, 0, 100, 100, 100, 0);
        index_mode = INDEX_IN_STEP;
        run_case("instep");
        run_case("draws");
      end
      "nocull": begin
        set_stalls(0, 0, 100, 100, 100, 0);
        check_latency = 1'b0;
        run_case("nocull");

        // Short draws behind long AXI pauses, each batch's triangles after the vertices of the next batch
        assert_reset(RESET_BOTH);
        memory.pause_every = 400;
        memory.pause_length = 200;
        memory.response_pause_from = 250;
        memory.response_pause_length = 100;
        index_mode = INDEX_BEHIND;
        base_pause_cycles = 300;
        load_case("draws");
        release_reset(RESET_BOTH);
        complete_case();

        // Hold the AXI port until both position banks and the block queue are full and the vertex port stalls
        assert_reset(RESET_BOTH);
        base_pause_cycles = 0;
        memory.pause_every = 0;
        index_mode = INDEX_FREE;
        load_case("workload");
        release_reset(RESET_BOTH);
        while (vtx_next < 256)
          wait_progress();
        memory.hold_ready = 1'b1;
        hold_until_vertex_stall();
        memory.hold_ready = 1'b0;
        complete_case();

        // Fill both position banks behind a held AXI port, then end short draws with POS_BASE
        assert_reset(RESET_BOTH);
        hold_axi_per_flush = 1'b1;
        load_case("reserve");
        memory.hold_ready = 1'b1;
        hold_from_edge = edge_number;
        release_reset(RESET_BOTH);
        complete_case();
      end
      "errors": begin
        set_stalls(0, 0, 100, 100, 100, 0);
        quiet_after_flush = 1'b1;
        index_mode = INDEX_AFTER_BATCH;
        load_case("errors");
        memory.error_burst = 0;
        error_expected |= 4'b0100;
        error_allowed |= 4'b0100;
        start_case();
        complete_case();

        // Clear the response flag alone with a fabric reset
        assert_reset(RESET_FABRIC);
        release_reset(RESET_FABRIC);
        for (int waited = 0; stat_error[2]; waited++) begin
          wait_cycles(1);
          if (waited > 200)
            fail("stat_error[2] still set 200 cycles after the fabric reset");
          if (stat_error[3] !== 1'b1 || stat_error[1:0] !== 2'b11)
            fail($sformatf("stat_error %b after a fabric reset, bits 3, 1 and 0 must stay set", stat_error));
        end
        error_allowed = error_expected & 4'b1011;
        wait_cycles(16);
        if (stat_error !== error_allowed)
          fail($sformatf("stat_error %b after a fabric reset, expected %b", stat_error, error_allowed));

        // Clear every flag with a compute reset, then send the case again with triangles ahead of their vertices
        assert_reset(RESET_COMPUTE);
        quiet_after_flush = 1'b0;
        set_stalls(30, 0, 100, 100, 100, 0);
        index_mode = INDEX_FREE;
        load_case("errors");
        release_reset(RESET_COMPUTE);
        complete_case();
      end
      "reset_compute": begin
        set_stalls(5, 5, 90, 90, 60, 4);
        load_case("reset_a");
        start_case();
        interrupt_case(RESET_COMPUTE, 1'b0, 1'b1, 50);
        load_case("reset_a");
        release_reset(RESET_COMPUTE);
        wait_cycles(8);
        tri_hold_low = 1'b0;
        interrupt_case(RESET_COMPUTE, 1'b1, 1'b0, 25);
        load_case("reset_a");
        release_reset(RESET_COMPUTE);
        interrupt_case(RESET_COMPUTE, 1'b1, 1'b0, 60);
        load_case("reset_b");
        release_reset(RESET_COMPUTE);
        complete_case();
      end
      "reset_fabric": begin
        set_stalls(5, 5, 90, 90, 60, 4);
        load_case("mixed");
        start_case();
        fork
          fabric_resets();
          while (!case_complete())
            wait_progress();
        join
        finish_case();
      end
      "reset_both": begin
        set_stalls(5, 5, 90, 90, 60, 4);
        load_case("reset_a");
        start_case();
        while (vtx_next < vtx_count / 3)
          wait_progress();
        scan_then_reset(48);
        load_case("reset_a");
        release_reset(RESET_BOTH);
        interrupt_case(RESET_BOTH, 1'b1, 1'b0, 25);
        load_case("reset_a");
        release_reset(RESET_BOTH);
        interrupt_case(RESET_BOTH, 1'b1, 1'b0, 60);
        load_case("reset_b");
        release_reset(RESET_BOTH);
        complete_case();
      end
      "limit": begin
        set_stalls(0, 0, 100, 100, 100, 0);
        check_latency = 1'b0;
        limit_requested = 1'b1;
        wait (!limit_requested);
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // Report the sustained rates, which must reach one beat a cycle on both ports
    if (measure_rates) begin
      int triangle_rate;
      int vertex_rate;
      if (!window_done || window_end - window_start < 4096)
        fail($sformatf("steady window of %0d cycles, at least 4096 needed", window_end - window_start));
      $display("vpc_tb: steady window from clk edge %0d to %0d: %0d vertices, %0d triangles", window_start, window_end,
               window_vertices, window_triangles);
      triangle_rate = (1000 * window_triangles) / (window_end - window_start);
      vertex_rate = (1000 * window_vertices) / (window_end - window_start);
      $display("FIGURE triangle_rate_permille %0d", triangle_rate);
      $display("FIGURE vertex_rate_permille %0d", vertex_rate);
      if (triangle_rate < FULL_RATE_PERMILLE || vertex_rate < FULL_RATE_PERMILLE)
        fail($sformatf("case %s: triangle rate %0d and vertex rate %0d per mille, %0d needed", case_name, triangle_rate,
                       vertex_rate, FULL_RATE_PERMILLE));
    end
    $display("vpc_tb: %0d clk cycles, %0d resets, %0d bursts, at most %0d outstanding, %0d beats ahead of their address, %0d bytes written again",
             edge_number, resets_applied, memory.bursts_completed, memory.max_outstanding, memory.beats_ahead_of_address,
             memory.rewritten_bytes);
    $display("vpc_tb: cycles with an offer held: vertex port %0d, index port %0d, tiler port %0d", vtx_held_cycles,
             idx_held_cycles, tri_held_cycles);
    if (deferred_faults != "") begin
      string faults;
      faults = deferred_faults;
      deferred_faults = "";
      fail($sformatf("faults found during the run:%s", faults));
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
