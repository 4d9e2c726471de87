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
  logic        transfer_q;         // PSEL seen, transfer not yet completed
  logic        request_q;
  logic [1:0]  reset_seen_q;       // edges at which a waiting transfer saw the core reset
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;

  logic waiting;
  logic start_request;

  // A transfer is taken from its first PSEL cycle, setup or access phase,
  // because its setup phase may fall while presetn is still being
  // synchronized. PENABLE is therefore not needed.
  assign waiting = (apb_psel | transfer_q) & ~request_q & ~pready_q;

  // A new request waits until the acknowledge of the last one has dropped.
  assign start_request = waiting & core_reset_sync_n & ~acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!presetn_sync_n) begin
      transfer_q <= 1'b0;
      request_q <= 1'b0;
      reset_seen_q <= '0;
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;
    end
    else begin
      pready_q <= 1'b0;
      pslverr_q <= 1'b0;
      prdata_q <= '0;

      if (pready_q)
        transfer_q <= 1'b0;

      // start, or refuse while the core is in reset
      // The synchronized core reset lags rst_n by up to three edges, so a
      // transfer that starts just after rst_n rises still sees it low. It is
      // refused only at the fourth edge that sees the reset.
      reset_seen_q <= '0;
      if (waiting) begin
        transfer_q <= 1'b1;
        if (!core_reset_sync_n && reset_seen_q == 2'd3) begin
          pready_q <= 1'b1;
          pslverr_q <= 1'b1;
        end
        else if (!core_reset_sync_n) begin
          reset_seen_q <= reset_seen_q + 2'd1;
        end
        else if (!acknowledge_sync) begin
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
  logic unused_inputs;
  assign unused_inputs = ^{apb_penable, apb_paddr[1:0]};

endmodule
