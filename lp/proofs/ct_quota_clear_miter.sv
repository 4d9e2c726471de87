// Over-quota vector of the quota file with one tenant's clear term stuck at 0, against the file as built.
module ct_quota_clear_miter #(
  parameter int FAULT_TENANT = 130
) (
  input  logic        step,
  input  logic        rst_sync_n,
  input  logic        hash_valid,
  input  logic [1:0]  hash_operation,
  input  logic [7:0]  hash_tenant,
  input  logic        read_valid,
  input  logic        charge,
  input  logic [7:0]  charge_tenant,
  input  logic [15:0] charge_count,
  input  logic        credit,
  input  logic [7:0]  credit_tenant,
  input  logic        quota_slot,
  input  logic        quota_write,
  input  logic [7:0]  quota_tenant,
  input  logic [15:0] quota_write_limit,
  input  logic        init_write,
  input  logic [7:0]  init_bucket,
  input  logic        init_keep_limits,
  input  logic [63:0] quota_word
);

  localparam int PORT_BITS = 1 + 1 + 256 + 1 + 16 + 16;
  localparam int STATE_BITS = 5 + 1 + 8 + 16 + 1 + 1 + 8 + 8 + 256;

  logic                  clk = 1'b0;
  logic                  started = 1'b0;
  logic                  reset_since_init = 1'b0;
  logic [PORT_BITS-1:0]  good_port;
  logic [PORT_BITS-1:0]  planted_port;
  logic [31:0]           good_quota;
  logic [31:0]           planted_quota;
  logic [STATE_BITS-1:0] good_state;
  logic [STATE_BITS-1:0] planted_state;
  logic [15:0]           good_credit_written_count;
  logic [15:0]           planted_credit_written_count;
  logic                  good_read_enable;
  logic                  planted_read_enable;
  logic [63:0]           good_read_data;
  logic [63:0]           planted_read_data;
  logic                  good_read_parity;
  logic                  planted_read_parity;
  logic [6:0]            good_read_command;
  logic [6:0]            planted_read_command;
  logic                  good_write_parity;
  logic                  planted_write_parity;
  logic [134:0]          good_write_command;
  logic [134:0]          planted_write_command;

  // CLOCK
  // The script turns this register into one on the solver's step, so clk toggles in every step.
  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // RESET BEFORE INITIALISATION
  // A reset at the edge of a credit stops the recompute that the credit starts, so the planted
  // copy keeps the tenant over quota until the next initialisation write clears every bit.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    if (!rst_sync_n) begin
      reset_since_init <= 1'b1;
    end else if (init_write) begin
      reset_since_init <= 1'b0;
    end
  end

  // COPIES
  // Both copies take the same word on an enabled read, from quota_word, which stands for any
  // contents of the register file. They perform the same reads and writes, which the command
  // checks below hold, so equal reads return the same word. scan_en is low, so the proof covers the
  // functional mode only.
  ct_quota_good u_good (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (1'b0),
    .hash_valid            (hash_valid),
    .hash_operation        (hash_operation),
    .hash_tenant           (hash_tenant),
    .read_valid            (read_valid),
    .quota_count           (good_quota[15:0]),
    .quota_limit           (good_quota[31:16]),
    .quota_credited        (good_port[0]),
    .charge                (charge),
    .charge_tenant         (charge_tenant),
    .charge_count          (charge_count),
    .credit                (credit),
    .credit_tenant         (credit_tenant),
    .previous_clear        (good_port[1]),
    .over_quota            (good_port[257:2]),
    .quota_slot            (quota_slot),
    .quota_write           (quota_write),
    .quota_tenant          (quota_tenant),
    .quota_write_limit     (quota_write_limit),
    .quota_done            (good_port[258]),
    .quota_read_count      (good_port[274:259]),
    .quota_read_limit      (good_port[290:275]),
    .init_write            (init_write),
    .init_bucket           (init_bucket),
    .init_keep_limits      (init_keep_limits),
    .quota_word            (quota_word),
    .read_enable           (good_read_enable),
    .read_data             (good_read_data),
    .read_parity           (good_read_parity),
    .read_command          (good_read_command),
    .write_parity          (good_write_parity),
    .write_command         (good_write_command),
    .access_stage          (good_state[4:0]),
    .access_write          (good_state[5]),
    .access_tenant         (good_state[13:6]),
    .access_limit          (good_state[29:14]),
    .credit_read           (good_state[30]),
    .credit_written        (good_state[31]),
    .credit_read_tenant    (good_state[39:32]),
    .credit_written_tenant (good_state[47:40]),
    .one_over              (good_state[303:48]),
    .credit_written_count  (good_credit_written_count)
  );

  ct_quota_planted u_planted (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (1'b0),
    .hash_valid            (hash_valid),
    .hash_operation        (hash_operation),
    .hash_tenant           (hash_tenant),
    .read_valid            (read_valid),
    .quota_count           (planted_quota[15:0]),
    .quota_limit           (planted_quota[31:16]),
    .quota_credited        (planted_port[0]),
    .charge                (charge),
    .charge_tenant         (charge_tenant),
    .charge_count          (charge_count),
    .credit                (credit),
    .credit_tenant         (credit_tenant),
    .previous_clear        (planted_port[1]),
    .over_quota            (planted_port[257:2]),
    .quota_slot            (quota_slot),
    .quota_write           (quota_write),
    .quota_tenant          (quota_tenant),
    .quota_write_limit     (quota_write_limit),
    .quota_done            (planted_port[258]),
    .quota_read_count      (planted_port[274:259]),
    .quota_read_limit      (planted_port[290:275]),
    .init_write            (init_write),
    .init_bucket           (init_bucket),
    .init_keep_limits      (init_keep_limits),
    .quota_word            (quota_word),
    .read_enable           (planted_read_enable),
    .read_data             (planted_read_data),
    .read_parity           (planted_read_parity),
    .read_command          (planted_read_command),
    .write_parity          (planted_write_parity),
    .write_command         (planted_write_command),
    .access_stage          (planted_state[4:0]),
    .access_write          (planted_state[5]),
    .access_tenant         (planted_state[13:6]),
    .access_limit          (planted_state[29:14]),
    .credit_read           (planted_state[30]),
    .credit_written        (planted_state[31]),
    .credit_read_tenant    (planted_state[39:32]),
    .credit_written_tenant (planted_state[47:40]),
    .one_over              (planted_state[303:48]),
    .credit_written_count  (planted_credit_written_count)
  );

  // START
  // Both copies power up in the same state.
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (good_port == planted_port);
      assume (good_quota == planted_quota);
      assume (good_state == planted_state);
      assume (good_credit_written_count == planted_credit_written_count);
      assume (good_read_data == planted_read_data);
      assume (good_read_parity == planted_read_parity);
      assume (good_read_command == planted_read_command);
      assume (good_write_parity == planted_write_parity);
      assume (good_write_command == planted_write_command);
    end
  end

  // PORTS, FILE COMMANDS AND REGISTERS
  // The over-quota vectors may differ only in the cycle after a credit of the faulty tenant, while
  // its recompute is pending, or after a reset that no initialisation write has followed yet.
  // credit_read and credit_read_tenant are part of the compared state.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (good_port[1:0] == planted_port[1:0]);
      assert (good_port[PORT_BITS-1:258] == planted_port[PORT_BITS-1:258]);
      assert ((good_port[257:2] == planted_port[257:2]) || reset_since_init ||
              (good_state[30] && (good_state[39:32] == 8'(FAULT_TENANT))));
      assert (((good_port[257:2] ^ planted_port[257:2]) & ~(256'd1 << FAULT_TENANT)) == 256'd0);
      assert (good_quota == planted_quota);
      assert (good_read_data == planted_read_data);
      assert (good_read_parity == planted_read_parity);
      assert (good_read_command == planted_read_command);
      assert (good_write_parity == planted_write_parity);
      assert (good_write_command == planted_write_command);
      assert (good_state == planted_state);
      assert (!good_state[31] || (good_credit_written_count == planted_credit_written_count));
    end
  end

endmodule
