// Equivalence of the gated quota file with the metal version's, under the kit's macro read rule.
module ct_quota_miter (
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
  logic                  read_before;
  logic                  quota_known = 1'b1;
  logic [PORT_BITS-1:0]  metal_port;
  logic [PORT_BITS-1:0]  gated_port;
  logic [31:0]           metal_quota;
  logic [31:0]           gated_quota;
  logic [STATE_BITS-1:0] metal_state;
  logic [STATE_BITS-1:0] gated_state;
  logic [15:0]           metal_credit_written_count;
  logic [15:0]           gated_credit_written_count;
  logic                  metal_read_enable;
  logic                  gated_read_enable;
  logic [63:0]           metal_read_data;
  logic [63:0]           gated_read_data;
  logic                  metal_read_parity;
  logic                  gated_read_parity;
  logic [6:0]            metal_read_command;
  logic [6:0]            gated_read_command;
  logic                  metal_write_parity;
  logic                  gated_write_parity;
  logic [134:0]          metal_write_command;
  logic [134:0]          gated_write_command;

  // CLOCK
  // The script turns this register into one on the solver's step, so clk toggles in every step.
  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  // QUOTA CAPTURE
  // quota_count and quota_limit load at every read_valid edge, but the edge before enables the
  // read port for an insert only, or for a credit or an APB access that happens to fall there.
  // After a lookup, an update or an age, the metal copy loads the free word that the kit's macro
  // returns and the gated copy the word that its macro still holds. The select unit decides and
  // charges on the two for an insert only, so they are compared only after a capture that
  // follows an enabled read.
  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= metal_read_enable;
    if (read_valid) begin
      quota_known <= read_before;
    end
  end

  // COPIES
  // Both copies take the same word on an enabled read, from quota_word, which stands for any
  // contents of the register file. Two files that start with the same words and perform the same
  // reads and writes at the same edges hold the same words, so equal reads return the same word.
  // Up to the first edge at which the commands differ, a run with real files is a run of this
  // model, so the command checks below cover that edge too, and the shared word is sound. A read
  // edge with the read enable low leaves the metal copy's file with a free word of its own, and
  // the gated copy's file sees no read edge. scan_en is low, so the proof covers the functional
  // mode only.
  ct_quota_metal u_metal (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (1'b0),
    .hash_valid            (hash_valid),
    .hash_operation        (hash_operation),
    .hash_tenant           (hash_tenant),
    .read_valid            (read_valid),
    .quota_count           (metal_quota[15:0]),
    .quota_limit           (metal_quota[31:16]),
    .quota_credited        (metal_port[0]),
    .charge                (charge),
    .charge_tenant         (charge_tenant),
    .charge_count          (charge_count),
    .credit                (credit),
    .credit_tenant         (credit_tenant),
    .previous_clear        (metal_port[1]),
    .over_quota            (metal_port[257:2]),
    .quota_slot            (quota_slot),
    .quota_write           (quota_write),
    .quota_tenant          (quota_tenant),
    .quota_write_limit     (quota_write_limit),
    .quota_done            (metal_port[258]),
    .quota_read_count      (metal_port[274:259]),
    .quota_read_limit      (metal_port[290:275]),
    .init_write            (init_write),
    .init_bucket           (init_bucket),
    .init_keep_limits      (init_keep_limits),
    .quota_word            (quota_word),
    .read_enable           (metal_read_enable),
    .read_data             (metal_read_data),
    .read_parity           (metal_read_parity),
    .read_command          (metal_read_command),
    .write_parity          (metal_write_parity),
    .write_command         (metal_write_command),
    .access_stage          (metal_state[4:0]),
    .access_write          (metal_state[5]),
    .access_tenant         (metal_state[13:6]),
    .access_limit          (metal_state[29:14]),
    .credit_read           (metal_state[30]),
    .credit_written        (metal_state[31]),
    .credit_read_tenant    (metal_state[39:32]),
    .credit_written_tenant (metal_state[47:40]),
    .one_over              (metal_state[303:48]),
    .credit_written_count  (metal_credit_written_count)
  );

  ct_quota_gated u_gated (
    .clk                   (clk),
    .rst_sync_n            (rst_sync_n),
    .scan_en               (1'b0),
    .hash_valid            (hash_valid),
    .hash_operation        (hash_operation),
    .hash_tenant           (hash_tenant),
    .read_valid            (read_valid),
    .quota_count           (gated_quota[15:0]),
    .quota_limit           (gated_quota[31:16]),
    .quota_credited        (gated_port[0]),
    .charge                (charge),
    .charge_tenant         (charge_tenant),
    .charge_count          (charge_count),
    .credit                (credit),
    .credit_tenant         (credit_tenant),
    .previous_clear        (gated_port[1]),
    .over_quota            (gated_port[257:2]),
    .quota_slot            (quota_slot),
    .quota_write           (quota_write),
    .quota_tenant          (quota_tenant),
    .quota_write_limit     (quota_write_limit),
    .quota_done            (gated_port[258]),
    .quota_read_count      (gated_port[274:259]),
    .quota_read_limit      (gated_port[290:275]),
    .init_write            (init_write),
    .init_bucket           (init_bucket),
    .init_keep_limits      (init_keep_limits),
    .quota_word            (quota_word),
    .read_enable           (gated_read_enable),
    .read_data             (gated_read_data),
    .read_parity           (gated_read_parity),
    .read_command          (gated_read_command),
    .write_parity          (gated_write_parity),
    .write_command         (gated_write_command),
    .access_stage          (gated_state[4:0]),
    .access_write          (gated_state[5]),
    .access_tenant         (gated_state[13:6]),
    .access_limit          (gated_state[29:14]),
    .credit_read           (gated_state[30]),
    .credit_written        (gated_state[31]),
    .credit_read_tenant    (gated_state[39:32]),
    .credit_written_tenant (gated_state[47:40]),
    .one_over              (gated_state[303:48]),
    .credit_written_count  (gated_credit_written_count)
  );

  // START
  // Both copies power up in the same state. No input rule is needed, because apart from the
  // quota capture every use of the read data follows an edge at which the file's own logic
  // enables the read (a credit or an APB access).
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (metal_port == gated_port);
      assume (metal_quota == gated_quota);
      assume (metal_state == gated_state);
      assume (metal_credit_written_count == gated_credit_written_count);
      assume (metal_read_data == gated_read_data);
      assume (metal_read_parity == gated_read_parity);
      assume (metal_read_command == gated_read_command);
      assume (metal_write_parity == gated_write_parity);
      assume (metal_write_command == gated_write_command);
    end
  end

  // PORTS, FILE COMMANDS AND REGISTERS
  // credit_written_count loads at every edge and is used only while credit_written is high.
  always_ff @(posedge clk) begin
    if (started) begin
      assert (metal_port == gated_port);
      assert (!quota_known || (metal_quota == gated_quota));
      assert (metal_read_parity == gated_read_parity);
      assert (metal_read_command == gated_read_command);
      assert (metal_write_parity == gated_write_parity);
      assert (metal_write_command == gated_write_command);
      assert (metal_state == gated_state);
      assert (!metal_state[31] || (metal_credit_written_count == gated_credit_written_count));
    end
  end

endmodule
