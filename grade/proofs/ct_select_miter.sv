// Equivalence of the speed grade's select with the ECO release's, for one operation.
module ct_select_miter #(
  parameter int WAYS = 10,
  localparam int HAND_BITS = (WAYS > 8) ? 4 : 3,
  localparam int OUT_BITS = 1 + 4 + WAYS + 5 + 3 * WAYS + 1 + HAND_BITS + 1 + 16 + 2 + 2 + 1
) (
  input  logic                 step,
  input  logic                 rst_sync_n,
  input  logic                 op_valid,
  input  logic [1:0]           op_operation,
  input  logic [WAYS-1:0]      key_match,
  input  logic [WAYS-1:0]      own_tenant,
  input  logic [WAYS-1:0]      tenant_over,
  input  logic [WAYS-1:0]      tenant_credited,
  input  logic [16*WAYS-1:0]   age_key,
  input  logic [3*WAYS-1:0]    bucket_status,
  input  logic [HAND_BITS-1:0] bucket_hand,
  input  logic [WAYS-1:0]      forward_key_way,
  input  logic [WAYS-1:0]      forward_info_way,
  input  logic                 forward_match,
  input  logic                 forward_own,
  input  logic                 forward_over,
  input  logic [15:0]          forward_age_key,
  input  logic                 previous_clear,
  input  logic [15:0]          quota_count,
  input  logic [15:0]          quota_limit,
  input  logic                 quota_credited
);

  logic                clk = 1'b0;
  logic                started = 1'b0;
  logic [OUT_BITS-1:0] eco_out;
  logic [OUT_BITS-1:0] grade_out;

  // CLOCK
  // The script turns this register into one on the solver's step, so clk toggles in every step.
  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // COPIES
  // Scan mode opens the select gate without an operation, when forward_info_way need not be
  // one-hot, so the miter covers the functional mode only (scan_en low).
  ct_select_eco u_eco (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (1'b0),
    .op_valid            (op_valid),
    .op_operation        (op_operation),
    .key_match           (key_match),
    .own_tenant          (own_tenant),
    .tenant_over         (tenant_over),
    .tenant_credited     (tenant_credited),
    .age_key             (age_key),
    .bucket_status       (bucket_status),
    .bucket_hand         (bucket_hand),
    .forward_key_way     (forward_key_way),
    .forward_info_way    (forward_info_way),
    .forward_match       (forward_match),
    .forward_own         (forward_own),
    .forward_over        (forward_over),
    .forward_age_key     (forward_age_key),
    .previous_clear      (previous_clear),
    .quota_count         (quota_count),
    .quota_limit         (quota_limit),
    .quota_credited      (quota_credited),
    .select_valid        (eco_out[0]),
    .select_code         (eco_out[4:1]),
    .select_way          (eco_out[WAYS+4:5]),
    .select_write_key    (eco_out[WAYS+5]),
    .select_write_info   (eco_out[WAYS+6]),
    .select_write_new    (eco_out[WAYS+7]),
    .select_write_renew  (eco_out[WAYS+8]),
    .select_write_status (eco_out[WAYS+9]),
    .select_status       (eco_out[4*WAYS+9:WAYS+10]),
    .select_write_hand   (eco_out[4*WAYS+10]),
    .select_hand         (eco_out[4*WAYS+HAND_BITS+10:4*WAYS+11]),
    .select_charge       (eco_out[4*WAYS+HAND_BITS+11]),
    .select_charge_count (eco_out[4*WAYS+HAND_BITS+27:4*WAYS+HAND_BITS+12]),
    .select_credit       (eco_out[4*WAYS+HAND_BITS+28]),
    .select_slow         (eco_out[4*WAYS+HAND_BITS+29]),
    .select_slow_reason  (eco_out[4*WAYS+HAND_BITS+31:4*WAYS+HAND_BITS+30]),
    .select_hit          (eco_out[4*WAYS+HAND_BITS+32])
  );

  ct_select_grade u_grade (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (1'b0),
    .op_valid            (op_valid),
    .op_operation        (op_operation),
    .key_match           (key_match),
    .own_tenant          (own_tenant),
    .tenant_over         (tenant_over),
    .tenant_credited     (tenant_credited),
    .age_key             (age_key),
    .bucket_status       (bucket_status),
    .bucket_hand         (bucket_hand),
    .forward_key_way     (forward_key_way),
    .forward_info_way    (forward_info_way),
    .forward_match       (forward_match),
    .forward_own         (forward_own),
    .forward_over        (forward_over),
    .forward_age_key     (forward_age_key),
    .previous_clear      (previous_clear),
    .quota_count         (quota_count),
    .quota_limit         (quota_limit),
    .quota_credited      (quota_credited),
    .select_valid        (grade_out[0]),
    .select_code         (grade_out[4:1]),
    .select_way          (grade_out[WAYS+4:5]),
    .select_write_key    (grade_out[WAYS+5]),
    .select_write_info   (grade_out[WAYS+6]),
    .select_write_new    (grade_out[WAYS+7]),
    .select_write_renew  (grade_out[WAYS+8]),
    .select_write_status (grade_out[WAYS+9]),
    .select_status       (grade_out[4*WAYS+9:WAYS+10]),
    .select_write_hand   (grade_out[4*WAYS+10]),
    .select_hand         (grade_out[4*WAYS+HAND_BITS+10:4*WAYS+11]),
    .select_charge       (grade_out[4*WAYS+HAND_BITS+11]),
    .select_charge_count (grade_out[4*WAYS+HAND_BITS+27:4*WAYS+HAND_BITS+12]),
    .select_credit       (grade_out[4*WAYS+HAND_BITS+28]),
    .select_slow         (grade_out[4*WAYS+HAND_BITS+29]),
    .select_slow_reason  (grade_out[4*WAYS+HAND_BITS+31:4*WAYS+HAND_BITS+30]),
    .select_hit          (grade_out[4*WAYS+HAND_BITS+32])
  );

  // START AND INPUT RULE
  // Every output is a register loaded from the inputs alone, so equal registers at the start
  // reduce the proof to the next-state logic of one operation.
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (eco_out == grade_out);
    end
    if (op_valid) begin
      assume ((forward_info_way & (forward_info_way - WAYS'(1))) == '0);
    end
  end

  // PORTS
  always_ff @(posedge clk) begin
    if (started) begin
      assert (eco_out == grade_out);
    end
  end

endmodule
