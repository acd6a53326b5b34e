// Stream clock crossing

module vpc_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         aclk,
  input  logic         arst,

  // Compute side
  input  logic         data_push,
  input  logic [127:0] data_word,
  output logic [4:0]   data_free,
  input  logic         command_push,
  input  logic [41:0]  command_word,
  output logic [2:0]   command_free,
  output logic [5:0]   acked_bursts,
  output logic         run,
  output logic         axi_error,
  output logic         compute_hold,

  // Fabric side
  output logic [4:0]   data_count,
  output logic [127:0] data_head,
  input  logic         data_pop,
  output logic         command_valid,
  output logic [41:0]  command_head,
  input  logic         command_pop,
  input  logic         burst_done,
  input  logic         burst_error,
  input  logic         fabric_idle,
  output logic         fabric_run
);

  // The flags that cross come straight from registers: the compute side's
  // request flag, and bit 1 of the fabric state, which is the acknowledge
  typedef enum logic [1:0] {
    CLK_RUN   = 2'b00,
    CLK_STOP  = 2'b10,
    CLK_ZERO  = 2'b11,
    CLK_LEAVE = 2'b01
  } clk_state_t;

  typedef enum logic [1:0] {
    FABRIC_RUN  = 2'b00,
    FABRIC_STOP = 2'b01,
    FABRIC_ACK  = 2'b10
  } fabric_state_t;

  clk_state_t    clk_state;
  clk_state_t    clk_state_next;
  fabric_state_t fabric_state;
  logic [1:0]    zero_cycles;
  logic          leave_pending;
  logic          leave_pending_next;
  logic          fabric_reset_sync;
  logic          clk_request;
  logic          clk_request_sync;
  logic          fabric_request;
  logic          fabric_request_sync;
  logic          fabric_ack;
  logic          fabric_ack_sync;
  logic          write_clear;
  logic          read_clear;
  logic [5:0]    done_count;
  logic [5:0]    done_gray;
  logic [5:0]    done_gray_sync;
  logic          error_level;
  logic          error_sync;
  logic [2:0]    command_count;

  function automatic logic [5:0] to_gray(input logic [5:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [5:0] from_gray(input logic [5:0] code);
    logic [5:0] value;
    value[5] = code[5];
    for (int i = 4; i >= 0; i--) begin
      value[i] = value[i+1] ^ code[i];
    end
    return value;
  endfunction

  // Data and command FIFOs
  vpc_cdc_fifo #(.WIDTH(128), .DEPTH_LOG2(4)) u_data_fifo (
    .write_clk   (clk),
    .write_clear (write_clear),
    .write_push  (data_push),
    .write_data  (data_word),
    .write_free  (data_free),
    .read_clk    (aclk),
    .read_clear  (read_clear),
    .read_pop    (data_pop),
    .read_count  (data_count),
    .read_data   (data_head)
  );

  vpc_cdc_fifo #(.WIDTH(42), .DEPTH_LOG2(2)) u_command_fifo (
    .write_clk   (clk),
    .write_clear (write_clear),
    .write_push  (command_push),
    .write_data  (command_word),
    .write_free  (command_free),
    .read_clk    (aclk),
    .read_clear  (read_clear),
    .read_pop    (command_pop),
    .read_count  (command_count),
    .read_data   (command_head)
  );

  assign command_valid = command_count != 3'd0;

  // Compute side of the reset handshake. Each side clears its pointers only
  // while the other has stopped using them: the fabric side once it sees the
  // request, the compute side once it sees the acknowledge.
  // A reset puts the side in CLK_STOP. A reset that comes after the request
  // has dropped in CLK_LEAVE keeps it low until the acknowledge has dropped
  // too, so that the acknowledge of the last handshake is never taken for the
  // next. Only a reset of both sides, which includes power-up, clears that
  // memory.
  always_comb begin
    clk_state_next     = clk_state;
    leave_pending_next = leave_pending && fabric_ack_sync;
    case (clk_state)
      CLK_RUN: begin
        if (fabric_request_sync) clk_state_next = CLK_STOP;
      end
      CLK_STOP: begin
        if (fabric_ack_sync && !leave_pending) clk_state_next = CLK_ZERO;
      end
      CLK_ZERO: begin
        if (!fabric_request_sync && zero_cycles == 2'd3) begin
          clk_state_next     = CLK_LEAVE;
          leave_pending_next = 1'b1;
        end
      end
      default: begin
        if (!fabric_ack_sync) clk_state_next = CLK_RUN;
      end
    endcase
    if (rst) clk_state_next = CLK_STOP;
    if (rst && fabric_reset_sync) leave_pending_next = 1'b0;
  end

  always_ff @(posedge clk) begin
    clk_state     <= clk_state_next;
    leave_pending <= leave_pending_next;
    clk_request   <= clk_state_next[1] && !leave_pending_next;
  end

  vpc_sync #(.WIDTH(1)) u_sync_fabric_reset (
    .clk      (clk),
    .async_in (arst),
    .sync_out (fabric_reset_sync)
  );

  // Hold the pointers at zero for a few cycles before the request drops
  always_ff @(posedge clk) begin
    if (rst || clk_state != CLK_ZERO) zero_cycles <= 2'd0;
    else if (zero_cycles != 2'd3) zero_cycles <= zero_cycles + 2'd1;
  end

  assign write_clear = clk_state[0];
  assign run         = clk_state == CLK_RUN;

  vpc_sync #(.WIDTH(1)) u_sync_clk_request (
    .clk      (aclk),
    .async_in (clk_request),
    .sync_out (clk_request_sync)
  );

  // Fabric side of the reset handshake. A fabric reset puts the side in
  // FABRIC_STOP, and keeps it from running until it has acknowledged a request
  // of the compute side.
  always_ff @(posedge aclk) begin
    if (arst) begin
      fabric_state <= FABRIC_STOP;
    end else begin
      case (fabric_state)
        FABRIC_RUN: begin
          if (clk_request_sync) fabric_state <= FABRIC_STOP;
        end
        FABRIC_STOP: begin
          if (clk_request_sync && fabric_idle) fabric_state <= FABRIC_ACK;
        end
        default: begin
          if (!clk_request_sync) fabric_state <= FABRIC_RUN;
        end
      endcase
    end
  end

  // Ask the compute side for a handshake after a fabric reset
  always_ff @(posedge aclk) begin
    if (arst) fabric_request <= 1'b1;
    else if (fabric_state == FABRIC_ACK && clk_request_sync) fabric_request <= 1'b0;
  end

  assign fabric_ack = fabric_state[1];
  assign read_clear = fabric_ack;
  assign fabric_run = fabric_state == FABRIC_RUN && !fabric_request && !arst;

  vpc_sync #(.WIDTH(1)) u_sync_fabric_ack (
    .clk      (clk),
    .async_in (fabric_ack),
    .sync_out (fabric_ack_sync)
  );

  vpc_sync #(.WIDTH(1)) u_sync_fabric_request (
    .clk      (clk),
    .async_in (fabric_request),
    .sync_out (fabric_request_sync)
  );

  // Completed bursts, counted in Gray code
  always_ff @(posedge aclk) begin
    if (fabric_ack) begin
      done_count <= '0;
      done_gray  <= '0;
    end else if (burst_done) begin
      done_count <= done_count + 6'd1;
      done_gray  <= to_gray(done_count + 6'd1);
    end
  end

  vpc_sync #(.WIDTH(6)) u_sync_done (
    .clk      (clk),
    .async_in (done_gray),
    .sync_out (done_gray_sync)
  );

  assign acked_bursts = from_gray(done_gray_sync);

  // Error response level
  always_ff @(posedge aclk) begin
    if (arst || fabric_ack) error_level <= 1'b0;
    else if (burst_error) error_level <= 1'b1;
  end

  vpc_sync #(.WIDTH(1)) u_sync_error (
    .clk      (clk),
    .async_in (error_level),
    .sync_out (error_sync)
  );

  // Sticky error flag, cleared by either reset
  always_ff @(posedge clk) begin
    if (rst || clk_state != CLK_RUN) axi_error <= 1'b0;
    else if (error_sync) axi_error <= 1'b1;
  end

  // Hold the compute ports only for the reset itself. The crossing may still be
  // clearing after it, but the drain pushes nothing before the run flag, so the
  // ports can take traffic from the first cycle after the reset.
  assign compute_hold = rst;

endmodule
