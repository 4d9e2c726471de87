// Operation registers at the compare edge, and the results forwarded from the previous operation's write.
module ct_forward
  import ct_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                clk,
  input  logic                rst_sync_n,
  input  logic                scan_en,

  // HASH REGISTER
  input  logic                hash_valid,
  input  logic [1:0]          hash_operation,
  input  logic [3:0]          hash_state,
  input  logic [7:0]          hash_tenant,
  input  logic [19:0]         hash_action,
  input  logic [KEY_BITS-1:0] hash_request_key,
  input  logic [7:0]          hash_bucket,

  // WRITE OF THE PREVIOUS OPERATION
  input  logic [WAYS-1:0]     write_key_way,
  input  logic [WAYS-1:0]     write_info_way,
  input  logic [7:0]          written_tenant,
  input  logic [15:0]         written_timeout,

  input  logic [15:0]         epoch,
  input  logic [255:0]        over_quota,

  // EDGE 2
  output logic                read_valid,
  output logic                same_bucket,

  // EDGE 3
  output logic                op_valid,
  output logic [1:0]          op_operation,
  output logic [3:0]          op_state,
  output logic [7:0]          op_tenant,
  output logic [19:0]         op_action,
  output logic [KEY_BITS-1:0] op_key,
  output logic [7:0]          op_bucket,

  output logic [WAYS-1:0]     forward_key_way,
  output logic [WAYS-1:0]     forward_info_way,
  output logic                forward_match,
  output logic                forward_own,
  output logic                forward_over,
  output logic [15:0]         forward_age_key
);

  logic key_equal;
  logic compare_clk;
  logic op_clk;

  // VALID
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      read_valid <= 1'b0;
      op_valid <= 1'b0;
    end else begin
      read_valid <= hash_valid;
      op_valid <= read_valid;
    end
  end

  // EDGE 2
  // op_* still holds the operation one slot ahead, which writes its bucket at our edge 3.
  always_ff @(posedge clk) begin
    same_bucket <= hash_valid & op_valid & (hash_bucket == op_bucket);
  end

  ct_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (hash_valid),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    key_equal <= (hash_request_key == op_key);
  end

  // EDGE 3
  ct_clock_gate u_op_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (op_clk)
  );

  // The previous operation never credits the tenant of the entry that it writes,
  // so the over-quota bit of the written tenant needs no correction for that credit.
  always_ff @(posedge op_clk) begin
    op_operation <= hash_operation;
    op_state <= hash_state;
    op_tenant <= hash_tenant;
    op_action <= hash_action;
    op_key <= hash_request_key;
    op_bucket <= hash_bucket;
    forward_key_way <= {WAYS{same_bucket}} & write_key_way;
    forward_info_way <= {WAYS{same_bucket}} & write_info_way;
    forward_match <= key_equal;
    forward_own <= (written_tenant == hash_tenant);
    forward_over <= over_quota[written_tenant];
    forward_age_key <= written_timeout - epoch;
  end

endmodule
