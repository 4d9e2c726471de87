// Equivalence of the gated way with the metal version's, under the kit's macro read rule.
module ct_way_miter (
  input  logic         step,
  input  logic         rst_sync_n,
  input  logic         read_enable,
  input  logic [7:0]   read_bucket,
  input  logic         write_key,
  input  logic         write_info,
  input  logic [7:0]   write_bucket,
  input  logic [127:0] write_key_data,
  input  logic [63:0]  write_info_data,
  input  logic         capture_enable,
  input  logic         same_bucket,
  input  logic [143:0] compare_key,
  input  logic [7:0]   compare_tenant,
  input  logic [15:0]  epoch,
  input  logic [255:0] over_quota,
  input  logic [7:0]   credit_tenant,
  input  logic [127:0] key_word,
  input  logic [63:0]  info_word
);

  localparam int PORT_BITS = 1 + 1 + 1 + 1 + 16 + 128 + 64;

  logic                 clk = 1'b0;
  logic                 started = 1'b0;
  logic                 read_before;
  logic [PORT_BITS-1:0] metal_port;
  logic [PORT_BITS-1:0] gated_port;
  logic [127:0]         metal_key_read_data;
  logic [127:0]         gated_key_read_data;
  logic [63:0]          metal_info_read_data;
  logic [63:0]          gated_info_read_data;
  logic                 metal_key_parity;
  logic                 gated_key_parity;
  logic [136:0]         metal_key_command;
  logic [136:0]         gated_key_command;
  logic                 metal_info_parity;
  logic                 gated_info_parity;
  logic [72:0]          metal_info_command;
  logic [72:0]          gated_info_command;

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
  // Both copies take the same word on an enabled read, from key_word and info_word, which stands
  // for any contents of the macros. Two macros that start with the same words and perform the same
  // commands at the same edges hold the same words, so equal reads return the same word. Up to the
  // first edge at which the commands differ, a run with real macros is a run of this model, so the
  // command checks below cover that edge too, and the shared word is sound. An edge with the enable
  // low leaves the metal copy's macro with a free word of its own, and the gated copy's macro sees
  // no edge. scan_en is low, so the proof covers the functional mode only.
  ct_way_metal u_metal (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (1'b0),
    .read_enable     (read_enable),
    .read_bucket     (read_bucket),
    .write_key       (write_key),
    .write_info      (write_info),
    .write_bucket    (write_bucket),
    .write_key_data  (write_key_data),
    .write_info_data (write_info_data),
    .capture_enable  (capture_enable),
    .same_bucket     (same_bucket),
    .compare_key     (compare_key),
    .compare_tenant  (compare_tenant),
    .epoch           (epoch),
    .over_quota      (over_quota),
    .credit_tenant   (credit_tenant),
    .key_match       (metal_port[0]),
    .own_tenant      (metal_port[1]),
    .tenant_over     (metal_port[2]),
    .tenant_credited (metal_port[3]),
    .age_key         (metal_port[19:4]),
    .entry_key       (metal_port[147:20]),
    .entry_info      (metal_port[211:148]),
    .key_word        (key_word),
    .info_word       (info_word),
    .key_read_data   (metal_key_read_data),
    .info_read_data  (metal_info_read_data),
    .key_parity      (metal_key_parity),
    .key_command     (metal_key_command),
    .info_parity     (metal_info_parity),
    .info_command    (metal_info_command)
  );

  ct_way_gated u_gated (
    .clk             (clk),
    .rst_sync_n      (rst_sync_n),
    .scan_en         (1'b0),
    .read_enable     (read_enable),
    .read_bucket     (read_bucket),
    .write_key       (write_key),
    .write_info      (write_info),
    .write_bucket    (write_bucket),
    .write_key_data  (write_key_data),
    .write_info_data (write_info_data),
    .capture_enable  (capture_enable),
    .same_bucket     (same_bucket),
    .compare_key     (compare_key),
    .compare_tenant  (compare_tenant),
    .epoch           (epoch),
    .over_quota      (over_quota),
    .credit_tenant   (credit_tenant),
    .key_match       (gated_port[0]),
    .own_tenant      (gated_port[1]),
    .tenant_over     (gated_port[2]),
    .tenant_credited (gated_port[3]),
    .age_key         (gated_port[19:4]),
    .entry_key       (gated_port[147:20]),
    .entry_info      (gated_port[211:148]),
    .key_word        (key_word),
    .info_word       (info_word),
    .key_read_data   (gated_key_read_data),
    .info_read_data  (gated_info_read_data),
    .key_parity      (gated_key_parity),
    .key_command     (gated_key_command),
    .info_parity     (gated_info_parity),
    .info_command    (gated_info_command)
  );

  // START AND INPUT RULE
  // Both copies power up in the same state. capture_enable is high only at an edge that follows
  // one with read_enable high. The gated ct_slice connects every way's read_enable to hash_valid
  // and its capture_enable to ct_forward's read_valid, which the ct_forward proof shows to keep
  // this rule.
  always_ff @(posedge clk) begin
    if (!started) begin
      assume (metal_port == gated_port);
      assume (metal_key_read_data == gated_key_read_data);
      assume (metal_info_read_data == gated_info_read_data);
      assume (metal_key_parity == gated_key_parity);
      assume (metal_key_command == gated_key_command);
      assume (metal_info_parity == gated_info_parity);
      assume (metal_info_command == gated_info_command);
    end else begin
      assume (!capture_enable || read_before);
    end
  end

  // PORTS AND MACRO COMMANDS
  always_ff @(posedge clk) begin
    if (started) begin
      assert (metal_port == gated_port);
      assert (metal_key_parity == gated_key_parity);
      assert (metal_key_command == gated_key_command);
      assert (metal_info_parity == gated_info_parity);
      assert (metal_info_command == gated_info_command);
    end
  end

endmodule
