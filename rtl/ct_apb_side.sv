// APB side of the register crossing, in the pclk domain.
module ct_apb_side (
  input  logic        pclk,
  input  logic        presetn_sync_n,
  input  logic        core_reset_sync_n,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [11:2] request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // ACKNOWLEDGE SYNCHRONIZER
  logic acknowledge_sync;

  ct_sync u_acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // TRANSFER STATE
  logic        transfer_q;         // setup phase seen, transfer not yet completed
  logic        request_q;
  logic [1:0]  request_history_q;  // request_q one and two cycles back
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic setup_phase;
  logic waiting;
  logic crossing_free;
  logic start_request;

  assign setup_phase = apb_psel & ~apb_penable;
  assign waiting = (setup_phase | transfer_q) & ~request_q & ~pready_q;

  // A request that was dropped without an acknowledge (reset) may still draw a
  // late one, so the request must have been low for two cycles before the
  // synchronized acknowledge is trusted to be low.
  assign crossing_free = ~acknowledge_sync & (request_history_q == 2'b00);
  assign start_request = waiting & core_reset_sync_n & crossing_free;

  always_ff @(posedge pclk) begin
    if (!presetn_sync_n) begin
      transfer_q <= 1'b0;
      request_q <= 1'b0;
      request_history_q <= 2'b11;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end
    else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
      request_history_q <= {request_history_q[0], request_q};

      if (pready_q)
        transfer_q <= 1'b0;

      // start, or refuse while the core is in reset
      if (waiting) begin
        transfer_q <= 1'b1;
        if (!core_reset_sync_n) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end
        else if (crossing_free) begin
          request_q <= 1'b1;
        end
      end

      // complete
      if (request_q) begin
        if (!core_reset_sync_n) begin
          request_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end
        else if (acknowledge_sync) begin
          request_q <= 1'b0;
          pready_q <= 1'b1;
          pslverr_q <= response_error;
          prdata_q <= response_rdata;
        end
      end
    end
  end

  // HELD REQUEST FIELDS
  logic        capture_clk;
  logic        request_write_q;
  logic [11:2] request_address_q;
  logic [31:0] request_wdata_q;

  ct_clock_gate u_capture_gate (
    .clk         (pclk),
    .enable      (start_request),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    request_write_q <= apb_pwrite;
    request_address_q <= apb_paddr[11:2];
    request_wdata_q <= apb_pwdata;
  end

  // OUTPUTS
  // The synchronized resets gate the response directly, so nothing completes
  // with OKAY in the cycle in which either reset arrives.
  assign request = request_q;
  assign request_write = request_write_q;
  assign request_address = request_address_q;
  assign request_wdata = request_wdata_q;

  assign apb_pready = pready_q & presetn_sync_n;
  assign apb_pslverr = apb_pready & (pslverr_q | ~core_reset_sync_n);
  assign apb_prdata = (presetn_sync_n & core_reset_sync_n) ? prdata_q : '0;

  // Bits 1:0 of the byte address are ignored.
  logic unused_address;
  assign unused_address = ^apb_paddr[1:0];

endmodule
