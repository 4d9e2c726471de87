package ct_slice_tb_pkg;

  // SIZES
`ifndef BENCH_WAYS
  `define BENCH_WAYS 10
`endif
  localparam int WAYS = `BENCH_WAYS;         // ways of the design under test
  localparam int BUCKETS = 256;
  localparam int TENANTS = 256;
  localparam int QUEUE_DEPTH = 4;
  localparam int INIT_CYCLES = 256;

  // OPERATIONS
  localparam bit [1:0] OP_LOOKUP = 2'd0;
  localparam bit [1:0] OP_INSERT = 2'd1;
  localparam bit [1:0] OP_UPDATE = 2'd2;
  localparam bit [1:0] OP_AGE = 2'd3;

  // RESPONSE CODES
  localparam bit [3:0] ST_HIT = 4'd0;
  localparam bit [3:0] ST_MISS = 4'd1;
  localparam bit [3:0] ST_INSERTED = 4'd2;
  localparam bit [3:0] ST_INSERTED_EVICT = 4'd3;
  localparam bit [3:0] ST_UPDATED = 4'd4;
  localparam bit [3:0] ST_NOT_FOUND = 4'd5;
  localparam bit [3:0] ST_REJECT_QUOTA = 4'd6;
  localparam bit [3:0] ST_REJECT_FULL = 4'd7;
  localparam bit [3:0] ST_AGED = 4'd8;
  localparam bit [3:0] ST_RENEWED = 4'd9;
  localparam bit [3:0] ST_AGE_NONE = 4'd10;
  localparam int STATUS_CODES = 11;

  // SLOW-PATH REASONS
  localparam bit [1:0] REASON_MISS = 2'd0;
  localparam bit [1:0] REASON_EVICTED = 2'd1;
  localparam bit [1:0] REASON_AGED = 2'd2;

  // REGISTERS
  localparam bit [11:0] ADDR_CTRL = 12'h000;
  localparam bit [11:0] ADDR_STATUS = 12'h004;
  localparam bit [11:0] ADDR_EPOCH = 12'h008;
  localparam bit [11:0] ADDR_TIMEOUT = 12'h00C;
  localparam bit [11:0] ADDR_HASH_KEY0 = 12'h010;
  localparam bit [11:0] ADDR_HASH_KEY4 = 12'h020;
  localparam bit [11:0] ADDR_QUOTA_INDEX = 12'h030;
  localparam bit [11:0] ADDR_QUOTA_LIMIT = 12'h034;
  localparam bit [11:0] ADDR_QUOTA_COUNT = 12'h038;
  localparam bit [11:0] ADDR_LOOKUP_EVENTS = 12'h040;
  localparam bit [11:0] ADDR_HIT_EVENTS = 12'h044;
  localparam bit [11:0] ADDR_INSERT_EVENTS = 12'h048;
  localparam bit [11:0] ADDR_EVICT_EVENTS = 12'h04C;
  localparam bit [11:0] ADDR_REJECT_EVENTS = 12'h050;
  localparam bit [11:0] ADDR_AGED_EVENTS = 12'h054;
  localparam int EVENT_COUNTERS = 6;

  localparam bit [151:0] HASH_KEY_RESET = 152'h6d5a56da_255b0ec2_4167253d_43a38fb0_d0ca2b;
  localparam bit [14:0] TIMEOUT_RESET = 15'h0100;

  // TRANSACTIONS
  typedef struct packed {
    bit [5:0] opcode;
    bit [7:0] tenant;
    bit [19:0] action;
    bit [143:0] key;
  } request_t;

  typedef struct packed {
    bit [3:0] status;
    bit [3:0] tcp_state;
    bit [19:0] action;
  } response_t;

  typedef struct packed {
    bit [1:0] reason;
    bit [7:0] tenant;
    bit [3:0] tcp_state;
    bit [19:0] action;
    bit [143:0] key;
  } record_t;

  typedef struct packed {
    bit [143:0] key;
    bit [7:0] tenant;
    bit [3:0] tcp_state;
    bit [15:0] timeout;
    bit [19:0] action;
  } entry_t;

  function automatic string status_name(bit [3:0] code);
    case (code)
      ST_HIT: return "HIT";
      ST_MISS: return "MISS";
      ST_INSERTED: return "INSERTED";
      ST_INSERTED_EVICT: return "INSERTED_EVICT";
      ST_UPDATED: return "UPDATED";
      ST_NOT_FOUND: return "NOT_FOUND";
      ST_REJECT_QUOTA: return "REJECT_QUOTA";
      ST_REJECT_FULL: return "REJECT_FULL";
      ST_AGED: return "AGED";
      ST_RENEWED: return "RENEWED";
      ST_AGE_NONE: return "AGE_NONE";
      default: return $sformatf("code%0d", code);
    endcase
  endfunction

  function automatic string op_name(bit [1:0] op);
    case (op)
      OP_LOOKUP: return "LOOKUP";
      OP_INSERT: return "INSERT";
      OP_UPDATE: return "UPDATE";
      default: return "AGE";
    endcase
  endfunction

  // Event counters that a response advances, LOOKUP_EVENTS first
  function automatic bit [EVENT_COUNTERS-1:0] events_of(bit [3:0] status, bit [1:0] op);
    bit [EVENT_COUNTERS-1:0] mask;
    mask = '0;
    mask[0] = op == OP_LOOKUP;
    mask[1] = status == ST_HIT;
    mask[2] = status == ST_INSERTED || status == ST_INSERTED_EVICT;
    mask[3] = status == ST_INSERTED_EVICT;
    mask[4] = status == ST_REJECT_QUOTA || status == ST_REJECT_FULL;
    mask[5] = status == ST_AGED;
    return mask;
  endfunction

  // Stimulus comes from this generator rather than $urandom, so that a run repeats exactly and a
  // gate-level reseed of $urandom changes nothing.
  class random_source;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 64'h1;
    endfunction

    function bit [63:0] next64();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] next32();
      bit [63:0] value;
      value = next64();
      return value[63:32];
    endfunction

    // Uniform in [low, high]
    function int range(int low, int high);
      bit [31:0] span;
      span = high - low + 1;
      return low + int'(next32() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function bit [143:0] key144();
      bit [143:0] key;
      key[143:128] = next64();
      key[127:64] = next64();
      key[63:0] = next64();
      return key;
    endfunction
  endclass

  // SCOREBOARD MODEL
  class slice_model;
    entry_t entry [BUCKETS][WAYS];
    bit valid [BUCKETS][WAYS];
    bit referenced [BUCKETS][WAYS];
    bit age_bit [BUCKETS][WAYS];
    int hand [BUCKETS];
    bit [15:0] count [TENANTS];
    bit [15:0] limit [TENANTS];

    bit enable;
    bit key_stale;
    bit [15:0] epoch;
    bit [14:0] timeout;
    bit [151:0] hash_key;
    bit [7:0] quota_index;
    bit [31:0] events [EVENT_COUNTERS];

    function new();
      reset();
    endfunction

    function void clear_table();
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          entry[b][w] = '0;
          valid[b][w] = 0;
          referenced[b][w] = 0;
          age_bit[b][w] = 0;
        end
        hand[b] = 0;
      end
      for (int t = 0; t < TENANTS; t++)
        count[t] = 0;
    endfunction

    function void reset();
      clear_table();
      for (int t = 0; t < TENANTS; t++)
        limit[t] = 16'hFFFF;
      enable = 1;
      key_stale = 0;
      epoch = 0;
      timeout = TIMEOUT_RESET;
      hash_key = HASH_KEY_RESET;
      quota_index = 0;
      for (int i = 0; i < EVENT_COUNTERS; i++)
        events[i] = 0;
    endfunction

    function void copy_from(slice_model other);
      for (int b = 0; b < BUCKETS; b++) begin
        for (int w = 0; w < WAYS; w++) begin
          entry[b][w] = other.entry[b][w];
          valid[b][w] = other.valid[b][w];
          referenced[b][w] = other.referenced[b][w];
          age_bit[b][w] = other.age_bit[b][w];
        end
        hand[b] = other.hand[b];
      end
      for (int t = 0; t < TENANTS; t++) begin
        count[t] = other.count[t];
        limit[t] = other.limit[t];
      end
      for (int i = 0; i < EVENT_COUNTERS; i++)
        events[i] = other.events[i];
      enable = other.enable;
      key_stale = other.key_stale;
      epoch = other.epoch;
      timeout = other.timeout;
      hash_key = other.hash_key;
      quota_index = other.quota_index;
    endfunction

    // SUPPORT FUNCTIONS
    function bit [7:0] bucket_of(bit [143:0] key);
      bit [7:0] bucket;
      bit [143:0] window;
      for (int b = 0; b < 8; b++) begin
        window = hash_key[b +: 144];
        bucket[b] = ^(key & window);
      end
      return bucket;
    endfunction

    function bit over_quota(bit [7:0] tenant);
      return count[tenant] > limit[tenant];
    endfunction

    // Signed 16-bit distance of a timeout epoch from EPOCH
    function int remaining(bit [15:0] when);
      bit [15:0] difference;
      difference = when - epoch;
      return int'($signed(difference));
    endfunction

    function bit [15:0] renewed_timeout();
      return epoch + {1'b0, timeout};
    endfunction

    function int find_way(int bucket, bit [143:0] key);
      for (int w = 0; w < WAYS; w++)
        if (valid[bucket][w] && entry[bucket][w].key == key)
          return w;
      return -1;
    endfunction

    function int free_ways(int bucket);
      int free;
      free = 0;
      for (int w = 0; w < WAYS; w++)
        if (!valid[bucket][w])
          free++;
      return free;
    endfunction

    function bit holds_over_quota(int bucket);
      for (int w = 0; w < WAYS; w++)
        if (valid[bucket][w] && over_quota(entry[bucket][w].tenant))
          return 1;
      return 0;
    endfunction

    function bit has_duplicate(int bucket);
      for (int i = 0; i < WAYS; i++)
        for (int j = i + 1; j < WAYS; j++)
          if (valid[bucket][i] && valid[bucket][j] && entry[bucket][i].key == entry[bucket][j].key)
            return 1;
      return 0;
    endfunction

    function void count_event(bit [3:0] status, bit [1:0] op);
      bit [EVENT_COUNTERS-1:0] mask;
      mask = events_of(status, op);
      for (int i = 0; i < EVENT_COUNTERS; i++)
        if (mask[i])
          events[i]++;
    endfunction

    function int clock_victim(int bucket);
      int victim;
      int way;
      victim = -1;
      for (int step = 0; step < WAYS; step++) begin
        way = (hand[bucket] + step) % WAYS;
        if (over_quota(entry[bucket][way].tenant) && !referenced[bucket][way]) begin
          victim = way;
          break;
        end
      end
      if (victim >= 0) begin
        for (int step = 0; step < WAYS; step++) begin
          way = (hand[bucket] + step) % WAYS;
          if (way == victim)
            break;
          if (over_quota(entry[bucket][way].tenant))
            referenced[bucket][way] = 0;
        end
      end
      else begin
        for (int step = 0; step < WAYS; step++) begin
          way = (hand[bucket] + step) % WAYS;
          if (over_quota(entry[bucket][way].tenant)) begin
            referenced[bucket][way] = 0;
            if (victim < 0)
              victim = way;
          end
        end
      end
      hand[bucket] = (victim + 1) % WAYS;
      return victim;
    endfunction

    function int own_oldest(int bucket, bit [7:0] tenant);
      int oldest;
      oldest = -1;
      for (int w = 0; w < WAYS; w++)
        if (entry[bucket][w].tenant == tenant)
          if (oldest < 0 || remaining(entry[bucket][w].timeout) < remaining(entry[bucket][oldest].timeout))
            oldest = w;
      return oldest;
    endfunction

    function record_t record_of(int bucket, int way, bit [1:0] reason);
      record_t record;
      record.reason = reason;
      record.tenant = entry[bucket][way].tenant;
      record.tcp_state = entry[bucket][way].tcp_state;
      record.action = entry[bucket][way].action;
      record.key = entry[bucket][way].key;
      return record;
    endfunction

    // OPERATIONS
    function void operate(request_t request, output response_t response, output bit has_record,
                          output record_t record);
      bit [1:0] op;
      bit [3:0] state;
      int bucket;
      int way;
      int victim;

      op = request.opcode[1:0];
      state = request.opcode[5:2];
      response = '0;
      has_record = 0;
      record = '0;
      bucket = (op == OP_AGE) ? int'(request.action[7:0]) : int'(bucket_of(request.key));

      case (op)
        OP_LOOKUP: begin
          way = find_way(bucket, request.key);
          if (way >= 0) begin
            response.status = ST_HIT;
            response.tcp_state = entry[bucket][way].tcp_state;
            response.action = entry[bucket][way].action;
            referenced[bucket][way] = 1;
            age_bit[bucket][way] = 1;
          end
          else begin
            response.status = ST_MISS;
            has_record = 1;
            record.reason = REASON_MISS;
            record.tenant = request.tenant;
            record.tcp_state = state;
            record.action = request.action;
            record.key = request.key;
          end
        end

        OP_INSERT: begin
          way = find_way(bucket, request.key);
          victim = -1;
          if (count[request.tenant] >= limit[request.tenant]) begin
            response.status = ST_REJECT_QUOTA;
          end
          else if (way >= 0) begin
            entry[bucket][way].tcp_state = state;
            entry[bucket][way].action = request.action;
            entry[bucket][way].timeout = renewed_timeout();
            referenced[bucket][way] = 1;
            response.status = ST_UPDATED;
          end
          else begin
            for (int w = 0; w < WAYS; w++)
              if (!valid[bucket][w] && way < 0)
                way = w;
            if (way >= 0) begin
              count[request.tenant]++;
              response.status = ST_INSERTED;
            end
            else begin
              if (holds_over_quota(bucket))
                victim = clock_victim(bucket);
              else
                victim = own_oldest(bucket, request.tenant);
              if (victim >= 0) begin
                way = victim;
                has_record = 1;
                record = record_of(bucket, way, REASON_EVICTED);
                if (entry[bucket][way].tenant != request.tenant) begin
                  count[entry[bucket][way].tenant]--;
                  count[request.tenant]++;
                end
                response.status = ST_INSERTED_EVICT;
              end
              else begin
                response.status = ST_REJECT_FULL;
              end
            end
            if (way >= 0) begin
              entry[bucket][way].key = request.key;
              entry[bucket][way].tenant = request.tenant;
              entry[bucket][way].tcp_state = state;
              entry[bucket][way].timeout = renewed_timeout();
              entry[bucket][way].action = request.action;
              valid[bucket][way] = 1;
              referenced[bucket][way] = 1;
              age_bit[bucket][way] = 0;
            end
          end
        end

        OP_UPDATE: begin
          way = find_way(bucket, request.key);
          if (way >= 0) begin
            entry[bucket][way].tcp_state = state;
            entry[bucket][way].action = request.action;
            entry[bucket][way].timeout = renewed_timeout();
            referenced[bucket][way] = 1;
            response.status = ST_UPDATED;
          end
          else begin
            response.status = ST_NOT_FOUND;
          end
        end

        default: begin
          way = -1;
          for (int w = 0; w < WAYS; w++)
            if (way < 0 && valid[bucket][w] && remaining(entry[bucket][w].timeout) < 0)
              way = w;
          if (way < 0) begin
            response.status = ST_AGE_NONE;
          end
          else if (age_bit[bucket][way]) begin
            entry[bucket][way].timeout = renewed_timeout();
            age_bit[bucket][way] = 0;
            response.status = ST_RENEWED;
          end
          else begin
            has_record = 1;
            record = record_of(bucket, way, REASON_AGED);
            valid[bucket][way] = 0;
            count[entry[bucket][way].tenant]--;
            response.status = ST_AGED;
          end
        end
      endcase

      count_event(response.status, op);
    endfunction

    // REGISTERS
    function bit hash_key_address(bit [11:0] address);
      return address[11:2] >= ADDR_HASH_KEY0[11:2] && address[11:2] <= ADDR_HASH_KEY4[11:2];
    endfunction

    // Returns 1 when the write starts a flush; the table is cleared at once, since no request is
    // accepted between the write and the end of the flush.
    function bit write_register(bit [11:0] address, bit [31:0] data, output bit error);
      bit flush;
      int index;
      flush = 0;
      error = 0;
      if (hash_key_address(address)) begin
        index = int'(address[11:2] - ADDR_HASH_KEY0[11:2]);
        if (enable) begin
          error = 1;
        end
        else begin
          if (index == 4)
            hash_key[151:128] = {1'b0, data[22:0]};
          else
            hash_key[32 * index +: 32] = data;
          key_stale = 1;
        end
        return 0;
      end
      case ({address[11:2], 2'b00})
        ADDR_CTRL: begin
          if (data[1] || (data[0] && !enable && key_stale))
            flush = 1;
          enable = data[0];
        end
        ADDR_EPOCH: epoch = data[15:0];
        ADDR_TIMEOUT: timeout = data[14:0];
        ADDR_QUOTA_INDEX: quota_index = data[7:0];
        ADDR_QUOTA_LIMIT: limit[quota_index] = data[15:0];
        ADDR_LOOKUP_EVENTS: events[0] = 0;
        ADDR_HIT_EVENTS: events[1] = 0;
        ADDR_INSERT_EVENTS: events[2] = 0;
        ADDR_EVICT_EVENTS: events[3] = 0;
        ADDR_REJECT_EVENTS: events[4] = 0;
        ADDR_AGED_EVENTS: events[5] = 0;
        default: error = 1;
      endcase
      if (flush) begin
        clear_table();
        key_stale = 0;
      end
      return flush;
    endfunction

    // STATUS.BUSY reads as 0 here; the bench knows when a flush may still be running.
    function bit [31:0] read_register(bit [11:0] address, output bit error);
      int index;
      error = 0;
      if (hash_key_address(address)) begin
        index = int'(address[11:2] - ADDR_HASH_KEY0[11:2]);
        if (index == 4)
          return {9'b0, hash_key[150:128]};
        return hash_key[32 * index +: 32];
      end
      case ({address[11:2], 2'b00})
        ADDR_CTRL: return {31'b0, enable};
        ADDR_STATUS: return {30'b0, key_stale, 1'b0};
        ADDR_EPOCH: return {16'b0, epoch};
        ADDR_TIMEOUT: return {17'b0, timeout};
        ADDR_QUOTA_INDEX: return {24'b0, quota_index};
        ADDR_QUOTA_LIMIT: return {16'b0, limit[quota_index]};
        ADDR_QUOTA_COUNT: return {16'b0, count[quota_index]};
        ADDR_LOOKUP_EVENTS: return events[0];
        ADDR_HIT_EVENTS: return events[1];
        ADDR_INSERT_EVENTS: return events[2];
        ADDR_EVICT_EVENTS: return events[3];
        ADDR_REJECT_EVENTS: return events[4];
        ADDR_AGED_EVENTS: return events[5];
        default: begin
          error = 1;
          return 0;
        end
      endcase
    endfunction
  endclass

endpackage
