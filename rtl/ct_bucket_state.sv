// Status word macro and CLOCK hands of the buckets.
module ct_bucket_state #(
  parameter int WAYS = 8,
  localparam int HAND_BITS = (WAYS > 8) ? 4 : 3
) (
  input  logic        clk,
  input  logic        rst_sync_n,
  input  logic        scan_en,

  // READ AT EDGE 2
  input  logic        read_enable,
  input  logic [7:0]  read_bucket,

  // CAPTURE AT EDGE 3
  input  logic        capture_enable,
  input  logic        same_bucket,
  output logic [3*WAYS-1:0] bucket_status,
  output logic [HAND_BITS-1:0] bucket_hand,

  // WRITE AT EDGE 5
  input  logic        write_status,
  input  logic        write_hand,
  input  logic [7:0]  write_bucket,
  input  logic [3*WAYS-1:0] new_status,
  input  logic [HAND_BITS-1:0] new_hand,

  // INITIALISATION
  input  logic        init_write,
  input  logic [7:0]  init_bucket
);

  localparam int GROUPS = 16;

  // Below ten ways the top bits of the 32-bit word are never used.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]      status_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]       status_address;
  logic [HAND_BITS-1:0] hand [256];
  logic [GROUPS-1:0] group_clk;
  logic             capture_clk;

  // STATUS MACRO
  always_comb begin
    if (init_write) begin
      status_address = init_bucket;
    end else if (read_enable) begin
      status_address = read_bucket;
    end else begin
      status_address = write_bucket;
    end
  end

  ct_status_ram u_status_ram (
    .clk          (clk),
    .chip_enable  (init_write | read_enable | write_status),
    .write_enable (init_write | write_status),
    .address      (status_address),
    .write_data   (init_write ? 32'd0 : 32'(new_status)),
    .read_data    (status_read_data)
  );

  // CLOCK HANDS
  // One clock gate per sixteen buckets
  for (genvar g = 0; g < GROUPS; g++) begin : g_hand_group
    ct_clock_gate u_hand_gate (
      .clk         (clk),
      .enable      (init_write | (write_hand & (write_bucket[7:4] == g))),
      .test_enable (scan_en),
      .gated_clk   (group_clk[g])
    );

    for (genvar b = 0; b < 16; b++) begin : g_hand
      logic [HAND_BITS-1:0] hand_q;

      always_ff @(posedge group_clk[g]) begin
        if (init_write) begin
          hand_q <= '0;
        end else if (write_hand && (write_bucket[3:0] == b)) begin
          hand_q <= new_hand;
        end
      end

      assign hand[16 * g + b] = hand_q;
    end
  end

  // CAPTURE
  // The previous operation writes its status word and hand at this edge,
  // after the macro and the hand flops were read for this one.
  ct_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    bucket_status <= (same_bucket & write_status) ? new_status : status_read_data[3*WAYS-1:0];
    bucket_hand <= (same_bucket & write_hand) ? new_hand : hand[read_bucket];
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(read_enable && (write_status || init_write)));
    end
  end

endmodule
