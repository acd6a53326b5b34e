// Stream flush and idle status

module vpc_stream_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       cmd_flush,
  input  logic       block_open,
  input  logic       compress_idle,
  input  logic       index_idle,
  input  logic [3:0] bank_busy,
  input  logic       run,
  output logic       flush_close,
  output logic       flush_done,
  output logic       stream_idle
);

  typedef enum logic [1:0] {
    FLUSH_NONE  = 2'd0,
    FLUSH_FILL  = 2'd1,
    FLUSH_BANKS = 2'd2
  } flush_state_t;

  flush_state_t state;

  // Close both open banks once the packer and the record intake are empty,
  // then wait until every bank has had all of its responses
  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= FLUSH_NONE;
      flush_done <= 1'b0;
    end else begin
      flush_done <= 1'b0;
      case (state)
        FLUSH_NONE: begin
          if (cmd_flush) state <= FLUSH_FILL;
        end
        FLUSH_FILL: begin
          if (compress_idle && index_idle) state <= FLUSH_BANKS;
        end
        FLUSH_BANKS: begin
          if (bank_busy == 4'd0) begin
            state      <= FLUSH_NONE;
            flush_done <= 1'b1;
          end
        end
        default: begin
          state <= FLUSH_NONE;
        end
      endcase
    end
  end

  assign flush_close = state == FLUSH_FILL && compress_idle && index_idle;

  always_ff @(posedge clk) begin
    if (rst) stream_idle <= 1'b0;
    else stream_idle <= state == FLUSH_NONE && !block_open && compress_idle && index_idle && bank_busy == 4'd0 && run;
  end

endmodule
