// Register file and core side of the APB crossing, in the clk domain.
module ct_regs (
  input  logic         clk,
  input  logic         rst_sync_n,
  input  logic         scan_en,
  input  logic         request,
  input  logic         request_write,
  input  logic [11:2]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic         ctrl_enable,
  output logic         flush_start,
  output logic [15:0]  epoch,
  output logic [14:0]  timeout,
  output logic [150:0] hash_key,
  output logic         quota_request,
  output logic         quota_write,
  output logic [7:0]   quota_tenant,
  output logic [15:0]  quota_write_limit,
  input  logic         quota_done,
  input  logic [15:0]  quota_read_count,
  input  logic [15:0]  quota_read_limit,
  input  logic         core_busy,
  input  logic         event_lookup,
  input  logic         event_hit,
  input  logic         event_insert,
  input  logic         event_evict,
  input  logic         event_reject,
  input  logic         event_aged
);

  // WORD ADDRESSES
  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_EPOCH = 10'h002;
  localparam logic [9:0] WORD_TIMEOUT = 10'h003;
  localparam logic [9:0] WORD_HASH_KEY0 = 10'h004;
  localparam logic [9:0] WORD_QUOTA_INDEX = 10'h00c;
  localparam logic [9:0] WORD_QUOTA_LIMIT = 10'h00d;
  localparam logic [9:0] WORD_QUOTA_COUNT = 10'h00e;
  localparam logic [9:0] WORD_EVENTS0 = 10'h010;

  localparam int HASH_KEY_WORDS = 5;
  localparam int EVENT_COUNTERS = 6;

  // Bit 151 of the documented key is zero and is not stored.
  localparam logic [151:0] HASH_KEY_RESET = 152'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2b;
  localparam logic [14:0] TIMEOUT_RESET = 15'h0100;

  // REQUEST SYNCHRONIZER
  logic request_sync;

  ct_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // ACCESS STATE
  typedef enum logic [1:0] {
    RELEASE,      // wait for the request to drop, then drop the acknowledge
    IDLE,
    DECODE,
    QUOTA
  } access_state_t;

  access_state_t state_q;
  logic          acknowledge_q;
  logic          quota_request_q;
  logic          request_dropped_q;   // request went low during a quota access

  // CAPTURED REQUEST
  logic        capture;
  logic        capture_clk;
  logic        access_write_q;
  logic [9:0]  access_word_q;
  logic [31:0] access_wdata_q;

  assign capture = (state_q == IDLE) & request_sync;

  ct_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write_q <= request_write;
    access_word_q <= request_address;
    access_wdata_q <= request_wdata;
  end

  // REGISTERS
  logic        ctrl_enable_q;
  logic        key_stale_q;
  logic        flush_start_q;
  logic [15:0] epoch_q;
  logic [14:0] timeout_q;
  logic [7:0]  quota_index_q;
  logic [150:0] hash_key_q;
  logic [EVENT_COUNTERS-1:0][31:0] event_count;

  // DECODE
  logic                      select_ctrl;
  logic                      select_status;
  logic                      select_epoch;
  logic                      select_timeout;
  logic                      select_quota_index;
  logic                      select_quota_limit;
  logic                      select_quota_count;
  logic [HASH_KEY_WORDS-1:0] select_hash_key;
  logic [EVENT_COUNTERS-1:0] select_event;
  logic                      mapped;
  logic                      access_error;
  logic                      quota_access;

  assign select_ctrl = access_word_q == WORD_CTRL;
  assign select_status = access_word_q == WORD_STATUS;
  assign select_epoch = access_word_q == WORD_EPOCH;
  assign select_timeout = access_word_q == WORD_TIMEOUT;
  assign select_quota_index = access_word_q == WORD_QUOTA_INDEX;
  assign select_quota_limit = access_word_q == WORD_QUOTA_LIMIT;
  assign select_quota_count = access_word_q == WORD_QUOTA_COUNT;

  for (genvar n = 0; n < HASH_KEY_WORDS; n++) begin : g_select_hash_key
    assign select_hash_key[n] = access_word_q == WORD_HASH_KEY0 + 10'(n);
  end

  for (genvar n = 0; n < EVENT_COUNTERS; n++) begin : g_select_event
    assign select_event[n] = access_word_q == WORD_EVENTS0 + 10'(n);
  end

  assign mapped = select_ctrl
                | select_status
                | select_epoch
                | select_timeout
                | (|select_hash_key)
                | select_quota_index
                | select_quota_limit
                | select_quota_count
                | (|select_event);

  assign access_error = ~mapped
                      | (access_write_q & (select_status | select_quota_count))
                      | (access_write_q & ctrl_enable_q & (|select_hash_key));

  assign quota_access = (select_quota_limit | select_quota_count) & ~access_error;

  // WRITE STROBES
  logic                      perform;
  logic                      write_strobe;
  logic                      write_ctrl;
  logic                      write_config;
  logic [HASH_KEY_WORDS-1:0] write_hash_key;
  logic [EVENT_COUNTERS-1:0] clear_event;
  logic                      enable_rise;

  // A request that dropped before this point belongs to an APB access that
  // was reset, so it is abandoned with no effect.
  assign perform = (state_q == DECODE) & request_sync;
  assign write_strobe = perform & access_write_q & ~access_error;
  assign write_ctrl = write_strobe & select_ctrl;
  assign write_config = write_strobe & (select_epoch | select_timeout | select_quota_index);
  assign write_hash_key = {HASH_KEY_WORDS{write_strobe}} & select_hash_key;
  assign clear_event = {EVENT_COUNTERS{write_strobe}} & select_event;
  assign enable_rise = ~ctrl_enable_q & access_wdata_q[0];

  // CONTROL AND STATUS
  // A flush asked for while the core is busy is dropped, and KEY_STALE is
  // still cleared, because the running flush or initialisation leaves the
  // table empty and no request is accepted meanwhile.
  logic flush_asked;

  assign flush_asked = write_ctrl & (access_wdata_q[1] | (enable_rise & key_stale_q));

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      ctrl_enable_q <= 1'b1;
      key_stale_q <= 1'b0;
      flush_start_q <= 1'b0;
    end
    else begin
      flush_start_q <= flush_asked & ~core_busy;

      if (write_ctrl)
        ctrl_enable_q <= access_wdata_q[0];

      if (|write_hash_key)
        key_stale_q <= 1'b1;
      else if (flush_asked)
        key_stale_q <= 1'b0;
    end
  end

  // CONFIGURATION REGISTERS
  // Gated flops need clock edges during reset, so reset opens every gate here.
  logic config_clk;

  ct_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (write_config | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_sync_n) begin
      epoch_q <= '0;
      timeout_q <= TIMEOUT_RESET;
      quota_index_q <= '0;
    end
    else begin
      if (write_config && select_epoch)
        epoch_q <= access_wdata_q[15:0];
      if (write_config && select_timeout)
        timeout_q <= access_wdata_q[14:0];
      if (write_config && select_quota_index)
        quota_index_q <= access_wdata_q[7:0];
    end
  end

  // HASH KEY
  logic hash_key_clk;

  ct_clock_gate u_hash_key_gate (
    .clk         (clk),
    .enable      ((|write_hash_key) | ~rst_sync_n),
    .test_enable (scan_en),
    .gated_clk   (hash_key_clk)
  );

  always_ff @(posedge hash_key_clk) begin
    if (!rst_sync_n) begin
      hash_key_q <= HASH_KEY_RESET[150:0];
    end
    else begin
      for (int n = 0; n < HASH_KEY_WORDS - 1; n++) begin
        if (write_hash_key[n])
          hash_key_q[32*n +: 32] <= access_wdata_q;
      end
      if (write_hash_key[HASH_KEY_WORDS-1])
        hash_key_q[150:128] <= access_wdata_q[22:0];
    end
  end

  // EVENT COUNTERS
  // A clear takes an event of the same cycle into the new count.
  logic [EVENT_COUNTERS-1:0] event_pulse;

  assign event_pulse = {event_aged, event_reject, event_evict, event_insert, event_hit, event_lookup};

  for (genvar n = 0; n < EVENT_COUNTERS; n++) begin : g_event
    logic        counter_clk;
    logic [31:0] count_q;

    ct_clock_gate u_gate (
      .clk         (clk),
      .enable      (event_pulse[n] | clear_event[n] | ~rst_sync_n),
      .test_enable (scan_en),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_sync_n)
        count_q <= '0;
      else if (clear_event[n])
        count_q <= 32'(event_pulse[n]);
      else
        count_q <= count_q + 32'(event_pulse[n]);
    end

    assign event_count[n] = count_q;
  end

  // READ DATA
  logic [159:0] hash_key_words;
  logic [31:0]  read_data;

  assign hash_key_words = {9'b0, hash_key_q};

  always_comb begin
    read_data = '0;
    if (select_ctrl)
      read_data = {31'b0, ctrl_enable_q};
    if (select_status)
      read_data = {30'b0, key_stale_q, core_busy | flush_start_q};
    if (select_epoch)
      read_data = {16'b0, epoch_q};
    if (select_timeout)
      read_data = {17'b0, timeout_q};
    if (select_quota_index)
      read_data = {24'b0, quota_index_q};
    for (int n = 0; n < HASH_KEY_WORDS; n++) begin
      if (select_hash_key[n])
        read_data = hash_key_words[32*n +: 32];
    end
    for (int n = 0; n < EVENT_COUNTERS; n++) begin
      if (select_event[n])
        read_data = event_count[n];
    end
  end

  // ACCESS SEQUENCE
  // Reset leaves the sequence in RELEASE, so a request raised before a core
  // reset is never taken after it.
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      state_q <= RELEASE;
      acknowledge_q <= 1'b0;
      quota_request_q <= 1'b0;
      request_dropped_q <= 1'b0;
    end
    else begin
      case (state_q)
        RELEASE: begin
          if (!request_sync) begin
            state_q <= IDLE;
            acknowledge_q <= 1'b0;
          end
        end

        IDLE: begin
          if (request_sync)
            state_q <= DECODE;
        end

        DECODE: begin
          if (!request_sync) begin
            state_q <= IDLE;
          end
          else if (quota_access) begin
            state_q <= QUOTA;
            quota_request_q <= 1'b1;
            request_dropped_q <= 1'b0;
          end
          else begin
            state_q <= RELEASE;
            acknowledge_q <= 1'b1;
          end
        end

        // A quota access given to the pipeline always runs to quota_done. If
        // its request dropped meanwhile it ends without an acknowledge.
        QUOTA: begin
          if (!request_sync)
            request_dropped_q <= 1'b1;
          if (quota_done) begin
            quota_request_q <= 1'b0;
            if (request_dropped_q || !request_sync) begin
              state_q <= IDLE;
            end
            else begin
              state_q <= RELEASE;
              acknowledge_q <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // RESPONSE
  // Loaded only as the acknowledge rises, so it holds while the acknowledge is high.
  logic        respond;
  logic        response_clk;
  logic        response_error_q;
  logic [31:0] response_rdata_q;
  logic [15:0] quota_value;

  assign respond = (perform & ~quota_access) | ((state_q == QUOTA) & quota_done);
  assign quota_value = select_quota_count ? quota_read_count : quota_read_limit;

  ct_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state_q == QUOTA) begin
      response_error_q <= 1'b0;
      response_rdata_q <= access_write_q ? '0 : {16'b0, quota_value};
    end
    else begin
      response_error_q <= access_error;
      response_rdata_q <= (access_write_q | access_error) ? '0 : read_data;
    end
  end

  // OUTPUTS
  assign acknowledge = acknowledge_q;
  assign response_rdata = response_rdata_q;
  assign response_error = response_error_q;
  assign ctrl_enable = ctrl_enable_q;
  assign flush_start = flush_start_q;
  assign epoch = epoch_q;
  assign timeout = timeout_q;
  assign hash_key = hash_key_q;
  assign quota_request = quota_request_q;
  assign quota_write = access_write_q;
  assign quota_tenant = quota_index_q;
  assign quota_write_limit = access_wdata_q[15:0];

endmodule
