// Hit and victim select, quota decision and the new bucket state of one operation.
module ct_select
  import ct_pkg::*;
#(
  parameter int WAYS = 8,
  localparam int HAND_BITS = (WAYS > 8) ? 4 : 3
) (
  input  logic              clk,
  input  logic              rst_sync_n,
  input  logic              scan_en,

  // OPERATION AT EDGE 3
  input  logic              op_valid,
  input  logic [1:0]        op_operation,

  // WAY RESULTS AT EDGE 3
  input  logic [WAYS-1:0]   key_match,
  input  logic [WAYS-1:0]   own_tenant,
  input  logic [WAYS-1:0]   tenant_over,
  input  logic [WAYS-1:0]   tenant_credited,
  input  logic [15:0]       age_key [WAYS],
  input  logic [3*WAYS-1:0] bucket_status,
  input  logic [HAND_BITS-1:0] bucket_hand,

  // FORWARDED FROM THE PREVIOUS OPERATION
  input  logic [WAYS-1:0]   forward_key_way,
  input  logic [WAYS-1:0]   forward_info_way,
  input  logic              forward_match,
  input  logic              forward_own,
  input  logic              forward_over,
  input  logic [15:0]       forward_age_key,
  input  logic              previous_clear,     // the previous credit cleared its tenant's over-quota bit

  // QUOTA OF THE INSERTING TENANT
  input  logic [15:0]       quota_count,
  input  logic [15:0]       quota_limit,
  input  logic              quota_credited,     // the previous operation credits this tenant after our read

  // SELECT REGISTER AT EDGE 4
  output logic              select_valid,
  output logic [3:0]        select_code,
  output logic [WAYS-1:0]   select_way,
  output logic              select_write_key,
  output logic              select_write_info,
  output logic              select_write_new,
  output logic              select_write_renew,
  output logic              select_write_status,
  output logic [3*WAYS-1:0] select_status,
  output logic              select_write_hand,
  output logic [HAND_BITS-1:0] select_hand,
  output logic              select_charge,
  output logic [15:0]       select_charge_count,
  output logic              select_credit,
  output logic              select_slow,
  output logic [1:0]        select_slow_reason,
  output logic              select_hit
);

  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] referenced;
  logic [WAYS-1:0] aged;
  logic [WAYS-1:0] way_match;
  logic [WAYS-1:0] way_own;
  logic [WAYS-1:0] way_over;
  logic [WAYS-1:0] way_expired;
  logic [15:0]     way_age_key [WAYS];

  logic            hit;
  logic [WAYS-1:0] free_way;
  logic            free;
  logic [WAYS-1:0] from_hand;
  logic [WAYS-1:0] unreferenced;
  logic [WAYS-1:0] first_victim;
  logic [WAYS-1:0] first_passed;
  logic [WAYS-1:0] second_victim;
  logic            clock_found;
  logic [WAYS-1:0] clock_victim;
  logic [WAYS-1:0] clock_release;
  logic [HAND_BITS-1:0] clock_hand;
  logic            own_wins [WAYS][WAYS];
  logic [WAYS-1:0] own_oldest;
  logic            own_found;
  logic [WAYS-1:0] expired_way;
  logic            expired_found;
  logic            renew;

  logic            quota_reject;
  logic [15:0]     charge_count;

  logic [3:0]      code;
  logic [WAYS-1:0] way;
  logic            write_key;
  logic            write_info;
  logic            write_new;
  logic            write_renew;
  logic            write_status;
  logic [WAYS-1:0] new_valid;
  logic [WAYS-1:0] new_referenced;
  logic [WAYS-1:0] new_aged;
  logic            write_hand;
  logic            charge;
  logic            credit;
  logic            slow;
  logic [1:0]      slow_reason;
  logic            select_clk;

  // Lowest set bit, one-hot
  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] x);
    logic [WAYS-1:0] below;
    for (int w = 0; w < WAYS; w++) begin
      below[w] = |(x & ((WAYS'(1) << w) - WAYS'(1)));
    end
    return x & ~below;
  endfunction

  // First set bit from the hand, one-hot
  function automatic logic [WAYS-1:0] first_from_hand(input logic [WAYS-1:0] x,
                                                      input logic [WAYS-1:0] at_or_after);
    logic [WAYS-1:0] upper;
    upper = x & at_or_after;
    return (|upper) ? lowest(upper) : lowest(x);
  endfunction

  // Ways passed before the victim
  function automatic logic [WAYS-1:0] passed_before(input logic [WAYS-1:0] x,
                                                    input logic [WAYS-1:0] at_or_after);
    logic [WAYS-1:0] upper;
    logic [WAYS-1:0] upper_seen;
    logic [WAYS-1:0] seen;
    upper = x & at_or_after;
    for (int w = 0; w < WAYS; w++) begin
      upper_seen[w] = |(upper & ((WAYS'(2) << w) - WAYS'(1)));
      seen[w] = |(x & ((WAYS'(2) << w) - WAYS'(1)));
    end
    return (|upper) ? (at_or_after & ~upper_seen) : (at_or_after | ~seen);
  endfunction

  function automatic logic [HAND_BITS-1:0] index_of(input logic [WAYS-1:0] one_hot);
    logic [HAND_BITS-1:0] index;
    index = '0;
    for (int w = 0; w < WAYS; w++) begin
      index = index | (one_hot[w] ? HAND_BITS'(w) : '0);
    end
    return index;
  endfunction

  // FORWARDED WAY RESULTS
  // A way that the previous operation wrote at our edge 3 takes that operation's results.
  // The over-quota bits of the other ways lose a bit that the previous credit cleared.
  assign valid = bucket_status[WAYS-1:0];
  assign referenced = bucket_status[2*WAYS-1:WAYS];
  assign aged = bucket_status[3*WAYS-1:2*WAYS];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_match[w] = valid[w] & (forward_key_way[w] ? forward_match : key_match[w]);
      way_own[w] = valid[w] & (forward_info_way[w] ? forward_own : own_tenant[w]);
      way_over[w] = valid[w] & (forward_info_way[w] ? forward_over : (tenant_over[w] & ~(previous_clear & tenant_credited[w])));
      way_age_key[w] = forward_info_way[w] ? forward_age_key : age_key[w];
      way_expired[w] = valid[w] & way_age_key[w][15];
    end
  end

  // HIT AND FREE WAY
  assign hit = |way_match;
  assign free_way = lowest(~valid);
  assign free = ~&valid;

  // CLOCK SWEEP
  // The first pass takes an over-quota entry whose reference bit is clear. If every
  // over-quota entry is referenced, the second pass takes the first one from the hand.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      from_hand[w] = (HAND_BITS'(w) >= bucket_hand);
    end
  end

  assign unreferenced = way_over & ~referenced;
  assign first_victim = first_from_hand(unreferenced, from_hand);
  assign first_passed = passed_before(unreferenced, from_hand);
  assign second_victim = first_from_hand(way_over, from_hand);
  assign clock_found = |way_over;
  assign clock_victim = (|unreferenced) ? first_victim : second_victim;
  assign clock_release = (|unreferenced) ? (way_over & first_passed) : way_over;
  assign clock_hand = index_of({clock_victim[WAYS-2:0], clock_victim[WAYS-1]});

  // OWN OLDEST
  // Pairwise compare, ties to the lower way
  always_comb begin
    for (int i = 0; i < WAYS; i++) begin
      for (int j = 0; j < WAYS; j++) begin
        own_wins[i][j] = 1'b1;
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      for (int j = i + 1; j < WAYS; j++) begin
        own_wins[i][j] = (signed'(way_age_key[i]) <= signed'(way_age_key[j]));
        own_wins[j][i] = ~own_wins[i][j];
      end
    end
    for (int i = 0; i < WAYS; i++) begin
      own_oldest[i] = way_own[i];
      for (int j = 0; j < WAYS; j++) begin
        own_oldest[i] = own_oldest[i] & (~way_own[j] | own_wins[i][j]);
      end
    end
  end

  assign own_found = |way_own;

  // AGE
  assign expired_way = lowest(way_expired);
  assign expired_found = |way_expired;
  assign renew = |(expired_way & aged);

  // QUOTA DECISION
  // A credit of this tenant by the previous operation lands after our read. The credited
  // count is one less, so "count - 1 >= limit" is decided as "count > limit" on the read value.
  assign quota_reject = quota_credited ? (quota_count > quota_limit) : (quota_count >= quota_limit);
  assign charge_count = quota_credited ? quota_count : quota_count + 16'd1;

  // OPERATION
  always_comb begin
    code = RSP_AGE_NONE;
    way = '0;
    write_key = 1'b0;
    write_info = 1'b0;
    write_new = 1'b0;
    write_renew = 1'b0;
    write_status = 1'b0;
    new_valid = valid;
    new_referenced = referenced;
    new_aged = aged;
    write_hand = 1'b0;
    charge = 1'b0;
    credit = 1'b0;
    slow = 1'b0;
    slow_reason = SLOW_MISS;

    case (op_operation)
      OP_LOOKUP: begin
        if (hit) begin
          code = RSP_HIT;
          way = way_match;
          write_status = 1'b1;
          new_referenced = referenced | way_match;
          new_aged = aged | way_match;
        end else begin
          code = RSP_MISS;
          slow = 1'b1;
          slow_reason = SLOW_MISS;
        end
      end

      OP_UPDATE: begin
        if (hit) begin
          code = RSP_UPDATED;
          way = way_match;
          write_info = 1'b1;
          write_status = 1'b1;
          new_referenced = referenced | way_match;
        end else begin
          code = RSP_NOT_FOUND;
        end
      end

      OP_INSERT: begin
        if (quota_reject) begin
          code = RSP_REJECT_QUOTA;
        end else if (hit) begin
          code = RSP_UPDATED;
          way = way_match;
          write_info = 1'b1;
          write_status = 1'b1;
          new_referenced = referenced | way_match;
        end else if (free) begin
          code = RSP_INSERTED;
          way = free_way;
          write_key = 1'b1;
          write_info = 1'b1;
          write_new = 1'b1;
          write_status = 1'b1;
          new_valid = valid | free_way;
          new_referenced = referenced | free_way;
          new_aged = aged & ~free_way;
          charge = 1'b1;
        end else if (clock_found) begin
          code = RSP_INSERTED_EVICT;
          way = clock_victim;
          write_key = 1'b1;
          write_info = 1'b1;
          write_new = 1'b1;
          write_status = 1'b1;
          new_referenced = (referenced & ~clock_release) | clock_victim;
          new_aged = aged & ~clock_victim;
          write_hand = 1'b1;
          charge = 1'b1;
          credit = 1'b1;
          slow = 1'b1;
          slow_reason = SLOW_EVICTED;
        end else if (own_found) begin
          code = RSP_INSERTED_EVICT;
          way = own_oldest;
          write_key = 1'b1;
          write_info = 1'b1;
          write_new = 1'b1;
          write_status = 1'b1;
          new_referenced = referenced | own_oldest;
          new_aged = aged & ~own_oldest;
          slow = 1'b1;
          slow_reason = SLOW_EVICTED;
        end else begin
          code = RSP_REJECT_FULL;
        end
      end

      default: begin
        if (!expired_found) begin
          code = RSP_AGE_NONE;
        end else if (renew) begin
          code = RSP_RENEWED;
          way = expired_way;
          write_info = 1'b1;
          write_renew = 1'b1;
          write_status = 1'b1;
          new_aged = aged & ~expired_way;
        end else begin
          code = RSP_AGED;
          way = expired_way;
          write_status = 1'b1;
          new_valid = valid & ~expired_way;
          new_referenced = referenced & ~expired_way;
          credit = 1'b1;
          slow = 1'b1;
          slow_reason = SLOW_AGED;
        end
      end
    endcase
  end

  // SELECT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= op_valid;
    end
  end

  ct_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (op_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_code <= code;
    select_way <= way;
    select_write_key <= write_key;
    select_write_info <= write_info;
    select_write_new <= write_new;
    select_write_renew <= write_renew;
    select_write_status <= write_status;
    select_status <= {new_aged, new_referenced, new_valid};
    select_write_hand <= write_hand;
    select_hand <= clock_hand;
    select_charge <= charge;
    select_charge_count <= charge_count;
    select_credit <= credit;
    select_slow <= slow;
    select_slow_reason <= slow_reason;
    select_hit <= (code == RSP_HIT);
  end

  // CHECKS
  // No key is ever held in two valid ways of one bucket.
  always_ff @(posedge clk) begin
    if (rst_sync_n && op_valid && (op_operation != OP_AGE)) begin
      assert ((way_match & (way_match - WAYS'(1))) == '0);
    end
  end

endmodule
