// Request input register, slot phase and arbitration of the pipeline slots.
module ct_request_in (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,

  // REQUEST PORT
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_opcode,
  input  logic [7:0]   req_tenant,
  input  logic [19:0]  req_action,
  input  logic [143:0] req_key,

  // CONTROL
  input  logic         ctrl_enable,
  input  logic         flush_start,
  input  logic         core_busy,
  output logic         pipeline_idle,

  // QUOTA ACCESS
  input  logic         quota_request,
  input  logic         quota_done,
  output logic         quota_slot,

  // QUEUE PLACES
  input  logic         rsp_pop,
  input  logic         slow_pop,
  input  logic         slow_release,

  // INPUT REGISTER
  output logic         in_valid,
  output logic [5:0]   in_opcode,
  output logic [7:0]   in_tenant,
  output logic [19:0]  in_action,
  output logic [143:0] in_key
);

  typedef enum logic [2:0] {
    QUOTA_IDLE,
    QUOTA_FIRST,
    QUOTA_SECOND,
    QUOTA_RUN,
    QUOTA_RELEASE
  } quota_state_t;

  logic         slot_phase;         // high in the cycle before an even edge
  logic         req_ready_q;
  logic         accept;
  logic [6:0]   flight;             // one bit per pipeline edge of each accepted request
  logic [2:0]   rsp_free;
  logic [2:0]   slow_free;
  logic [2:0]   rsp_free_next;
  logic [2:0]   slow_free_next;
  quota_state_t quota_state;
  quota_state_t quota_state_next;
  logic         slot_open;
  logic         input_clk;

  assign req_ready = req_ready_q & rst_sync_n;
  assign accept = req_valid & req_ready;

  // SLOT PHASE
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= ~slot_phase;
    end
  end

  // QUEUE PLACES
  // A place is taken at acceptance and given back when the record leaves,
  // or at the write edge when the request turns out to send no slow-path record.
  always_comb begin
    rsp_free_next = rsp_free;
    if (rsp_pop) begin
      rsp_free_next = rsp_free_next + 3'd1;
    end
    if (accept) begin
      rsp_free_next = rsp_free_next - 3'd1;
    end
  end

  always_comb begin
    slow_free_next = slow_free;
    if (slow_pop) begin
      slow_free_next = slow_free_next + 3'd1;
    end
    if (slow_release) begin
      slow_free_next = slow_free_next + 3'd1;
    end
    if (accept) begin
      slow_free_next = slow_free_next - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      rsp_free <= 3'd4;
      slow_free <= 3'd4;
    end else begin
      rsp_free <= rsp_free_next;
      slow_free <= slow_free_next;
    end
  end

  // QUOTA SLOTS
  // A quota access takes the two slots after its claim, so the request behind it
  // reads the quota file only after the access has written it.
  assign slot_open = rst_sync_n & ~core_busy & ~flush_start;

  always_comb begin
    quota_state_next = quota_state;
    case (quota_state)
      QUOTA_IDLE: begin
        if (!slot_phase && slot_open && quota_request) begin
          quota_state_next = QUOTA_FIRST;
        end
      end
      QUOTA_FIRST: begin
        if (!slot_phase) begin
          quota_state_next = QUOTA_SECOND;
        end
      end
      QUOTA_SECOND: begin
        if (!slot_phase) begin
          quota_state_next = QUOTA_RUN;
        end
      end
      QUOTA_RUN: begin
        if (quota_done) begin
          quota_state_next = QUOTA_RELEASE;
        end
      end
      QUOTA_RELEASE: begin
        if (!quota_request) begin
          quota_state_next = QUOTA_IDLE;
        end
      end
      default: begin
        quota_state_next = QUOTA_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      quota_state <= QUOTA_IDLE;
      quota_slot <= 1'b0;
    end else begin
      quota_state <= quota_state_next;
      quota_slot <= slot_phase & (quota_state == QUOTA_FIRST);
    end
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      req_ready_q <= 1'b0;
    end else begin
      req_ready_q <= ~slot_phase
                     & slot_open
                     & ctrl_enable
                     & (quota_state_next != QUOTA_FIRST)
                     & (quota_state_next != QUOTA_SECOND)
                     & (rsp_free_next != 3'd0)
                     & (slow_free_next != 3'd0);
    end
  end

  // REQUESTS IN FLIGHT
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      flight <= '0;
    end else begin
      flight <= {flight[5:0], accept};
    end
  end

  assign in_valid = flight[0];

  assign pipeline_idle = (flight == 7'd0)
                         & ((quota_state == QUOTA_IDLE) | (quota_state == QUOTA_RELEASE));

  // INPUT REGISTER
  ct_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_opcode <= req_opcode;
    in_tenant <= req_tenant;
    in_action <= req_action;
    in_key <= req_key;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(accept && !slot_phase));
    end
  end

endmodule
