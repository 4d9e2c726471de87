`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 64;                 // cycles shifted beyond the longest chain
  localparam int SNAPSHOTS = 8;               // last cycles at which every flop is read

  // CLOCKS
  // Shift runs both clocks at 100 MHz. pclk lags by 3.3 ns so that no two edges meet.
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial forever #5.0 clk = ~clk;

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  // PORTS
  logic req_ready;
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
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // DESIGN
  ct_slice dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .req_valid(1'b0),
    .req_ready(req_ready),
    .req_opcode(6'd0),
    .req_tenant(8'd0),
    .req_action(20'd0),
    .req_key(144'd0),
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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CHAIN TABLE
  int length [CHAINS];
  bit out_inverted [CHAINS];
  bit on_pclk [CHAINS];
  bit pattern [CHAINS][];
  int cycles = 0;

  int errors = 0;
  int out_bits [CHAINS] = '{default: 0};
  int flop_reads [CHAINS] = '{default: 0};
  bit reading_pclk;
  int snapshot_cycle;

  task automatic read_table(input string path);
    int file;
    int chain;
    string clock;
    int chain_length;
    int inverted;

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN SHIFT FAIL: cannot open %s", path);
    for (int row = 0; row < CHAINS; row++) begin
      if ($fscanf(file, "%d %s %d %d", chain, clock, chain_length, inverted) != 4 || chain != row)
        $fatal(1, "SCAN SHIFT FAIL: row %0d of %s is not chain %0d", row, path, row);
      length[chain] = chain_length;
      on_pclk[chain] = (clock == "pclk");
      out_inverted[chain] = inverted[0];
      if (chain_length + MARGIN > cycles)
        cycles = chain_length + MARGIN;
    end
    $fclose(file);
  endtask

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("SCAN SHIFT FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // FLOP READS
  // At a falling edge the flop at position p holds the bit driven p + 1 cycles earlier, inverted
  // where the report says so, and shows its complement on QN.
  function automatic void check_flop(int chain, int position, bit inverted, logic qn);
    logic expected;

    if (on_pclk[chain] != reading_pclk)
      return;
    expected = ~(pattern[chain][snapshot_cycle - 1 - position] ^ inverted);
    if (qn !== expected)
      fail($sformatf("chain %0d position %0d holds QN %b, expected %b", chain, position, qn, expected));
    flop_reads[chain]++;
  endfunction

  task automatic read_flops(bit domain, int cycle);
    reading_pclk = domain;
    snapshot_cycle = cycle;
    `include "scan_flops.svh"
  endtask

  // SHIFT
  // scan_in changes and scan_out is sampled at the falling edge. The bit driven before rising edge k
  // must appear on scan_out before rising edge k + length.
  task automatic shift(bit domain);
    for (int cycle = 0; cycle <= cycles; cycle++) begin
      if (domain)
        @(negedge pclk);
      else
        @(negedge clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_pclk[chain] != domain)
          continue;
        if (cycle >= length[chain]) begin
          if (scan_out[chain] !== (pattern[chain][cycle - length[chain]] ^ out_inverted[chain]))
            fail($sformatf("scan_out[%0d] is %b in cycle %0d, expected %b", chain, scan_out[chain], cycle,
                           pattern[chain][cycle - length[chain]] ^ out_inverted[chain]));
          out_bits[chain]++;
        end
        if (cycle < cycles)
          scan_in[chain] = pattern[chain][cycle];
      end

      if (cycle > cycles - SNAPSHOTS)
        read_flops(domain, cycle);
    end
  endtask

  // MAIN
  initial begin
    string table_path;

    if (!$value$plusargs("chains=%s", table_path))
      $fatal(1, "SCAN SHIFT FAIL: no +chains=FILE");
    read_table(table_path);
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++)
        pattern[chain][cycle] = $urandom_range(1);
    end

    fork
      shift(0);
      shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops on %s, %0d cycles shifted, %0d output bits and %0d flop reads compared",
               chain, length[chain], on_pclk[chain] ? "pclk" : "clk", cycles, out_bits[chain],
               flop_reads[chain]);
      if (out_bits[chain] != cycles - length[chain] + 1 || flop_reads[chain] != SNAPSHOTS * length[chain])
        fail($sformatf("chain %0d was not read in full", chain));
    end

    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $error("SCAN SHIFT FAIL: %0d mismatches", errors);
    $finish;
  end

endmodule
