// Equivalence of the speed grade's request input with the ECO release's.
module ct_request_in_miter (
  input  logic         step,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         req_valid,
  input  logic [5:0]   req_opcode,
  input  logic [7:0]   req_tenant,
  input  logic [19:0]  req_action,
  input  logic [143:0] req_key,
  input  logic         ctrl_enable,
  input  logic         flush_start,
  input  logic         core_busy,
  input  logic         quota_request,
  input  logic         quota_done,
  input  logic         rsp_pop,
  input  logic         slow_pop,
  input  logic         slow_release
);

  localparam int PORT_BITS = 1 + 1 + 1 + 1 + 6 + 8 + 20 + 144;
  localparam int STATE_BITS = 1 + 1 + 7 + 3 + 3 + 3;

  logic                  clk = 1'b0;
  logic                  started = 1'b0;
  logic [PORT_BITS-1:0]  eco_port;
  logic [PORT_BITS-1:0]  grade_port;
  logic [STATE_BITS-1:0] eco_state;
  logic [STATE_BITS-1:0] grade_state;

  // CLOCK
  // The script turns this register into one on the solver's step, so clk toggles in every step.
  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // COPIES
  ct_request_in_eco u_eco (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (eco_port[0]),
    .req_opcode    (req_opcode),
    .req_tenant    (req_tenant),
    .req_action    (req_action),
    .req_key       (req_key),
    .ctrl_enable   (ctrl_enable),
    .flush_start   (flush_start),
    .core_busy     (core_busy),
    .pipeline_idle (eco_port[1]),
    .quota_request (quota_request),
    .quota_done    (quota_done),
    .quota_slot    (eco_port[2]),
    .rsp_pop       (rsp_pop),
    .slow_pop      (slow_pop),
    .slow_release  (slow_release),
    .in_valid      (eco_port[3]),
    .in_opcode     (eco_port[9:4]),
    .in_tenant     (eco_port[17:10]),
    .in_action     (eco_port[37:18]),
    .in_key        (eco_port[181:38]),
    .slot_phase    (eco_state[0]),
    .req_ready_q   (eco_state[1]),
    .flight        (eco_state[8:2]),
    .rsp_free      (eco_state[11:9]),
    .slow_free     (eco_state[14:12]),
    .quota_state   (eco_state[17:15])
  );

  ct_request_in_grade u_grade (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (grade_port[0]),
    .req_opcode    (req_opcode),
    .req_tenant    (req_tenant),
    .req_action    (req_action),
    .req_key       (req_key),
    .ctrl_enable   (ctrl_enable),
    .flush_start   (flush_start),
    .core_busy     (core_busy),
    .pipeline_idle (grade_port[1]),
    .quota_request (quota_request),
    .quota_done    (quota_done),
    .quota_slot    (grade_port[2]),
    .rsp_pop       (rsp_pop),
    .slow_pop      (slow_pop),
    .slow_release  (slow_release),
    .in_valid      (grade_port[3]),
    .in_opcode     (grade_port[9:4]),
    .in_tenant     (grade_port[17:10]),
    .in_action     (grade_port[37:18]),
    .in_key        (grade_port[181:38]),
    .slot_phase    (grade_state[0]),
    .req_ready_q   (grade_state[1]),
    .flight        (grade_state[8:2]),
    .rsp_free      (grade_state[11:9]),
    .slow_free     (grade_state[14:12]),
    .quota_state   (grade_state[17:15])
  );

  // START
  // Both versions have the same registers. Equal registers at the start, with every input
  // free, cover reset and every state the counts can take.
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (eco_state == grade_state);
      assume (eco_port == grade_port);
    end
  end

  // PORTS AND REGISTERS
  always_ff @(posedge clk) begin
    if (started) begin
      assert (eco_port == grade_port);
      assert (eco_state == grade_state);
    end
  end

endmodule
