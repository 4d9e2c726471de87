`timescale 1ns/1ps

module ct_slice_tb;
  import ct_slice_tb_pkg::*;

  // CLOCKS
  real period_ns = 1.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts 0.3 ns late so that its edges never meet an edge of clk.
  initial begin
    #0.3;
    forever #5.0 pclk = ~pclk;
  end

  // PORTS
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic req_valid = 1'b0;
  logic req_ready;
  logic [5:0] req_opcode = '0;
  logic [7:0] req_tenant = '0;
  logic [19:0] req_action = '0;
  logic [143:0] req_key = '0;

  logic rsp_valid;
  logic rsp_ready = 1'b1;
  logic [3:0] rsp_status;
  logic [3:0] rsp_tcp_state;
  logic [19:0] rsp_action;

  logic slow_valid;
  logic slow_ready = 1'b1;
  logic [1:0] slow_reason;
  logic [7:0] slow_tenant;
  logic [3:0] slow_tcp_state;
  logic [19:0] slow_action;
  logic [143:0] slow_key;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // DESIGN
  ct_slice dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_opcode(req_opcode),
    .req_tenant(req_tenant),
    .req_action(req_action),
    .req_key(req_key),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_status(rsp_status),
    .rsp_tcp_state(rsp_tcp_state),
    .rsp_action(rsp_action),
    .slow_valid(slow_valid),
    .slow_ready(slow_ready),
    .slow_reason(slow_reason),
    .slow_tenant(slow_tenant),
    .slow_tcp_state(slow_tcp_state),
    .slow_action(slow_action),
    .slow_key(slow_key),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name;

  // Each process draws from its own source, so that the order of processes within a time step
  // cannot change the stimulus.
  random_source rng = new(64'd1);             // sequences
  random_source idle_rng = new(64'd2);        // request fields while req_valid is low
  random_source ready_rng = new(64'd3);       // rsp_ready and slow_ready
  random_source apb_rng = new(64'd4);         // APB fields outside an access
  slice_model model = new();                  // advanced at every accepted request
  slice_model plan = new();                   // advanced when a request is queued
  int errors = 0;
  int max_errors = 1;
  longint watchdog_edges = 400000;

  longint clk_edges = 0;
  longint pclk_edges = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
    if (errors >= max_errors)
      $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // WATCHDOG
  always @(posedge clk)
    if (clk_edges >= watchdog_edges) begin
      $display("BENCH FAIL at %0.1f ns: watchdog after %0d clk cycles in test=%s", $realtime,
               clk_edges, test_name);
      $finish;
    end

  // CORE-SIDE STATE
  typedef struct packed {
    response_t response;
    bit [1:0] op;
    bit [63:0] accept_edge;
  } pending_response_t;

  typedef struct packed {
    record_t record;
    bit [63:0] accept_edge;
  } pending_record_t;

  typedef struct packed {
    response_t response;
    bit has_record;
    record_t record;
    bit [31:0] line_number;
  } outcome_t;

  pending_response_t expected_responses[$];
  pending_record_t expected_records[$];
  outcome_t vector_outcomes[$];
  bit vector_mode = 0;

  int core_low_edges = 0;                     // consecutive clk edges that sampled rst_n low
  longint core_release_edges = 0;             // clk edges with rst_n high since the last core reset
  bit core_judging = 0;
  int core_resets = 0;
  int lost_requests = 0;

  bit phase_known = 0;
  longint phase_base = 0;

  longint accepted = 0;
  longint last_accept_edge = 0;
  longint accept_edges[$];                    // accepts of the last few cycles
  longint no_accept_before = 0;
  longint flush_busy_until = 0;               // STATUS.BUSY may read 1 before this edge
  bit accept_blocked = 0;
  bit spacing_check = 0;
  bit fixed_latency = 0;
  bit liveness = 0;
  longint liveness_resume = 0;
  int offer_wait_limit = -1;
  int offer_wait = 0;
  int offer_waits [2] = '{default: 0};

  bit window_open = 0;
  longint window_accepts = 0;
  longint window_first_edge = 0;
  longint window_last_edge = 0;
  int hit_latency_max = 0;

  longint event_totals [EVENT_COUNTERS] = '{default: 0};  // never cleared
  int status_seen [STATUS_CODES] = '{default: 0};
  int reason_seen [3] = '{default: 0};
  longint responses_done = 0;
  longint records_done = 0;

  bit rsp_hold = 0;
  logic [27:0] rsp_hold_data;
  bit slow_hold = 0;
  logic [177:0] slow_hold_data;

  // REQUEST DRIVER
  request_t send_queue[$];
  int send_gaps[$];
  bit request_taken = 0;

  response_t planned_response;
  bit planned_has_record;
  record_t planned_record;

  function automatic void scramble_request();
    req_opcode = idle_rng.next32();
    req_tenant = idle_rng.next32();
    req_action = idle_rng.next32();
    req_key = idle_rng.key144();
  endfunction

  initial begin
    scramble_request();
    forever begin
      @(negedge clk);
      if (req_valid && request_taken)
        req_valid = 1'b0;
      request_taken = 0;
      if (!req_valid && send_queue.size() > 0) begin
        if (send_gaps[0] > 0) begin
          send_gaps[0]--;
        end
        else begin
          request_t request;
          void'(send_gaps.pop_front());
          request = send_queue.pop_front();
          req_opcode = request.opcode;
          req_tenant = request.tenant;
          req_action = request.action;
          req_key = request.key;
          req_valid = 1'b1;
        end
      end
      if (!req_valid)
        scramble_request();
    end
  end

  // READY DRIVER
  int rsp_ready_percent = 100;
  int slow_ready_percent = 100;

  initial begin
    forever begin
      @(negedge clk);
      rsp_ready = ready_rng.chance(rsp_ready_percent);
      slow_ready = ready_rng.chance(slow_ready_percent);
    end
  end

  // CORE MONITOR
  function automatic void core_reset_acted();
    if (expected_responses.size() > 0 || expected_records.size() > 0)
      note($sformatf("core reset dropped %0d responses and %0d records", expected_responses.size(),
                     expected_records.size()));
    expected_responses.delete();
    expected_records.delete();
    accept_edges.delete();
    model.reset();
    core_judging = 1;
    core_release_edges = 0;
    core_resets++;
    phase_known = 0;
    rsp_hold = 0;
    slow_hold = 0;
  endfunction

  function automatic void accept_request();
    request_t request;
    response_t response;
    bit has_record;
    record_t record;
    pending_response_t pending;
    pending_record_t pending_record;
    int bucket;
    bit [EVENT_COUNTERS-1:0] counted;

    request = {req_opcode, req_tenant, req_action, req_key};
    if (clk_edges < no_accept_before)
      fail("request accepted while a flush must still be running");
    if (accept_blocked)
      fail("request accepted after CTRL.ENABLE was written 0");
    if (spacing_check && window_accepts > 0 && clk_edges - last_accept_edge != 2)
      fail($sformatf("requests accepted %0d cycles apart at full load", clk_edges - last_accept_edge));
    if (offer_wait_limit >= 0) begin
      if (offer_wait > offer_wait_limit)
        fail($sformatf("request waited %0d cycles on an idle slice", offer_wait));
      else if (offer_wait < 2)
        offer_waits[offer_wait]++;
    end

    model.operate(request, response, has_record, record);
    counted = events_of(response.status, request.opcode[1:0]);
    for (int i = 0; i < EVENT_COUNTERS; i++)
      if (counted[i])
        event_totals[i]++;
    if (vector_mode) begin
      outcome_t outcome;
      if (vector_outcomes.size() == 0) begin
        fail("vector request accepted with no expected outcome");
      end
      else begin
        outcome = vector_outcomes.pop_front();
        if (outcome.response != response || outcome.has_record != has_record ||
            (has_record && outcome.record != record))
          fail($sformatf("scoreboard and vector file disagree on %s at line %0d: file %s/%h/%h record %0d, bench %s/%h/%h record %0d",
                         op_name(request.opcode[1:0]), outcome.line_number, status_name(outcome.response.status),
                         outcome.response.tcp_state, outcome.response.action, outcome.has_record,
                         status_name(response.status), response.tcp_state, response.action, has_record));
        response = outcome.response;
        has_record = outcome.has_record;
        record = outcome.record;
      end
    end

    pending.response = response;
    pending.op = request.opcode[1:0];
    pending.accept_edge = clk_edges;
    expected_responses.push_back(pending);
    if (has_record) begin
      pending_record.record = record;
      pending_record.accept_edge = clk_edges;
      expected_records.push_back(pending_record);
    end

    bucket = (request.opcode[1:0] == OP_AGE) ? int'(request.action[7:0]) : int'(model.bucket_of(request.key));
    if (model.has_duplicate(bucket))
      fail($sformatf("bucket %0d holds a key twice", bucket));

    accepted++;
    last_accept_edge = clk_edges;
    accept_edges.push_back(clk_edges);
    if (window_open) begin
      if (window_accepts == 0)
        window_first_edge = clk_edges;
      window_last_edge = clk_edges;
      window_accepts++;
    end
  endfunction

  function automatic void check_response();
    pending_response_t head;
    logic [27:0] seen;
    int latency;
    seen = {rsp_status, rsp_tcp_state, rsp_action};
    if (expected_responses.size() == 0) begin
      fail($sformatf("response %s with no request outstanding", status_name(rsp_status)));
      return;
    end
    head = expected_responses[0];
    if (seen !== head.response)
      fail($sformatf("%s response: expected %s state %h action %h, seen %s state %h action %h",
                     op_name(head.op), status_name(head.response.status), head.response.tcp_state,
                     head.response.action, status_name(rsp_status), rsp_tcp_state, rsp_action));
    if (rsp_ready !== 1'b1)
      return;
    latency = int'(clk_edges - head.accept_edge);
    if (latency < 6)
      fail($sformatf("response after %0d cycles, before edge 6", latency));
    if (fixed_latency && latency != 6)
      fail($sformatf("response after %0d cycles with both outputs ready", latency));
    if (head.op == OP_LOOKUP && head.response.status == ST_HIT && latency > hit_latency_max)
      hit_latency_max = latency;
    if (head.response.status < STATUS_CODES)
      status_seen[head.response.status]++;
    responses_done++;
    void'(expected_responses.pop_front());
  endfunction

  function automatic void check_record();
    pending_record_t head;
    logic [177:0] seen;
    int latency;
    seen = {slow_reason, slow_tenant, slow_tcp_state, slow_action, slow_key};
    if (expected_records.size() == 0) begin
      fail($sformatf("slow-path record (reason %0d, key %h) with none outstanding", slow_reason, slow_key));
      return;
    end
    head = expected_records[0];
    if (seen !== head.record)
      fail($sformatf("slow-path record: expected reason %0d tenant %h state %h action %h key %h, seen reason %0d tenant %h state %h action %h key %h",
                     head.record.reason, head.record.tenant, head.record.tcp_state, head.record.action,
                     head.record.key, slow_reason, slow_tenant, slow_tcp_state, slow_action, slow_key));
    if (slow_ready !== 1'b1)
      return;
    latency = int'(clk_edges - head.accept_edge);
    if (latency < 6)
      fail($sformatf("slow-path record after %0d cycles, before edge 6", latency));
    if (head.record.reason < 3)
      reason_seen[head.record.reason]++;
    records_done++;
    void'(expected_records.pop_front());
  endfunction

  // Slack of one place in each queue keeps this check clear of the exact cycle in which a freed
  // place is counted.
  function automatic void check_liveness();
    int in_flight;
    while (accept_edges.size() > 0 && clk_edges - accept_edges[0] > 6)
      void'(accept_edges.pop_front());
    in_flight = accept_edges.size();
    if (!liveness || accept_blocked || clk_edges < liveness_resume || clk_edges < flush_busy_until ||
        !phase_known || ((clk_edges - phase_base) % 2) != 0)
      return;
    if (expected_responses.size() <= QUEUE_DEPTH - 2 && expected_records.size() + in_flight <= QUEUE_DEPTH - 2
        && req_ready !== 1'b1)
      fail("req_ready low in an even cycle with room in both queues");
  endfunction

  always @(posedge clk) begin
    bit in_reset;
    clk_edges++;

    if (rst_n === 1'b0) begin
      if (core_low_edges < 1000000)
        core_low_edges++;
    end
    else begin
      core_low_edges = 0;
      core_release_edges++;
    end
    in_reset = core_low_edges >= 3;

    if (core_judging) begin
      if ($isunknown({req_ready, rsp_valid, slow_valid}))
        fail($sformatf("unknown stream control: req_ready %b rsp_valid %b slow_valid %b", req_ready,
                       rsp_valid, slow_valid));
      if (in_reset && (req_ready !== 1'b0 || rsp_valid !== 1'b0 || slow_valid !== 1'b0))
        fail("stream handshake high while the core reset holds the ports");
      if (!in_reset && core_low_edges == 0 && core_release_edges <= INIT_CYCLES && req_ready === 1'b1)
        fail($sformatf("req_ready high %0d cycles after the core reset, during initialisation",
                       core_release_edges));

      // Stability of held beats
      if (core_low_edges == 0) begin
        if (rsp_hold && (rsp_valid !== 1'b1 || {rsp_status, rsp_tcp_state, rsp_action} !== rsp_hold_data))
          fail("response withdrawn or changed before it transferred");
        if (slow_hold && (slow_valid !== 1'b1 ||
                          {slow_reason, slow_tenant, slow_tcp_state, slow_action, slow_key} !== slow_hold_data))
          fail("slow-path record withdrawn or changed before it transferred");
      end

      // Outputs
      if (!in_reset) begin
        if (rsp_valid === 1'b1)
          check_response();
        if (slow_valid === 1'b1)
          check_record();
      end

      // Requests
      if (req_ready === 1'b1) begin
        if (!phase_known) begin
          phase_known = 1;
          phase_base = clk_edges;
        end
        else if (((clk_edges - phase_base) % 2) != 0) begin
          fail("req_ready high before an odd edge");
        end
      end
      if (req_valid === 1'b1 && req_ready === 1'b1) begin
        request_taken = 1;
        if (core_low_edges > 0)
          lost_requests++;
        else
          accept_request();
        offer_wait = 0;
      end
      else if (req_valid === 1'b1) begin
        offer_wait++;
      end
      if (expected_responses.size() > QUEUE_DEPTH)
        fail($sformatf("%0d responses outstanding, more than the queue holds", expected_responses.size()));
      if (expected_records.size() > QUEUE_DEPTH)
        fail($sformatf("%0d slow-path records outstanding, more than the queue holds", expected_records.size()));
      if (!in_reset && core_low_edges == 0)
        check_liveness();

      rsp_hold = rsp_valid === 1'b1 && rsp_ready !== 1'b1;
      rsp_hold_data = {rsp_status, rsp_tcp_state, rsp_action};
      slow_hold = slow_valid === 1'b1 && slow_ready !== 1'b1;
      slow_hold_data = {slow_reason, slow_tenant, slow_tcp_state, slow_action, slow_key};
    end
    else if (req_valid === 1'b1 && req_ready === 1'b1) begin
      request_taken = 1;
    end

    if (core_low_edges == 3)
      core_reset_acted();
  end

  // APB MONITOR
  int apb_low_edges = 0;                      // consecutive pclk edges that sampled presetn low
  int apb_release_edges = 0;                  // 1 and 2 on the first edges after an APB reset
  int apb_core_low_edges = 0;                 // consecutive pclk edges that sampled rst_n low
  bit apb_judging = 0;

  always @(posedge pclk) begin
    pclk_edges++;
    if (presetn === 1'b0) begin
      if (apb_low_edges < 1000000)
        apb_low_edges++;
      apb_release_edges = 0;
    end
    else begin
      if (apb_low_edges >= 3)
        apb_release_edges = 1;
      else if (apb_release_edges == 1)
        apb_release_edges = 2;
      else
        apb_release_edges = 0;
      apb_low_edges = 0;
    end
    if (rst_n === 1'b0)
      apb_core_low_edges++;
    else
      apb_core_low_edges = 0;

    if (apb_judging) begin
      if ($isunknown(apb_pready))
        fail("apb_pready unknown");
      if (presetn === 1'b0 && apb_low_edges >= 3 && apb_pready !== 1'b0)
        fail("apb_pready high while presetn holds the APB side in reset");
      if (presetn === 1'b1 && apb_release_edges > 0 && apb_pready !== 1'b0)
        fail("apb_pready high before the APB reset synchronizer released");
      if (apb_pready === 1'b0 && apb_prdata !== 32'h0)
        fail($sformatf("apb_prdata %h without apb_pready", apb_prdata));
      if (apb_pready === 1'b1 && (apb_psel !== 1'b1 || apb_penable !== 1'b1) && apb_low_edges == 0 &&
          apb_release_edges == 0)
        fail("apb_pready high outside an access phase");
      // Seven edges cover the synchronizer, the four edges before the APB side refuses accesses and
      // one of margin.
      if (apb_core_low_edges >= 7 && apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 &&
          apb_pslverr !== 1'b1)
        fail("APB access completed without PSLVERR during a core reset");
    end
    if (presetn === 1'b0 && apb_low_edges == 4)
      apb_judging = 1;
  end

  // APB MASTER
  // Only processes of this module write the design's inputs. Verilator mis-scheduled the design
  // when class tasks wrote them, so sequences post each access and each reset step here.
  localparam int APB_WAIT_LIMIT = 300;
  int apb_reads = 0;
  int apb_writes = 0;
  int apb_errors_seen = 0;

  bit apb_go = 0;
  bit apb_go_at_once = 0;
  bit apb_done = 0;
  bit apb_abort = 0;
  bit apb_go_write;
  bit [11:0] apb_go_address;
  bit [31:0] apb_go_data;
  bit [31:0] apb_read_data;
  bit apb_error;
  bit apb_completed;
  real apb_last_negedge = -1.0;

  initial begin
    int waited;
    forever begin
      wait (apb_go);
      apb_go = 0;
      apb_completed = 0;
      apb_error = 0;
      apb_read_data = '0;
      if (!apb_go_at_once && $realtime != apb_last_negedge)
        @(negedge pclk);
      apb_abort = 0;
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_go_write;
      apb_paddr = apb_go_address;
      apb_pwdata = apb_go_write ? apb_go_data : apb_rng.next32();
      @(negedge pclk);
      if (!apb_abort) begin
        apb_penable = 1'b1;
        waited = 0;
        forever begin
          @(posedge pclk);
          if (apb_abort)
            break;
          if (apb_pready === 1'b1) begin
            apb_read_data = apb_prdata;
            apb_error = apb_pslverr;
            apb_completed = 1;
            break;
          end
          waited++;
          if (waited > APB_WAIT_LIMIT) begin
            fail($sformatf("APB %s of %03h never completed", apb_go_write ? "write" : "read", apb_go_address));
            break;
          end
        end
      end
      if (!apb_abort) begin
        @(negedge pclk);
        apb_last_negedge = $realtime;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite = apb_rng.next32() & 1;
        apb_paddr = apb_rng.next32();
        apb_pwdata = apb_rng.next32();
      end
      apb_done = 1;
    end
  end

  // RESET PINS
  // Each step waits its delay in ns, then sets the resets that it names.
  real reset_step_delay[$];
  bit reset_step_core[$];
  bit reset_step_apb[$];
  bit reset_step_level[$];
  bit reset_go = 0;
  bit reset_done = 0;
  bit reset_keep_offer = 0;

  // APB leaves PWRITE, PADDR and PWDATA free while PSEL is low, so a master held in reset may show
  // any transfer there.
  bit reset_bus_drive = 0;
  bit reset_bus_write;
  bit [11:0] reset_bus_address;
  bit [31:0] reset_bus_data;

  initial begin
    forever begin
      wait (reset_go);
      reset_go = 0;
      while (reset_step_delay.size() > 0) begin
        bit core;
        bit apb;
        bit level;
        #(reset_step_delay.pop_front());
        core = reset_step_core.pop_front();
        apb = reset_step_apb.pop_front();
        level = reset_step_level.pop_front();
        if (core) begin
          rst_n = level;
          if (!level) begin
            send_queue.delete();
            send_gaps.delete();
            vector_outcomes.delete();
            if (!reset_keep_offer)
              req_valid = 1'b0;
          end
        end
        if (apb) begin
          presetn = level;
          if (!level) begin
            apb_abort = 1;
            apb_psel = 1'b0;
            apb_penable = 1'b0;
            if (reset_bus_drive) begin
              apb_pwrite = reset_bus_write;
              apb_paddr = reset_bus_address;
              apb_pwdata = reset_bus_data;
            end
          end
        end
      end
      reset_done = 1;
    end
  end

  // SEQUENCES
  class bench_sequence;

    // REGISTER ACCESS
    function bit quota_address(bit [11:0] address);
      return {address[11:2], 2'b00} == ADDR_QUOTA_LIMIT || {address[11:2], 2'b00} == ADDR_QUOTA_COUNT;
    endfunction

    task apb_access(input bit write, input bit [11:0] address, input bit [31:0] data,
                    output bit [31:0] read_data, output bit error, output bit completed,
                    input bit at_once = 0);
      bit claims_slot;
      claims_slot = quota_address(address) || (write && {address[11:2], 2'b00} == ADDR_CTRL);
      if (claims_slot)
        liveness_resume = 64'h7fff_ffff_ffff_ffff;
      apb_go_write = write;
      apb_go_address = address;
      apb_go_data = data;
      apb_go_at_once = at_once;
      apb_done = 0;
      apb_go = 1;
      wait (apb_done);
      read_data = apb_read_data;
      error = apb_error;
      completed = apb_completed;
      if (claims_slot)
        liveness_resume = clk_edges + 8;
      if (completed) begin
        if (write)
          apb_writes++;
        else
          apb_reads++;
        if (error)
          apb_errors_seen++;
        if (!write && error && read_data !== 32'h0)
          fail($sformatf("read of %03h failed with PSLVERR but returned %h", address, read_data));
      end
    endtask

    // RESETS
    function void reset_step(real delay_ns, bit core, bit apb, bit level);
      reset_step_delay.push_back(delay_ns);
      reset_step_core.push_back(core);
      reset_step_apb.push_back(apb);
      reset_step_level.push_back(level);
    endfunction

    task run_reset_steps(bit keep_offer = 0);
      reset_keep_offer = keep_offer;
      reset_done = 0;
      reset_go = 1;
      wait (reset_done);
    endtask

    task core_reset_pulse(real low_ns, bit keep_offer = 0);
      reset_step(0.0, 1, 0, 1'b0);
      reset_step(low_ns, 1, 0, 1'b1);
      run_reset_steps(keep_offer);
    endtask

    task presetn_pulse(real low_ns);
      reset_step(0.0, 0, 1, 1'b0);
      reset_step(low_ns, 0, 1, 1'b1);
      run_reset_steps();
    endtask

    // A FLUSH written while one runs is ignored, so only the first one sets the window.
    function void flush_started();
      plan.clear_table();
      plan.key_stale = 0;
      if (clk_edges >= flush_busy_until) begin
        no_accept_before = clk_edges + 200;
        flush_busy_until = clk_edges + 400;
      end
    endfunction

    task write_register(bit [11:0] address, bit [31:0] data);
      bit [31:0] ignored;
      bit error;
      bit completed;
      bit expected_error;
      if ({address[11:2], 2'b00} == ADDR_CTRL && data[0])
        accept_blocked = 0;
      apb_access(1, address, data, ignored, error, completed);
      if (!completed)
        return;
      if (model.write_register(address, data, expected_error))
        flush_started();
      void'(plan.write_register(address, data, ignored[0]));
      if (error !== expected_error)
        fail($sformatf("write of %h to %03h: PSLVERR %b, expected %b", data, address, error, expected_error));
      if ({address[11:2], 2'b00} == ADDR_CTRL && !data[0])
        accept_blocked = 1;
    endtask

    task read_register(bit [11:0] address, output bit [31:0] data);
      bit error;
      bit completed;
      bit expected_error;
      bit [31:0] expected;
      bit [31:0] mask;
      apb_access(0, address, 0, data, error, completed);
      if (!completed)
        return;
      expected = model.read_register(address, expected_error);
      mask = '1;
      if ({address[11:2], 2'b00} == ADDR_STATUS && clk_edges < flush_busy_until)
        mask = ~32'h1;
      if (error !== expected_error)
        fail($sformatf("read of %03h: PSLVERR %b, expected %b", address, error, expected_error));
      if ((data & mask) !== (expected & mask))
        fail($sformatf("read of %03h returned %h, expected %h", address, data, expected));
    endtask

    task check_register(bit [11:0] address);
      bit [31:0] ignored;
      read_register(address, ignored);
    endtask

    task read_raw(bit [11:0] address, output bit [31:0] data, output bit error);
      bit completed;
      apb_access(0, address, 0, data, error, completed);
      if (!completed)
        fail($sformatf("read of %03h dropped", address));
    endtask

    task set_limit(int tenant, bit [15:0] value);
      write_register(ADDR_QUOTA_INDEX, tenant);
      write_register(ADDR_QUOTA_LIMIT, value);
    endtask

    task check_quota(int tenant);
      write_register(ADDR_QUOTA_INDEX, tenant);
      check_register(ADDR_QUOTA_COUNT);
      check_register(ADDR_QUOTA_LIMIT);
    endtask

    task check_events();
      for (int i = 0; i < EVENT_COUNTERS; i++)
        check_register(ADDR_LOOKUP_EVENTS + 4 * i);
    endtask

    // Polls STATUS until BUSY clears, then checks the whole word.
    task wait_not_busy();
      bit [31:0] status;
      bit error;
      int polls;
      polls = 0;
      forever begin
        read_raw(ADDR_STATUS, status, error);
        if (error)
          fail("STATUS read failed with PSLVERR");
        else if (status[31:2] != 0)
          fail($sformatf("STATUS reads %h", status));
        else if (!status[0])
          break;
        if (++polls > 200) begin
          fail("STATUS.BUSY never cleared");
          break;
        end
      end
      flush_busy_until = 0;
      check_register(ADDR_STATUS);
    endtask

    // FLOW TASKS
    task wait_clk(int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    task wait_pclk(int cycles);
      repeat (cycles) @(negedge pclk);
    endtask

    task drain();
      longint start;
      start = clk_edges;
      rsp_ready_percent = 100;
      slow_ready_percent = 100;
      while (send_queue.size() > 0 || req_valid === 1'b1 || expected_responses.size() > 0 ||
             expected_records.size() > 0) begin
        @(negedge clk);
        if (clk_edges - start > 20000) begin
          fail($sformatf("drain stalled: %0d queued, %0d responses and %0d records outstanding",
                         send_queue.size(), expected_responses.size(), expected_records.size()));
          break;
        end
      end
      wait_clk(4);
    endtask

    function void sync_plan();
      plan.copy_from(model);
    endfunction

    // Both resets low together for low_ns from a clk falling edge
    task reset_both(real low_ns = 40.0);
      @(negedge clk);
      reset_step(0.0, 1, 1, 1'b0);
      reset_step(low_ns, 1, 1, 1'b1);
      run_reset_steps();
    endtask

    task wait_initialised();
      wait_not_busy();
      wait_clk(4);
      sync_plan();
      build_key_table();
    endtask

    task start_run();
      reset_both();
      wait_initialised();
      check_register(ADDR_CTRL);
      liveness = 1;
    endtask

    // A FLUSH from CTRL: BUSY must still read 1 once the write has completed.
    task flush_table(bit [31:0] control);
      bit [31:0] status;
      bit error;
      write_register(ADDR_CTRL, control);
      read_raw(ADDR_STATUS, status, error);
      if (error || status != 32'h1)
        fail($sformatf("STATUS reads %h right after a flush started", status));
      wait_not_busy();
    endtask

    // KEYS BY BUCKET
    // The hash is linear, so XOR with a fixed offset moves a key from one bucket to another.
    bit [143:0] bucket_offset [BUCKETS];

    function void build_key_table();
      bit found [BUCKETS];
      int left;
      bit [7:0] bucket;
      left = BUCKETS;
      for (int b = 0; b < BUCKETS; b++)
        found[b] = 0;
      for (int value = 0; value < (1 << 20) && left > 0; value++) begin
        bucket = model.bucket_of(144'(value));
        if (!found[bucket]) begin
          found[bucket] = 1;
          bucket_offset[bucket] = 144'(value);
          left--;
        end
      end
      if (left > 0)
        fail("hash key leaves some buckets unreachable from the low key bits");
    endfunction

    function bit [143:0] key_in_bucket(int bucket);
      bit [143:0] key;
      key = rng.key144();
      return key ^ bucket_offset[model.bucket_of(key) ^ bucket[7:0]];
    endfunction

    // REQUESTS
    // Queues a request after running it on the plan, which leaves its outcome in planned_*.
    function void send(request_t request, int gap = 0);
      plan.operate(request, planned_response, planned_has_record, planned_record);
      send_queue.push_back(request);
      send_gaps.push_back(gap);
    endfunction

    function void send_expecting(request_t request, outcome_t outcome);
      send(request);
      vector_outcomes.push_back(outcome);
    endfunction

    function request_t make_request(bit [1:0] op, int tenant, bit [143:0] key);
      request_t request;
      bit [3:0] state;
      state = rng.next32();
      request.opcode = {state, op};
      request.tenant = tenant;
      request.action = rng.next32();
      request.key = key;
      return request;
    endfunction

    function request_t age_request(int bucket);
      request_t request;
      int tenant;
      bit [143:0] key;
      tenant = rng.range(0, 255);
      key = rng.key144();
      request = make_request(OP_AGE, tenant, key);
      request.action[7:0] = bucket;
      return request;
    endfunction

    // A valid key of the bucket in the plan, or a new key when it holds none
    function bit [143:0] present_key(int bucket);
      int ways [$];
      for (int w = 0; w < WAYS; w++)
        if (plan.valid[bucket][w])
          ways.push_back(w);
      if (ways.size() == 0)
        return key_in_bucket(bucket);
      return plan.entry[bucket][ways[rng.range(0, ways.size() - 1)]].key;
    endfunction

    `include "ct_slice_tb_runs.svh"
    `include "ct_slice_tb_over_quota.svh"

  endclass

  bench_sequence bench;

  // TEST SELECTION
  initial begin
    int seed;
    bench = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) begin
      rng = new(64'(seed) << 2);
      idle_rng = new((64'(seed) << 2) + 1);
      ready_rng = new((64'(seed) << 2) + 2);
      apb_rng = new((64'(seed) << 2) + 3);
    end
    void'($value$plusargs("max_errors=%d", max_errors));
    note($sformatf("test=%s, clk period %0.3f ns", test_name, period_ns));

    case (test_name)
      "workload": bench.run_workload();
      "vectors": bench.run_vectors();
      "same_bucket": bench.run_same_bucket();
      "own_oldest": bench.run_own_oldest();
      "fairness": bench.run_fairness();
      "phase": bench.run_phase();
      "resets": bench.run_resets();
      "age": bench.run_age();
      "backpressure": bench.run_backpressure();
      "apb_traffic": bench.run_apb_traffic();
      "table": bench.run_table();
      "quota": bench.run_quota();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    bench.drain();
    if (expected_responses.size() != 0 || expected_records.size() != 0)
      fail("outputs left outstanding at the end");
    note($sformatf("%0d requests accepted, %0d responses, %0d records, %0d APB reads, %0d writes, %0d PSLVERR",
                   accepted, responses_done, records_done, apb_reads, apb_writes, apb_errors_seen));
    note($sformatf("%0d core resets, %0d requests taken as a reset began", core_resets, lost_requests));
    for (int i = 0; i < STATUS_CODES; i++)
      note($sformatf("  %s %0d", status_name(i), status_seen[i]));
    note($sformatf("  records MISS %0d EVICTED %0d AGED %0d", reason_seen[0], reason_seen[1], reason_seen[2]));
    if (errors == 0)
      $display("BENCH PASS");
    $finish;
  end

endmodule
