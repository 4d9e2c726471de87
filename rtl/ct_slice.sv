// Connection-tracking lookup slice.
module ct_slice
  import ct_pkg::*;
#(
  parameter int WAYS = 10,
  localparam int HAND_BITS = (WAYS > 8) ? 4 : 3
) (
  // REQUEST
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [5:0]   req_opcode,
  input  logic [7:0]   req_tenant,
  input  logic [19:0]  req_action,
  input  logic [143:0] req_key,

  // RESPONSE
  output logic         rsp_valid,
  input  logic         rsp_ready,
  output logic [3:0]   rsp_status,
  output logic [3:0]   rsp_tcp_state,
  output logic [19:0]  rsp_action,

  // SLOW PATH
  output logic         slow_valid,
  input  logic         slow_ready,
  output logic [1:0]   slow_reason,
  output logic [7:0]   slow_tenant,
  output logic [3:0]   slow_tcp_state,
  output logic [19:0]  slow_action,
  output logic [143:0] slow_key,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // CLOCKS, RESETS AND SCAN
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,     // read only by the chains that the layout stitches
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  // RESETS
  logic rst_sync_n;
  logic apb_core_reset_sync_n;
  logic presetn_sync_n;

  // REGISTER CROSSING
  logic        reg_request;
  logic        reg_request_write;
  logic [11:2] reg_request_address;
  logic [31:0] reg_request_wdata;
  logic        reg_acknowledge;
  logic [31:0] reg_response_rdata;
  logic        reg_response_error;

  // REGISTERS
  logic         ctrl_enable;
  logic         flush_start;
  logic [15:0]  epoch;
  logic [14:0]  timeout;
  logic [150:0] hash_key;
  logic         quota_request;
  logic         quota_write;
  logic [7:0]   quota_tenant;
  logic [15:0]  quota_write_limit;
  logic         quota_done;
  logic [15:0]  quota_read_count;
  logic [15:0]  quota_read_limit;
  logic         event_lookup;
  logic         event_hit;
  logic         event_insert;
  logic         event_evict;
  logic         event_reject;
  logic         event_aged;

  // SLOT CONTROL AND INITIALISATION
  logic         core_busy;
  logic         pipeline_idle;
  logic         quota_slot;
  logic         init_write;
  logic [7:0]   init_bucket;
  logic         init_keep_limits;
  logic         rsp_pop;
  logic         slow_pop;
  logic         rsp_valid_q;
  logic         slow_valid_q;

  // EDGE 0
  logic                in_valid;
  logic [5:0]          in_opcode;
  logic [7:0]          in_tenant;
  logic [19:0]         in_action;
  logic [KEY_BITS-1:0] in_key;

  // EDGE 1
  logic                hash_valid;
  logic [1:0]          hash_operation;
  logic [3:0]          hash_state;
  logic [7:0]          hash_tenant;
  logic [19:0]         hash_action;
  logic [KEY_BITS-1:0] hash_request_key;
  logic [7:0]          hash_bucket;

  // EDGES 2 AND 3
  logic                read_valid;
  logic                same_bucket;
  logic                op_valid;
  logic [1:0]          op_operation;
  logic [3:0]          op_state;
  logic [7:0]          op_tenant;
  logic [19:0]         op_action;
  logic [KEY_BITS-1:0] op_key;
  logic [7:0]          op_bucket;
  logic [WAYS-1:0]     forward_key_way;
  logic [WAYS-1:0]     forward_info_way;
  logic                forward_match;
  logic                forward_own;
  logic                forward_over;
  logic [15:0]         forward_age_key;

  logic [WAYS-1:0]         key_match;
  logic [WAYS-1:0]         own_tenant;
  logic [WAYS-1:0]         tenant_over;
  logic [WAYS-1:0]         tenant_credited;
  logic [15:0]             age_key [WAYS];
  logic [KEY_LOW_BITS-1:0] entry_key [WAYS];
  logic [INFO_BITS-1:0]    entry_info [WAYS];
  logic [3*WAYS-1:0]       bucket_status;
  logic [HAND_BITS-1:0]    bucket_hand;

  logic [15:0]  quota_count;
  logic [15:0]  quota_limit;
  logic         quota_credited;
  logic         previous_clear;
  logic [255:0] over_quota;

  // EDGE 4
  logic            select_valid;
  logic [3:0]      select_code;
  logic [WAYS-1:0] select_way;
  logic            select_write_key;
  logic            select_write_info;
  logic            select_write_new;
  logic            select_write_renew;
  logic            select_write_status;
  logic [3*WAYS-1:0] select_status;
  logic            select_write_hand;
  logic [HAND_BITS-1:0] select_hand;
  logic            select_charge;
  logic [15:0]     select_charge_count;
  logic            select_credit;
  logic            select_slow;
  logic [1:0]      select_slow_reason;
  logic            select_hit;

  // EDGE 5
  logic [WAYS-1:0]         write_key_way;
  logic [WAYS-1:0]         write_info_way;
  logic [KEY_LOW_BITS-1:0] write_key_data;
  logic [INFO_BITS-1:0]    write_info_data;
  logic                    credit;
  logic [7:0]              credit_tenant;
  logic                    rsp_push;
  logic [RSP_BITS-1:0]     rsp_record;
  logic [RSP_BITS-1:0]     rsp_out;
  logic                    slow_push;
  logic                    slow_release;
  logic [SLOW_BITS-1:0]    slow_record;
  logic [SLOW_BITS-1:0]    slow_out;

  // RESET SYNCHRONIZERS
  ct_sync u_core_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  ct_sync u_apb_core_reset_sync (
    .clk (pclk),
    .d   (rst_n),
    .q   (apb_core_reset_sync_n)
  );

  ct_sync u_apb_reset_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_sync_n)
  );

  // APB AND REGISTERS
  ct_apb_side u_apb_side (
    .pclk              (pclk),
    .presetn_sync_n    (presetn_sync_n),
    .core_reset_sync_n (apb_core_reset_sync_n),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .request           (reg_request),
    .request_write     (reg_request_write),
    .request_address   (reg_request_address),
    .request_wdata     (reg_request_wdata),
    .acknowledge       (reg_acknowledge),
    .response_rdata    (reg_response_rdata),
    .response_error    (reg_response_error)
  );

  ct_regs u_regs (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .request           (reg_request),
    .request_write     (reg_request_write),
    .request_address   (reg_request_address),
    .request_wdata     (reg_request_wdata),
    .acknowledge       (reg_acknowledge),
    .response_rdata    (reg_response_rdata),
    .response_error    (reg_response_error),
    .ctrl_enable       (ctrl_enable),
    .flush_start       (flush_start),
    .epoch             (epoch),
    .timeout           (timeout),
    .hash_key          (hash_key),
    .quota_request     (quota_request),
    .quota_write       (quota_write),
    .quota_tenant      (quota_tenant),
    .quota_write_limit (quota_write_limit),
    .quota_done        (quota_done),
    .quota_read_count  (quota_read_count),
    .quota_read_limit  (quota_read_limit),
    .core_busy         (core_busy),
    .event_lookup      (event_lookup),
    .event_hit         (event_hit),
    .event_insert      (event_insert),
    .event_evict       (event_evict),
    .event_reject      (event_reject),
    .event_aged        (event_aged)
  );

  // SLOT CONTROL
  ct_request_in u_request_in (
    .clk           (clk),
    .rst_sync_n    (rst_sync_n),
    .scan_en       (scan_en),
    .req_valid     (req_valid),
    .req_ready     (req_ready),
    .req_opcode    (req_opcode),
    .req_tenant    (req_tenant),
    .req_action    (req_action),
    .req_key       (req_key),
    .ctrl_enable   (ctrl_enable),
    .flush_start   (flush_start),
    .core_busy     (core_busy),
    .pipeline_idle (pipeline_idle),
    .quota_request (quota_request),
    .quota_done    (quota_done),
    .quota_slot    (quota_slot),
    .rsp_pop       (rsp_pop),
    .slow_pop      (slow_pop),
    .slow_release  (slow_release),
    .in_valid      (in_valid),
    .in_opcode     (in_opcode),
    .in_tenant     (in_tenant),
    .in_action     (in_action),
    .in_key        (in_key)
  );

  ct_init u_init (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .flush_start      (flush_start),
    .pipeline_idle    (pipeline_idle),
    .core_busy        (core_busy),
    .init_write       (init_write),
    .init_bucket      (init_bucket),
    .init_keep_limits (init_keep_limits)
  );

  // HASH
  ct_hash u_hash (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_opcode        (in_opcode),
    .in_tenant        (in_tenant),
    .in_action        (in_action),
    .in_key           (in_key),
    .hash_key         (hash_key),
    .hash_valid       (hash_valid),
    .hash_operation   (hash_operation),
    .hash_state       (hash_state),
    .hash_tenant      (hash_tenant),
    .hash_action      (hash_action),
    .hash_request_key (hash_request_key),
    .hash_bucket      (hash_bucket)
  );

  // WAYS
  for (genvar w = 0; w < WAYS; w++) begin : g_way
    ct_way u_way (
      .clk             (clk),
      .rst_sync_n      (rst_sync_n),
      .scan_en         (scan_en),
      .read_enable     (hash_valid),
      .read_bucket     (hash_bucket),
      .write_key       (write_key_way[w]),
      .write_info      (write_info_way[w]),
      .write_bucket    (op_bucket),
      .write_key_data  (write_key_data),
      .write_info_data (write_info_data),
      .capture_enable  (read_valid),
      .same_bucket     (same_bucket),
      .compare_key     (hash_request_key),
      .compare_tenant  (hash_tenant),
      .epoch           (epoch),
      .over_quota      (over_quota),
      .credit_tenant   (credit_tenant),
      .key_match       (key_match[w]),
      .own_tenant      (own_tenant[w]),
      .tenant_over     (tenant_over[w]),
      .tenant_credited (tenant_credited[w]),
      .age_key         (age_key[w]),
      .entry_key       (entry_key[w]),
      .entry_info      (entry_info[w])
    );
  end

  ct_bucket_state #(
    .WAYS (WAYS)
  ) u_bucket_state (
    .clk            (clk),
    .rst_sync_n     (rst_sync_n),
    .scan_en        (scan_en),
    .read_enable    (hash_valid),
    .read_bucket    (hash_bucket),
    .capture_enable (read_valid),
    .same_bucket    (same_bucket),
    .bucket_status  (bucket_status),
    .bucket_hand    (bucket_hand),
    .write_status   (select_valid & select_write_status),
    .write_hand     (select_valid & select_write_hand),
    .write_bucket   (op_bucket),
    .new_status     (select_status),
    .new_hand       (select_hand),
    .init_write     (init_write),
    .init_bucket    (init_bucket)
  );

  // FORWARDING
  ct_forward #(
    .WAYS (WAYS)
  ) u_forward (
    .clk              (clk),
    .rst_sync_n       (rst_sync_n),
    .scan_en          (scan_en),
    .hash_valid       (hash_valid),
    .hash_operation   (hash_operation),
    .hash_state       (hash_state),
    .hash_tenant      (hash_tenant),
    .hash_action      (hash_action),
    .hash_request_key (hash_request_key),
    .hash_bucket      (hash_bucket),
    .write_key_way    (write_key_way),
    .write_info_way   (write_info_way),
    .written_tenant   (write_info_data[INFO_TENANT +: 8]),
    .written_timeout  (write_info_data[INFO_TIMEOUT +: 16]),
    .epoch            (epoch),
    .over_quota       (over_quota),
    .read_valid       (read_valid),
    .same_bucket      (same_bucket),
    .op_valid         (op_valid),
    .op_operation     (op_operation),
    .op_state         (op_state),
    .op_tenant        (op_tenant),
    .op_action        (op_action),
    .op_key           (op_key),
    .op_bucket        (op_bucket),
    .forward_key_way  (forward_key_way),
    .forward_info_way (forward_info_way),
    .forward_match    (forward_match),
    .forward_own      (forward_own),
    .forward_over     (forward_over),
    .forward_age_key  (forward_age_key)
  );

  // QUOTA
  ct_quota u_quota (
    .clk               (clk),
    .rst_sync_n        (rst_sync_n),
    .scan_en           (scan_en),
    .hash_valid        (hash_valid),
    .hash_operation    (hash_operation),
    .hash_tenant       (hash_tenant),
    .read_valid        (read_valid),
    .quota_count       (quota_count),
    .quota_limit       (quota_limit),
    .quota_credited    (quota_credited),
    .charge            (select_valid & select_charge),
    .charge_tenant     (op_tenant),
    .charge_count      (select_charge_count),
    .credit            (credit),
    .credit_tenant     (credit_tenant),
    .previous_clear    (previous_clear),
    .over_quota        (over_quota),
    .quota_slot        (quota_slot),
    .quota_write       (quota_write),
    .quota_tenant      (quota_tenant),
    .quota_write_limit (quota_write_limit),
    .quota_done        (quota_done),
    .quota_read_count  (quota_read_count),
    .quota_read_limit  (quota_read_limit),
    .init_write        (init_write),
    .init_bucket       (init_bucket),
    .init_keep_limits  (init_keep_limits)
  );

  // SELECT
  ct_select #(
    .WAYS (WAYS)
  ) u_select (
    .clk                 (clk),
    .rst_sync_n          (rst_sync_n),
    .scan_en             (scan_en),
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
    .select_valid        (select_valid),
    .select_code         (select_code),
    .select_way          (select_way),
    .select_write_key    (select_write_key),
    .select_write_info   (select_write_info),
    .select_write_new    (select_write_new),
    .select_write_renew  (select_write_renew),
    .select_write_status (select_write_status),
    .select_status       (select_status),
    .select_write_hand   (select_write_hand),
    .select_hand         (select_hand),
    .select_charge       (select_charge),
    .select_charge_count (select_charge_count),
    .select_credit       (select_credit),
    .select_slow         (select_slow),
    .select_slow_reason  (select_slow_reason),
    .select_hit          (select_hit)
  );

  // WRITE PATH
  ct_write #(
    .WAYS (WAYS)
  ) u_write (
    .clk                (clk),
    .rst_sync_n         (rst_sync_n),
    .op_state           (op_state),
    .op_tenant          (op_tenant),
    .op_action          (op_action),
    .op_key             (op_key),
    .op_operation       (op_operation),
    .select_valid       (select_valid),
    .select_code        (select_code),
    .select_way         (select_way),
    .select_write_key   (select_write_key),
    .select_write_info  (select_write_info),
    .select_write_new   (select_write_new),
    .select_write_renew (select_write_renew),
    .select_credit      (select_credit),
    .select_slow        (select_slow),
    .select_slow_reason (select_slow_reason),
    .select_hit         (select_hit),
    .entry_key          (entry_key),
    .entry_info         (entry_info),
    .epoch              (epoch),
    .timeout            (timeout),
    .write_key_way      (write_key_way),
    .write_info_way     (write_info_way),
    .write_key_data     (write_key_data),
    .write_info_data    (write_info_data),
    .credit             (credit),
    .credit_tenant      (credit_tenant),
    .rsp_push           (rsp_push),
    .rsp_record         (rsp_record),
    .slow_push          (slow_push),
    .slow_release       (slow_release),
    .slow_record        (slow_record),
    .event_lookup       (event_lookup),
    .event_hit          (event_hit),
    .event_insert       (event_insert),
    .event_evict        (event_evict),
    .event_reject       (event_reject),
    .event_aged         (event_aged)
  );

  // OUTPUT QUEUES
  ct_queue #(
    .WIDTH (RSP_BITS)
  ) u_rsp_queue (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .push        (rsp_push),
    .push_record (rsp_record),
    .out_valid   (rsp_valid_q),
    .out_ready   (rsp_ready),
    .out_record  (rsp_out)
  );

  ct_queue #(
    .WIDTH (SLOW_BITS)
  ) u_slow_queue (
    .clk         (clk),
    .rst_sync_n  (rst_sync_n),
    .scan_en     (scan_en),
    .push        (slow_push),
    .push_record (slow_record),
    .out_valid   (slow_valid_q),
    .out_ready   (slow_ready),
    .out_record  (slow_out)
  );

  // OUTPUT PORTS
  // The valids are gated by the synchronized reset as well, so no record leaves
  // in the cycles before the queue flops see the reset.
  assign rsp_valid = rsp_valid_q & rst_sync_n;
  assign rsp_pop = rsp_valid & rsp_ready;
  assign {rsp_status, rsp_tcp_state, rsp_action} = rsp_out;

  assign slow_valid = slow_valid_q & rst_sync_n;
  assign slow_pop = slow_valid & slow_ready;
  assign {slow_reason, slow_tenant, slow_tcp_state, slow_action, slow_key} = slow_out;

  // SCAN
  assign scan_out = 8'd0;

endmodule
