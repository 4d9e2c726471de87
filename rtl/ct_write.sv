// Write path: entry write data, output records, the victim's tenant and the event pulses.
module ct_write
  import ct_pkg::*;
#(
  parameter int WAYS = 8
) (
  input  logic                    clk,
  input  logic                    rst_sync_n,

  // OPERATION REGISTERS
  input  logic [3:0]              op_state,
  input  logic [7:0]              op_tenant,
  input  logic [19:0]             op_action,
  input  logic [KEY_BITS-1:0]     op_key,
  input  logic [1:0]              op_operation,

  // SELECT REGISTER
  input  logic                    select_valid,
  input  logic [3:0]              select_code,
  input  logic [WAYS-1:0]         select_way,
  input  logic                    select_write_key,
  input  logic                    select_write_info,
  input  logic                    select_write_new,
  input  logic                    select_write_renew,
  input  logic                    select_credit,
  input  logic                    select_slow,
  input  logic [1:0]              select_slow_reason,
  input  logic                    select_hit,

  // CAPTURED ENTRIES
  input  logic [KEY_LOW_BITS-1:0] entry_key [WAYS],
  input  logic [INFO_BITS-1:0]    entry_info [WAYS],

  input  logic [15:0]             epoch,
  input  logic [14:0]             timeout,

  // ENTRY WRITE AT EDGE 5
  output logic [WAYS-1:0]         write_key_way,
  output logic [WAYS-1:0]         write_info_way,
  output logic [KEY_LOW_BITS-1:0] write_key_data,
  output logic [INFO_BITS-1:0]    write_info_data,

  // VICTIM
  output logic                    credit,
  output logic [7:0]              credit_tenant,

  // RECORDS
  output logic                    rsp_push,
  output logic [RSP_BITS-1:0]     rsp_record,
  output logic                    slow_push,
  output logic                    slow_release,
  output logic [SLOW_BITS-1:0]    slow_record,

  // EVENTS
  output logic                    event_lookup,
  output logic                    event_hit,
  output logic                    event_insert,
  output logic                    event_evict,
  output logic                    event_reject,
  output logic                    event_aged
);

  logic [KEY_LOW_BITS-1:0] chosen_key;
  logic [INFO_BITS-1:0]    chosen_info;
  logic [15:0]             chosen_key_high;
  logic [7:0]              chosen_tenant;
  logic [3:0]              chosen_state;
  logic [19:0]             chosen_action;
  logic [15:0]             renewed_timeout;

  // CHOSEN WAY
  always_comb begin
    chosen_key = '0;
    chosen_info = '0;
    for (int w = 0; w < WAYS; w++) begin
      chosen_key = chosen_key | (entry_key[w] & {KEY_LOW_BITS{select_way[w]}});
      chosen_info = chosen_info | (entry_info[w] & {INFO_BITS{select_way[w]}});
    end
  end

  assign chosen_key_high = chosen_info[INFO_KEY_HIGH +: 16];
  assign chosen_tenant = chosen_info[INFO_TENANT +: 8];
  assign chosen_state = chosen_info[INFO_STATE +: 4];
  assign chosen_action = chosen_info[INFO_ACTION +: 20];

  // ENTRY WRITE
  // The 256x64 macro has no write mask, so an update or renewal writes the whole word
  // back with the fields it keeps taken from the capture registers.
  always_ff @(posedge clk) begin
    renewed_timeout <= epoch + {1'b0, timeout};
  end

  assign write_key_way = {WAYS{select_valid & select_write_key}} & select_way;
  assign write_info_way = {WAYS{select_valid & select_write_info}} & select_way;
  assign write_key_data = op_key[KEY_LOW_BITS-1:0];
  assign write_info_data[INFO_KEY_HIGH +: 16] = select_write_renew ? chosen_key_high : op_key[KEY_BITS-1:KEY_LOW_BITS];
  assign write_info_data[INFO_TENANT +: 8] = select_write_new ? op_tenant : chosen_tenant;
  assign write_info_data[INFO_STATE +: 4] = select_write_renew ? chosen_state : op_state;
  assign write_info_data[INFO_TIMEOUT +: 16] = renewed_timeout;
  assign write_info_data[INFO_ACTION +: 20] = select_write_renew ? chosen_action : op_action;

  // VICTIM
  assign credit = select_valid & select_credit;
  assign credit_tenant = chosen_tenant;

  // RESPONSE RECORD
  assign rsp_push = select_valid;
  assign rsp_record = select_hit ? {select_code, chosen_state, chosen_action} : {select_code, 24'd0};

  // SLOW-PATH RECORD
  assign slow_push = select_valid & select_slow;
  assign slow_release = select_valid & ~select_slow;
  assign slow_record = (select_slow_reason == SLOW_MISS) ? {select_slow_reason, op_tenant, op_state, op_action, op_key}
                                                          : {select_slow_reason, chosen_tenant, chosen_state, chosen_action, chosen_key_high, chosen_key};

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      event_lookup <= 1'b0;
      event_hit <= 1'b0;
      event_insert <= 1'b0;
      event_evict <= 1'b0;
      event_reject <= 1'b0;
      event_aged <= 1'b0;
    end else begin
      event_lookup <= select_valid & (op_operation == OP_LOOKUP);
      event_hit <= select_valid & (select_code == RSP_HIT);
      event_insert <= select_valid & ((select_code == RSP_INSERTED) | (select_code == RSP_INSERTED_EVICT));
      event_evict <= select_valid & (select_code == RSP_INSERTED_EVICT);
      event_reject <= select_valid & ((select_code == RSP_REJECT_QUOTA) | (select_code == RSP_REJECT_FULL));
      event_aged <= select_valid & (select_code == RSP_AGED);
    end
  end

endmodule
