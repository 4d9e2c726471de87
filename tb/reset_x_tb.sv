`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime RESET_NS = 43.0;        // 3 pclk + 3 clk cycles and one pclk cycle of margin
  localparam int CHECK_CYCLES = 600;          // clk cycles sampled, through the 256 of initialisation
  localparam int STATUS_READS = 40;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] UNMAPPED = 12'hFFC;

  // CLOCKS
  // pclk starts 0.3 ns late so that its edges never meet an edge of clk.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #0.5 clk = ~clk;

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
  logic [7:0] req_tenant = 8'd3;
  logic [19:0] req_action = 20'h12345;
  logic [143:0] req_key = 144'h0a0b_0c0d_0e0f_1011_1213_1415_1617_1819_1a1b;

  logic rsp_valid;
  logic [3:0] rsp_status;
  logic [3:0] rsp_tcp_state;
  logic [19:0] rsp_action;

  logic slow_valid;
  logic [1:0] slow_reason;
  logic [7:0] slow_tenant;
  logic [3:0] slow_tcp_state;
  logic [19:0] slow_action;
  logic [143:0] slow_key;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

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
    .rsp_ready(1'b1),
    .rsp_status(rsp_status),
    .rsp_tcp_state(rsp_tcp_state),
    .rsp_action(rsp_action),
    .slow_valid(slow_valid),
    .slow_ready(1'b1),
    .slow_reason(slow_reason),
    .slow_tenant(slow_tenant),
    .slow_tcp_state(slow_tcp_state),
    .slow_action(slow_action),
    .slow_key(slow_key),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_in(8'd0),
    .scan_out(scan_out)
  );

  // STATE
  int errors = 0;
  int release_cycle = 0;                      // clk edges since the resets rose
  int first_checked_cycle = 0;
  int unknown_at_power_up = 0;
  int samples = 0;
  int high_samples [5] = '{default: 0};
  string names [5] = '{"req_ready", "rsp_valid", "slow_valid", "apb_pready", "apb_pslverr"};

  int apb_reads = 0;
  bit init_done = 0;
  bit unmapped_refused = 0;
  int accepted_cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("RESET X FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // RESET
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  always @(posedge clk)
    if (rst_n)
      release_cycle++;

  // POWER-UP
  // Before the first clock edge the control outputs must still be unknown, or the run did not start
  // from X.
  initial begin
    #0.2;
    unknown_at_power_up = $countbits({req_ready, rsp_valid, slow_valid, apb_pready, apb_pslverr}, 1'bx, 1'bz);
  end

  // CONTROL OUTPUTS
  // The pclk synchronizers release last, at the second rising pclk edge after the resets rise.
  // Every clk cycle is sampled from there on, at the falling edge.
  initial begin
    wait (rst_n);
    repeat (2) @(posedge pclk);
    first_checked_cycle = release_cycle + 1;
    repeat (CHECK_CYCLES) begin
      logic [4:0] outputs;

      @(negedge clk);
      outputs = {apb_pslverr, apb_pready, slow_valid, rsp_valid, req_ready};
      samples++;
      for (int index = 0; index < 5; index++) begin
        if (outputs[index] === 1'b1)
          high_samples[index]++;
        else if (outputs[index] !== 1'b0)
          fail($sformatf("%s is %b in clk cycle %0d after release", names[index], outputs[index],
                         release_cycle));
      end
    end
    report_verdict();
  end

  // APB READS
  // STATUS is read from the first pclk cycle after release until BUSY clears, so pready and
  // pslverr are driven through initialisation. A read of an unmapped word then raises pslverr.
  // Inputs change and outputs are read at falling edges.
  task automatic apb_read(input logic [11:0] address, output bit completed, output bit error,
                          output logic [31:0] data);
    int waited = 0;

    @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && waited < 50) begin
      @(negedge pclk);
      waited++;
    end
    completed = (apb_pready === 1'b1);
    error = (apb_pslverr === 1'b1);
    data = apb_prdata;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  initial begin
    bit completed;
    bit error;
    logic [31:0] data;

    wait (rst_n);
    while (!init_done && apb_reads < STATUS_READS) begin
      apb_read(STATUS, completed, error, data);
      apb_reads += completed;
      init_done = completed && !error && data[0] === 1'b0;
    end
    if (init_done) begin
      apb_read(UNMAPPED, completed, error, data);
      unmapped_refused = completed && error;
    end
  end

  // ONE LOOKUP
  // It is offered from release and waits out initialisation, then misses, so it gives one response
  // and one slow-path record.
  initial begin
    wait (rst_n);
    @(negedge clk);
    req_valid = 1'b1;
    while (req_ready !== 1'b1 && release_cycle < CHECK_CYCLES)
      @(negedge clk);
    if (req_ready === 1'b1)
      accepted_cycle = release_cycle + 1;
    @(negedge clk);
    req_valid = 1'b0;
  end

  // VERDICT
  task automatic report_verdict();
    $display("unknown at power-up: %0d of 5 control outputs", unknown_at_power_up);
    $display("checked clk cycles %0d to %0d after release: %0d samples of each control output",
             first_checked_cycle, first_checked_cycle + CHECK_CYCLES - 1, samples);
    for (int index = 0; index < 5; index++)
      $display("  %s high in %0d samples", names[index], high_samples[index]);
    $display("STATUS read %0d times, BUSY clear: %0d, unmapped read refused: %0d, lookup accepted in cycle %0d",
             apb_reads, init_done, unmapped_refused, accepted_cycle);

    if (unknown_at_power_up == 0)
      fail("no control output was unknown at power-up");
    // With both ready inputs high, each sample with a valid high is one transfer.
    if (!init_done || !unmapped_refused || accepted_cycle == 0 || high_samples[1] != 1 || high_samples[2] != 1)
      fail("the traffic through initialisation did not complete");
    if (errors == 0)
      $display("RESET X PASS");
    else
      $error("RESET X FAIL: %0d unknown samples or missing transfers", errors);
    $finish;
  endtask

endmodule
