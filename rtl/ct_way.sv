// One way of the table: its two entry macros, capture registers and per-way results.
module ct_way
  import ct_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_sync_n,
  input  logic                    scan_en,

  // READ AT EDGE 2
  input  logic                    read_enable,
  input  logic [7:0]              read_bucket,

  // WRITE AT EDGE 5
  input  logic                    write_key,
  input  logic                    write_info,
  input  logic [7:0]              write_bucket,
  input  logic [KEY_LOW_BITS-1:0] write_key_data,
  input  logic [INFO_BITS-1:0]    write_info_data,

  // COMPARE AT EDGE 3
  input  logic                    capture_enable,
  input  logic                    same_bucket,      // the write in this cycle is to the bucket being read
  input  logic [KEY_BITS-1:0]     compare_key,
  input  logic [7:0]              compare_tenant,
  input  logic [15:0]             epoch,
  input  logic [255:0]            over_quota,
  input  logic [7:0]              credit_tenant,

  output logic                    key_match,
  output logic                    own_tenant,
  output logic                    tenant_over,
  output logic                    tenant_credited,
  output logic [15:0]             age_key,
  output logic [KEY_LOW_BITS-1:0] entry_key,
  output logic [INFO_BITS-1:0]    entry_info
);

  logic [KEY_LOW_BITS-1:0] key_read_data;
  logic [INFO_BITS-1:0]    info_read_data;
  logic [7:0]              stored_tenant;
  logic [15:0]             stored_timeout;
  logic                    capture_clk;

  // ENTRY MACROS
  ct_entry_key_ram u_key_ram (
    .clk          (clk),
    .chip_enable  (read_enable | write_key),
    .write_enable (write_key),
    .address      (read_enable ? read_bucket : write_bucket),
    .write_data   (write_key_data),
    .read_data    (key_read_data)
  );

  ct_entry_info_ram u_info_ram (
    .clk          (clk),
    .chip_enable  (read_enable | write_info),
    .write_enable (write_info),
    .address      (read_enable ? read_bucket : write_bucket),
    .write_data   (write_info_data),
    .read_data    (info_read_data)
  );

  // COMPARE
  assign stored_tenant = info_read_data[INFO_TENANT +: 8];
  assign stored_timeout = info_read_data[INFO_TIMEOUT +: 16];

  ct_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The results come from the macro data as read. The select unit replaces them for a way
  // that the previous operation writes in this cycle, while the capture registers take the
  // written data so that the output muxes see the entry as it stands.
  always_ff @(posedge capture_clk) begin
    key_match <= ({info_read_data[INFO_KEY_HIGH +: 16], key_read_data} == compare_key);
    own_tenant <= (stored_tenant == compare_tenant);
    tenant_over <= over_quota[stored_tenant];
    tenant_credited <= (stored_tenant == credit_tenant);
    age_key <= stored_timeout - epoch;
    entry_key <= (same_bucket & write_key) ? write_key_data : key_read_data;
    entry_info <= (same_bucket & write_info) ? write_info_data : info_read_data;
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (rst_sync_n) begin
      assert (!(read_enable && (write_key || write_info)));
    end
  end

endmodule
