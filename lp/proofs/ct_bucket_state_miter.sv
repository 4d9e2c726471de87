// Equivalence of the gated bucket state with the metal version's, under the kit's macro read rule.
module ct_bucket_state_miter #(
  parameter int WAYS = 10,
  localparam int HAND_BITS = (WAYS > 8) ? 4 : 3
) (
  input  logic                 step,
  input  logic                 rst_sync_n,
  input  logic                 read_enable,
  input  logic [7:0]           read_bucket,
  input  logic                 capture_enable,
  input  logic                 same_bucket,
  input  logic                 write_status,
  input  logic                 write_hand,
  input  logic [7:0]           write_bucket,
  input  logic [3*WAYS-1:0]    new_status,
  input  logic [HAND_BITS-1:0] new_hand,
  input  logic                 init_write,
  input  logic [7:0]           init_bucket,
  input  logic [31:0]          status_word
);

  localparam int PORT_BITS = 3 * WAYS + HAND_BITS;

  logic                       clk = 1'b0;
  logic                       started = 1'b0;
  logic                       read_before;
  logic [PORT_BITS-1:0]       metal_port;
  logic [PORT_BITS-1:0]       gated_port;
  logic [31:0]                metal_status_read_data;
  logic [31:0]                gated_status_read_data;
  logic                       metal_status_parity;
  logic                       gated_status_parity;
  logic [40:0]                metal_status_command;
  logic [40:0]                gated_status_command;
  logic [256*HAND_BITS-1:0]   metal_hand;
  logic [256*HAND_BITS-1:0]   gated_hand;

  // CLOCK
  // The script turns this register into one on the solver's step, so clk toggles in every step.
  always_ff @(posedge step) begin
    clk <= ~clk;
  end

  always_ff @(posedge clk) begin
    started <= 1'b1;
    read_before <= read_enable;
  end

  // COPIES
  // Both copies take the same word on an enabled read, from status_word, which stands for any
  // contents of the status macro. Two macros that start with the same words and perform the same
  // commands at the same edges hold the same words, so equal reads return the same word. Up to the
  // first edge at which the commands differ, a run with real macros is a run of this model, so the
  // command checks below cover that edge too, and the shared word is sound. An edge with the enable
  // low leaves the metal copy's macro with a free word of its own, and the gated copy's macro sees
  // no edge. scan_en is low, so the proof covers the functional mode only.
  ct_bucket_state_metal u_metal (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (1'b0),
    .read_enable      (read_enable),
    .read_bucket      (read_bucket),
    .capture_enable   (capture_enable),
    .same_bucket      (same_bucket),
    .bucket_status    (metal_port[3*WAYS-1:0]),
    .bucket_hand      (metal_port[PORT_BITS-1:3*WAYS]),
    .write_status     (write_status),
    .write_hand       (write_hand),
    .write_bucket     (write_bucket),
    .new_status       (new_status),
    .new_hand         (new_hand),
    .init_write       (init_write),
    .init_bucket      (init_bucket),
    .status_word      (status_word),
    .status_read_data (metal_status_read_data),
    .status_parity    (metal_status_parity),
    .status_command   (metal_status_command),
    .hand             (metal_hand)
  );

  ct_bucket_state_gated u_gated (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (1'b0),
    .read_enable      (read_enable),
    .read_bucket      (read_bucket),
    .capture_enable   (capture_enable),
    .same_bucket      (same_bucket),
    .bucket_status    (gated_port[3*WAYS-1:0]),
    .bucket_hand      (gated_port[PORT_BITS-1:3*WAYS]),
    .write_status     (write_status),
    .write_hand       (write_hand),
    .write_bucket     (write_bucket),
    .new_status       (new_status),
    .new_hand         (new_hand),
    .init_write       (init_write),
    .init_bucket      (init_bucket),
    .status_word      (status_word),
    .status_read_data (gated_status_read_data),
    .status_parity    (gated_status_parity),
    .status_command   (gated_status_command),
    .hand             (gated_hand)
  );

  // START AND INPUT RULE
  // Both copies power up in the same state. capture_enable is high only at an edge that follows
  // one with read_enable high. The gated ct_slice connects read_enable to hash_valid and
  // capture_enable to ct_forward's read_valid, which the ct_forward proof shows to keep this rule.
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (metal_port == gated_port);
      assume (metal_status_read_data == gated_status_read_data);
      assume (metal_status_parity == gated_status_parity);
      assume (metal_status_command == gated_status_command);
      assume (metal_hand == gated_hand);
    end else begin
      assume (!capture_enable || read_before);
    end
  end

  // PORTS, MACRO COMMANDS AND HANDS
  always_ff @(posedge clk) begin
    if (started) begin
      assert (metal_port == gated_port);
      assert (metal_status_parity == gated_status_parity);
      assert (metal_status_command == gated_status_command);
      assert (metal_hand == gated_hand);
    end
  end

endmodule
