// Toeplitz hash of the request key, and the hash register that addresses the macros.
module ct_hash
  import ct_pkg::*;
(
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  // INPUT REGISTER
  input  logic                in_valid,
  input  logic [5:0]          in_opcode,
  input  logic [7:0]          in_tenant,
  input  logic [19:0]         in_action,
  input  logic [KEY_BITS-1:0] in_key,
  input  logic [150:0]        hash_key,

  // HASH REGISTER
  output logic                hash_valid,
  output logic [1:0]          hash_operation,
  output logic [3:0]          hash_state,
  output logic [7:0]          hash_tenant,
  output logic [19:0]         hash_action,
  output logic [KEY_BITS-1:0] hash_request_key,
  output logic [7:0]          hash_bucket
);

  logic [7:0] toeplitz;
  logic [7:0] bucket;
  logic       hash_clk;

  // TOEPLITZ HASH
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      toeplitz[b] = ^(in_key & hash_key[b +: KEY_BITS]);
    end
  end

  assign bucket = (in_opcode[1:0] == OP_AGE) ? in_action[7:0] : toeplitz;

  // HASH REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= in_valid;
    end
  end

  ct_clock_gate u_hash_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_operation <= in_opcode[1:0];
    hash_state <= in_opcode[5:2];
    hash_tenant <= in_tenant;
    hash_action <= in_action;
    hash_request_key <= in_key;
    hash_bucket <= bucket;
  end

endmodule
