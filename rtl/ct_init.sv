// Initialisation after the core reset and FLUSH.
module ct_init (
  input  logic       clk,
  input  logic       rst_sync_n,

  input  logic       flush_start,
  input  logic       pipeline_idle,

  output logic       core_busy,
  output logic       init_write,
  output logic [7:0] init_bucket,
  output logic       init_keep_limits
);

  typedef enum logic [1:0] {
    INIT_IDLE,
    INIT_WAIT,
    INIT_RUN
  } init_state_t;

  init_state_t state;

  // A flush waits for every accepted request to make its last write (the credit at edge 6).
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state <= INIT_RUN;
      init_bucket <= 8'd0;
      init_keep_limits <= 1'b0;
    end else begin
      case (state)
        INIT_IDLE: begin
          if (flush_start) begin
            state <= INIT_WAIT;
            init_keep_limits <= 1'b1;
          end
        end
        INIT_WAIT: begin
          if (pipeline_idle) begin
            state <= INIT_RUN;
            init_bucket <= 8'd0;
          end
        end
        INIT_RUN: begin
          init_bucket <= init_bucket + 8'd1;
          if (init_bucket == 8'd255) begin
            state <= INIT_IDLE;
          end
        end
        default: begin
          state <= INIT_IDLE;
        end
      endcase
    end
  end

  // The state resets to RUN, so the reset itself holds off the writes.
  assign core_busy = (state != INIT_IDLE);
  assign init_write = (state == INIT_RUN) & rst_sync_n;

endmodule
