--- a/design.json
+++ b/design.json
@@ -78,7 +78,7 @@
       "+test=backpressure",
       "+test=apb_traffic",
       "+test=table",
-      "+test=quota"
+      "+test=quota,eco_at_limit,eco_forwarding,eco_back_to_back"
     ]
   },
   "spec": "doc/interface.rst",
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -1,6 +1,6 @@
 # TESTBENCH
 BENCH_TOP := ct_slice_tb
-BENCH_RUNS := workload vectors same_bucket own_oldest fairness phase resets age backpressure apb_traffic table quota
+BENCH_RUNS := workload vectors same_bucket own_oldest fairness phase resets age backpressure apb_traffic table quota eco_at_limit eco_forwarding eco_back_to_back
 BENCH_PERIOD_NS ?= 1.0
 BENCH_DIR ?= build/bench
 PYTHON ?= python3
--- a/tb/ct_slice_tb.sv
+++ b/tb/ct_slice_tb.sv
@@ -98,6 +98,18 @@
   // BENCH STATE
   string test_name;
 
+  // Vector files are read from the tree that holds this file, so that a patched copy of the
+  // sources elsewhere reads its own files.
+  function automatic string source_root();
+    string path;
+    string tail;
+    path = `__FILE__;
+    tail = "tb/ct_slice_tb.sv";
+    if (path.len() > tail.len() && path.substr(path.len() - tail.len(), path.len() - 1) == tail)
+      return path.substr(0, path.len() - tail.len() - 1);
+    return "";
+  endfunction
+
   // Each process draws from its own source, so that the order of processes within a time step
   // cannot change the stimulus.
   random_source rng = new(64'd1);             // sequences
@@ -108,7 +120,8 @@
   slice_model plan = new();                   // advanced when a request is queued
   int errors = 0;
   int max_errors = 1;
-  longint watchdog_edges = 400000;
+  longint watchdog_edges = 400000;            // counted from the start of the current test
+  longint test_start_edges = 0;
 
   longint clk_edges = 0;
   longint pclk_edges = 0;
@@ -126,9 +139,9 @@
 
   // WATCHDOG
   always @(posedge clk)
-    if (clk_edges >= watchdog_edges) begin
+    if (clk_edges - test_start_edges >= watchdog_edges) begin
       $display("BENCH FAIL at %0.1f ns: watchdog after %0d clk cycles in test=%s", $realtime,
-               clk_edges, test_name);
+               clk_edges - test_start_edges, test_name);
       $finish;
     end
 
@@ -205,6 +218,16 @@
   bit planned_has_record;
   record_t planned_record;
 
+  // LIMIT WRITE AHEAD OF A REQUEST
+  // Queued requests wait for the slot that a limit write claims, so the first of them takes the
+  // slot right after it. The scoreboard takes the new limit at that slot, since the write itself
+  // completes on the APB side several cycles later.
+  bit hold_for_quota_slot = 0;
+  bit quota_slot_seen = 0;
+  longint quota_slot_edge = 0;
+  bit [7:0] held_limit_tenant;
+  bit [15:0] held_limit_value;
+
   function automatic void scramble_request();
     req_opcode = idle_rng.next32();
     req_tenant = idle_rng.next32();
@@ -219,7 +242,7 @@
       if (req_valid && request_taken)
         req_valid = 1'b0;
       request_taken = 0;
-      if (!req_valid && send_queue.size() > 0) begin
+      if (!req_valid && send_queue.size() > 0 && !(hold_for_quota_slot && !quota_slot_seen)) begin
         if (send_gaps[0] > 0) begin
           send_gaps[0]--;
         end
@@ -461,6 +484,13 @@
           fail("req_ready high before an odd edge");
         end
       end
+      // With the stream idle, the only reason for req_ready low in an even cycle is a quota slot.
+      if (hold_for_quota_slot && !quota_slot_seen && phase_known && ((clk_edges - phase_base) % 2) == 0 &&
+          req_ready === 1'b0) begin
+        quota_slot_seen = 1;
+        quota_slot_edge = clk_edges;
+        model.limit[held_limit_tenant] = held_limit_value;
+      end
       if (req_valid === 1'b1 && req_ready === 1'b1) begin
         request_taken = 1;
         if (core_low_edges > 0)
@@ -967,8 +997,41 @@
   bench_sequence bench;
 
   // TEST SELECTION
+  task automatic run_test(string name);
+    case (name)
+      "workload": bench.run_workload();
+      "vectors": bench.run_vectors();
+      "same_bucket": bench.run_same_bucket();
+      "own_oldest": bench.run_own_oldest();
+      "fairness": bench.run_fairness();
+      "phase": bench.run_phase();
+      "resets": bench.run_resets();
+      "age": bench.run_age();
+      "backpressure": bench.run_backpressure();
+      "apb_traffic": bench.run_apb_traffic();
+      "table": bench.run_table();
+      "quota": bench.run_quota();
+      "eco_at_limit": bench.run_eco_at_limit();
+      "eco_forwarding": bench.run_eco_forwarding();
+      "eco_back_to_back": bench.run_eco_back_to_back();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // A run may name several tests, separated by commas, which run in turn from their own resets.
+  function automatic void split_tests(string list, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= list.len(); i++)
+      if (i == list.len() || list[i] == ",") begin
+        names.push_back(list.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   initial begin
     int seed;
+    string names [$];
     bench = new();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -981,23 +1044,15 @@
     void'($value$plusargs("max_errors=%d", max_errors));
     note($sformatf("test=%s, clk period %0.3f ns", test_name, period_ns));
 
-    case (test_name)
-      "workload": bench.run_workload();
-      "vectors": bench.run_vectors();
-      "same_bucket": bench.run_same_bucket();
-      "own_oldest": bench.run_own_oldest();
-      "fairness": bench.run_fairness();
-      "phase": bench.run_phase();
-      "resets": bench.run_resets();
-      "age": bench.run_age();
-      "backpressure": bench.run_backpressure();
-      "apb_traffic": bench.run_apb_traffic();
-      "table": bench.run_table();
-      "quota": bench.run_quota();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    split_tests(test_name, names);
+    foreach (names[i]) begin
+      if (names.size() > 1)
+        note($sformatf("test %s", names[i]));
+      test_start_edges = clk_edges;
+      run_test(names[i]);
+      bench.drain();
+    end
 
-    bench.drain();
     if (expected_responses.size() != 0 || expected_records.size() != 0)
       fail("outputs left outstanding at the end");
     note($sformatf("%0d requests accepted, %0d responses, %0d records, %0d APB reads, %0d writes, %0d PSLVERR",
@@ -1006,6 +1061,8 @@
     for (int i = 0; i < STATUS_CODES; i++)
       note($sformatf("  %s %0d", status_name(i), status_seen[i]));
     note($sformatf("  records MISS %0d EVICTED %0d AGED %0d", reason_seen[0], reason_seen[1], reason_seen[2]));
+    note($sformatf("  inserts at the limit: %0d updated, %0d own evictions, %0d rejected", model.at_limit_updates,
+                   model.at_limit_evictions, model.at_limit_rejects));
     if (errors == 0)
       $display("BENCH PASS");
     $finish;
--- a/tb/ct_slice_tb_pkg.sv
+++ b/tb/ct_slice_tb_pkg.sv
@@ -179,6 +179,11 @@
     bit [15:0] count [TENANTS];
     bit [15:0] limit [TENANTS];
 
+    // Inserts at the limit, never reset, so a run can report how often the ECO rule decided
+    int at_limit_updates = 0;
+    int at_limit_evictions = 0;
+    int at_limit_rejects = 0;
+
     bit enable;
     bit key_stale;
     bit [15:0] epoch;
@@ -346,7 +351,7 @@
       int oldest;
       oldest = -1;
       for (int w = 0; w < WAYS; w++)
-        if (entry[bucket][w].tenant == tenant)
+        if (valid[bucket][w] && entry[bucket][w].tenant == tenant)
           if (oldest < 0 || remaining(entry[bucket][w].timeout) < remaining(entry[bucket][oldest].timeout))
             oldest = w;
       return oldest;
@@ -370,6 +375,7 @@
       int bucket;
       int way;
       int victim;
+      bit at_limit;
 
       op = request.opcode[1:0];
       state = request.opcode[5:2];
@@ -402,8 +408,12 @@
         OP_INSERT: begin
           way = find_way(bucket, request.key);
           victim = -1;
-          if (count[request.tenant] >= limit[request.tenant]) begin
+          at_limit = count[request.tenant] == limit[request.tenant];
+          if (count[request.tenant] > limit[request.tenant] ||
+              (at_limit && way < 0 && own_oldest(bucket, request.tenant) < 0)) begin
             response.status = ST_REJECT_QUOTA;
+            if (at_limit)
+              at_limit_rejects++;
           end
           else if (way >= 0) begin
             entry[bucket][way].tcp_state = state;
@@ -411,17 +421,25 @@
             entry[bucket][way].timeout = renewed_timeout();
             referenced[bucket][way] = 1;
             response.status = ST_UPDATED;
+            if (at_limit)
+              at_limit_updates++;
           end
           else begin
+            // At its limit a tenant replaces its own oldest entry even beside a free way or an
+            // over-quota entry, since either of those would charge it past the limit.
             for (int w = 0; w < WAYS; w++)
-              if (!valid[bucket][w] && way < 0)
+              if (!at_limit && !valid[bucket][w] && way < 0)
                 way = w;
             if (way >= 0) begin
               count[request.tenant]++;
               response.status = ST_INSERTED;
             end
             else begin
-              if (holds_over_quota(bucket))
+              if (at_limit) begin
+                victim = own_oldest(bucket, request.tenant);
+                at_limit_evictions++;
+              end
+              else if (holds_over_quota(bucket))
                 victim = clock_victim(bucket);
               else
                 victim = own_oldest(bucket, request.tenant);
--- a/tb/ct_slice_tb_runs.svh
+++ b/tb/ct_slice_tb_runs.svh
@@ -280,11 +280,11 @@
       suffix = WAYS == 10 ? "" : $sformatf("_w%0d", WAYS);
       watchdog_edges = 200000;
       start_run();
-      play_vectors({"tests/cases/basic", suffix, ".vec"});
+      play_vectors({source_root(), "tests/cases/basic", suffix, ".vec"});
       start_run();
-      play_vectors({"tests/cases/quota", suffix, ".vec"});
+      play_vectors({source_root(), "tests/cases/quota", suffix, ".vec"});
       start_run();
-      play_vectors({"tests/cases/age", suffix, ".vec"});
+      play_vectors({source_root(), "tests/cases/age", suffix, ".vec"});
     endtask
 
     // SAME BUCKET
@@ -460,7 +460,8 @@
       end
       check_quota(U);
 
-      // T reaches its limit elsewhere and is then rejected
+      // T reaches its limit elsewhere, is rejected where it holds no entry and takes its own oldest
+      // where it does
       send_inserts(21, 1, T);
       send_inserts(22, 1, T);
       send_inserts(23, 1, T);
@@ -811,7 +812,7 @@
         fail($sformatf("offers landed in one phase only (%0d even, %0d odd)", offer_waits[0], offer_waits[1]));
       note($sformatf("%0d offers met an open slot, %0d waited one cycle", offer_waits[0], offer_waits[1]));
 
-      // A present key inserted at the limit is rejected and left as it was
+      // At the limit a present key is updated and a new key takes the own oldest entry
       set_limit(40, 3);
       sync_plan();
       send_inserts(60, 3, 40);
@@ -1274,6 +1275,42 @@
       for (int t = 50; t < 63; t++)
         check_quota(t);
       check_events();
+
+      // An AGE that removes one entry leaves the reference bits of the others. Over-quota tenant 64
+      // holds ways 1, 3 and 5 of bucket 112. A sweep takes way 1 and clears the other two bits, a
+      // lookup sets way 3's again, and after way 0 is aged out and refilled the next sweep must pass
+      // way 3 and take way 5.
+      begin
+        bit [143:0] way5_key;
+        write_register(ADDR_TIMEOUT, 32'h8);
+        write_register(ADDR_EPOCH, 32'h700);
+        sync_plan();
+        send_inserts(112, 1, 67);
+        drain();
+        write_register(ADDR_TIMEOUT, 32'h100);
+        sync_plan();
+        for (int w = 1; w < WAYS; w++)
+          send_inserts(112, 1, (w == 1 || w == 3 || w == 5) ? 64 : 65);
+        drain();
+        over_limit(64, model.count[64]);
+        way5_key = plan.entry[112][5].key;
+        send_inserts(112, 1, 66);
+        expect_victim(64, "sweep that clears the reference bits");
+        send(make_request(OP_LOOKUP, 66, plan.entry[112][3].key));
+        drain();
+        write_register(ADDR_EPOCH, 32'h710);
+        sync_plan();
+        send(age_request(112));
+        expect_planned(ST_AGED, "AGE that removes way 0");
+        send_inserts(112, 1, 65);
+        expect_planned(ST_INSERTED, "insert into the way that the AGE freed");
+        send_inserts(112, 1, 66);
+        if (planned_record.key != way5_key)
+          fail("stimulus for the sweep after an AGE did not plan way 5 as the victim");
+        drain();
+        check_quota(64);
+        check_quota(67);
+      end
     endtask
 
     // BACKPRESSURE
@@ -1656,14 +1693,14 @@
       check_quota(2);
       check_quota(3);
 
-      // Limit 0 rejects every insert, even of a present key
+      // Limit 0 rejects every new key of a tenant that holds no entry, and a present key is updated
       set_limit(4, 0);
       sync_plan();
       send_inserts(20, 3, 4);
       expect_planned(ST_REJECT_QUOTA, "insert at limit 0");
       keys_of(0, 2, keys);
       send(make_request(OP_INSERT, 4, keys[0]));
-      expect_planned(ST_REJECT_QUOTA, "present key at limit 0");
+      expect_planned(ST_UPDATED, "present key at limit 0");
       drain();
       check_quota(4);
 
@@ -1784,3 +1821,638 @@
         tenant_over_quota(2 * k + 1, inserter_for_odd, 2 * k + 1, 2 * k);
       end
     endtask
+
+    // ECO SUPPORT
+    // Requests in consecutive slots on an idle slice, with the planned outcome of each kept
+    request_t slot_requests [$];
+    response_t slot_responses [$];
+    bit slot_has_records [$];
+    record_t slot_records [$];
+    bit [15:0] eco_epoch;
+
+    task begin_slots();
+      drain();
+      slot_requests.delete();
+      slot_responses.delete();
+      slot_has_records.delete();
+      slot_records.delete();
+      window_accepts = 0;
+      window_open = 1;
+      spacing_check = 1;
+    endtask
+
+    function void slot_send(request_t request);
+      send(request);
+      slot_requests.push_back(request);
+      slot_responses.push_back(planned_response);
+      slot_has_records.push_back(planned_has_record);
+      slot_records.push_back(planned_record);
+    endfunction
+
+    task end_slots();
+      drain();
+      window_open = 0;
+      spacing_check = 0;
+      if (window_accepts != slot_requests.size())
+        fail($sformatf("%0d of %0d requests accepted in consecutive slots", window_accepts, slot_requests.size()));
+    endtask
+
+    function void expect_slot(int slot, bit [3:0] status, int victim_tenant, string what);
+      if (slot_responses[slot].status != status ||
+          (victim_tenant >= 0 && (!slot_has_records[slot] || slot_records[slot].tenant != victim_tenant)))
+        fail($sformatf("stimulus for %s planned %s with record tenant %0d, wanted %s and tenant %0d", what,
+                       status_name(slot_responses[slot].status), slot_records[slot].tenant,
+                       status_name(status), victim_tenant));
+    endfunction
+
+    // Every key that the slots inserted, evicted or aged, looked up afterwards. A rejected insert
+    // must leave its bucket alone, so every key held there is looked up as well.
+    task look_up_slots();
+      foreach (slot_requests[i]) begin
+        if (slot_requests[i].opcode[1:0] == OP_INSERT)
+          send(make_request(OP_LOOKUP, slot_requests[i].tenant, slot_requests[i].key));
+        if (slot_has_records[i] && slot_records[i].reason != REASON_MISS)
+          send(make_request(OP_LOOKUP, slot_requests[i].tenant, slot_records[i].key));
+        if (slot_requests[i].opcode[1:0] == OP_INSERT &&
+            (slot_responses[i].status == ST_REJECT_QUOTA || slot_responses[i].status == ST_REJECT_FULL)) begin
+          int bucket;
+          bucket = plan.bucket_of(slot_requests[i].key);
+          for (int w = 0; w < WAYS; w++)
+            if (plan.valid[bucket][w])
+              send(make_request(OP_LOOKUP, slot_requests[i].tenant, plan.entry[bucket][w].key));
+        end
+      end
+      drain();
+    endtask
+
+    // Requests in consecutive slots, each with its planned status and victim tenant (-1 for none),
+    // then lookups of their keys and the first requester's count
+    task eco_slots(request_t requests [$], bit [3:0] statuses [$], int victims [$], string what);
+      begin_slots();
+      foreach (requests[i])
+        slot_send(requests[i]);
+      end_slots();
+      foreach (statuses[i])
+        expect_slot(i, statuses[i], victims[i], $sformatf("%s, slot %0d", what, i));
+      look_up_slots();
+      check_quota(requests[0].tenant);
+    endtask
+
+    task eco_single(request_t request, bit [3:0] status, int victim_tenant, string what);
+      request_t requests [$];
+      requests.push_back(request);
+      eco_slots(requests, '{status}, '{victim_tenant}, what);
+    endtask
+
+    function request_t new_insert(int tenant, int bucket);
+      return make_request(OP_INSERT, tenant, key_in_bucket(bucket));
+    endfunction
+
+    function request_t filler_lookup();
+      return make_request(OP_LOOKUP, 250, key_in_bucket(255));
+    endfunction
+
+    // A full bucket: the tenants given, then the filler up to WAYS. Where they are more than WAYS, the
+    // last fillers among them are dropped, so that the other tenants keep their order.
+    typedef int layout_t [$];
+
+    function layout_t full_layout(int tenants [$], int filler);
+      layout_t layout;
+      layout = tenants;
+      for (int w = layout.size() - 1; w >= 0 && layout.size() > WAYS; w--)
+        if (layout[w] == filler)
+          layout.delete(w);
+      while (layout.size() < WAYS)
+        layout.push_back(filler);
+      if (layout.size() != WAYS)
+        fail($sformatf("a layout of %0d tenants does not fit %0d ways", tenants.size(), WAYS));
+      return layout;
+    endfunction
+
+    // Renews the tenant's entries in each bucket in a shuffled order, one epoch apart, so that the
+    // own oldest entry is seldom the lowest way.
+    task spread_ages(int buckets [$], int tenant);
+      bit [143:0] keys [$];
+      int order [$];
+      foreach (buckets[k]) begin
+        keys_of(buckets[k], tenant, keys);
+        order.delete();
+        foreach (keys[i])
+          order.push_back(i);
+        shuffle(order);
+        foreach (order[i]) begin
+          eco_epoch++;
+          write_register(ADDR_EPOCH, eco_epoch);
+          send(make_request(OP_UPDATE, tenant, keys[order[i]]));
+          drain();
+        end
+      end
+      sync_plan();
+    endtask
+
+    // Every entry of the buckets expired, then aged one AGE at a time, so that the order of the
+    // outcomes shows which way each entry went to
+    task age_out(int buckets [$]);
+      write_register(ADDR_EPOCH, eco_epoch + 16'h0400);
+      sync_plan();
+      foreach (buckets[k])
+        for (int i = 0; i <= WAYS; i++)
+          send(age_request(buckets[k]));
+      drain();
+    endtask
+
+    // ECO AT THE LIMIT
+    task run_eco_at_limit();
+      localparam int T = 70;
+      localparam int O = 71;
+      localparam int F = 72;
+      localparam int U = 73;
+      localparam int Z = 0;
+      bit [143:0] keys [$];
+      watchdog_edges = 80000;
+      start_run();
+      eco_epoch = 16'h0100;
+      write_register(ADDR_EPOCH, eco_epoch);
+
+      // Way 0 of buckets 9 and 19 holds an entry of T that is aged out later
+      write_register(ADDR_TIMEOUT, 32'h10);
+      sync_plan();
+      insert_at_way(9, 0, T);
+      insert_at_way(19, 0, T);
+      drain();
+      write_register(ADDR_TIMEOUT, 32'h100);
+      sync_plan();
+      insert_at_way(9, 1, F);
+      fill_ways(19, '{T, F, T, F}, 1);
+
+      // T beside free ways, in a full bucket, in equal ages, beside over-quota O, and absent
+      fill_bucket(10, '{F, T, F, T, T});
+      fill_bucket(11, full_layout('{T, F, F, T, F, F, T}, F));
+      fill_bucket(12, '{F, F, F});
+      fill_bucket(13, full_layout('{F}, F));
+      fill_bucket(14, full_layout('{F, O, O, F, T, T, T, F, O}, F));
+      fill_bucket(15, '{O, T, O, T, F});
+      fill_bucket(16, '{F, T, T, F, T});
+      fill_bucket(18, full_layout('{F, O, O, F, T, T, T, F, O}, F));
+      fill_bucket(8, full_layout('{T}, T));
+      drain();
+      spread_ages('{8, 10, 11, 14, 15, 18}, T);
+
+      // O over quota. A sweep in 14 and 18 clears O's reference bits and leaves each hand at way 2,
+      // and a lookup sets way 2's bit again in 14 only.
+      over_limit(O, model.count[O]);
+      send(new_insert(U, 14));
+      expect_victim(O, "sweep that clears the reference bits");
+      send(new_insert(U, 18));
+      expect_victim(O, "sweep that clears the reference bits");
+      send(make_request(OP_LOOKUP, U, plan.entry[14][2].key));
+      drain();
+
+      // T's entries in way 0 of 9 and 19 are aged out, and their ways keep T's old fields
+      eco_epoch = 16'h0120;
+      write_register(ADDR_EPOCH, eco_epoch);
+      sync_plan();
+      send(age_request(9));
+      expect_planned(ST_AGED, "AGE of T's early entry");
+      send(age_request(19));
+      expect_planned(ST_AGED, "AGE of T's early entry");
+      drain();
+      set_limit(T, model.count[T]);
+      sync_plan();
+      check_quota(T);
+
+      // Own oldest beside free ways, in a full bucket and among equal ages
+      eco_single(new_insert(T, 10), ST_INSERTED_EVICT, T, "at-limit insert beside free ways");
+      eco_single(new_insert(T, 10), ST_INSERTED_EVICT, T, "second at-limit insert beside free ways");
+      eco_single(new_insert(T, 11), ST_INSERTED_EVICT, T, "at-limit insert into a full bucket");
+      eco_single(new_insert(T, 16), ST_INSERTED_EVICT, T, "at-limit insert among equal ages");
+
+      // A bucket of T alone: each way in turn is the oldest and is compared with all the others
+      for (int i = 0; i < WAYS; i++)
+        eco_single(new_insert(T, 8), ST_INSERTED_EVICT, T, "at-limit insert into a bucket of T alone");
+
+      // Present keys are updated in place, and an entry of F stays F's
+      keys_of(10, T, keys);
+      eco_single(make_request(OP_INSERT, T, keys[0]), ST_UPDATED, -1, "present own key at the limit");
+      keys_of(10, F, keys);
+      eco_single(make_request(OP_INSERT, T, keys[0]), ST_UPDATED, -1, "present key of another tenant at the limit");
+      eco_single(new_insert(T, 10), ST_INSERTED_EVICT, T, "at-limit insert after updates in place");
+      check_quota(F);
+
+      // No entry of T in the bucket
+      eco_single(new_insert(T, 12), ST_REJECT_QUOTA, -1, "at-limit insert beside free ways of others");
+      eco_single(new_insert(T, 13), ST_REJECT_QUOTA, -1, "at-limit insert into a full bucket of others");
+      eco_single(new_insert(T, 17), ST_REJECT_QUOTA, -1, "at-limit insert into an empty bucket");
+
+      // A way that T's aged-out entry left is neither a victim nor an own entry
+      eco_single(new_insert(T, 19), ST_INSERTED_EVICT, T, "at-limit insert beside an aged-out entry");
+      eco_single(new_insert(T, 9), ST_REJECT_QUOTA, -1, "at-limit insert where the only entry was aged out");
+
+      // Beside over-quota entries T takes its own oldest. U's sweep that follows finds the hand and
+      // O's reference bits as they were: a cleared bit in 14 or a moved hand in 18 changes its victim.
+      eco_single(new_insert(T, 14), ST_INSERTED_EVICT, T, "at-limit insert beside over-quota entries");
+      eco_single(new_insert(U, 14), ST_INSERTED_EVICT, O, "sweep after an at-limit insert");
+      eco_single(new_insert(T, 18), ST_INSERTED_EVICT, T, "at-limit insert beside over-quota entries");
+      eco_single(new_insert(U, 18), ST_INSERTED_EVICT, O, "sweep after an at-limit insert");
+      eco_single(new_insert(T, 15), ST_INSERTED_EVICT, T, "at-limit insert beside over-quota entries and free ways");
+      eco_single(new_insert(U, 15), ST_INSERTED, -1, "insert into a free way after an at-limit insert");
+
+      // Over the limit every insert is rejected, until a credit brings T back to it
+      set_limit(T, model.count[T] - 1);
+      sync_plan();
+      keys_of(10, T, keys);
+      eco_single(make_request(OP_INSERT, T, keys[0]), ST_REJECT_QUOTA, -1, "present key over the limit");
+      eco_single(new_insert(T, 10), ST_REJECT_QUOTA, -1, "insert over the limit");
+      eco_single(new_insert(T, 11), ST_REJECT_QUOTA, -1, "insert over the limit into a full bucket");
+      eco_single(new_insert(U, 11), ST_INSERTED_EVICT, T, "sweep that credits T");
+      eco_single(new_insert(T, 11), ST_INSERTED_EVICT, T, "at-limit insert after a credit");
+
+      // Under the limit nothing changes: free way, own oldest in a full bucket, sweep beside O
+      set_limit(T, model.count[T] + 2);
+      sync_plan();
+      eco_single(new_insert(T, 10), ST_INSERTED, -1, "insert under the limit");
+      eco_single(new_insert(T, 10), ST_INSERTED, -1, "insert that reaches the limit");
+      eco_single(new_insert(T, 10), ST_INSERTED_EVICT, T, "at-limit insert after a charge");
+      set_limit(T, model.count[T] + 1);
+      sync_plan();
+      eco_single(new_insert(T, 11), ST_INSERTED_EVICT, T, "own oldest under the limit");
+      eco_single(new_insert(T, 14), ST_INSERTED_EVICT, O, "sweep under the limit");
+      eco_single(new_insert(T, 14), ST_INSERTED_EVICT, T, "at-limit insert after a sweep");
+
+      // Tenant 0 at limit 0 with no entry held
+      set_limit(Z, 0);
+      sync_plan();
+      eco_single(new_insert(Z, 12), ST_REJECT_QUOTA, -1, "insert at limit 0");
+      keys_of(12, F, keys);
+      eco_single(make_request(OP_INSERT, Z, keys[0]), ST_UPDATED, -1, "present key at limit 0");
+
+      age_out('{8, 9, 10, 11, 14, 15, 16, 18, 19});
+      check_quota(T);
+      check_quota(O);
+      check_quota(F);
+      check_quota(U);
+      check_quota(Z);
+      check_events();
+
+      // Every event counter cleared with the stream idle, then counting again
+      for (int i = 0; i < EVENT_COUNTERS; i++)
+        write_register(ADDR_LOOKUP_EVENTS + 4 * i, 32'hFFFF_FFFF);
+      check_events();
+      eco_single(new_insert(Z, 12), ST_REJECT_QUOTA, -1, "insert after the counters were cleared");
+      check_events();
+    endtask
+
+    // ECO FORWARDING
+    // Operation A changes the count of tenant T, or its limit is written, and T's insert B follows in
+    // the first, second or third slot after it.
+    localparam int CHARGE = 0;          // A from T into a free way brings T to its limit
+    localparam int CHARGE_SWEEP = 1;    // A from T takes an entry of over-quota V, to the limit
+    localparam int CREDIT_SWEEP = 2;    // A from F takes an entry of T, one over, to the limit
+    localparam int CREDIT_AGE = 3;      // A ages out an entry of T, one over, to the limit
+    localparam int CREDIT_BELOW = 4;    // A ages out an entry of T at its limit, to one below
+    localparam int CREDIT_STILL_OVER = 5;  // A from F takes an entry of T, two over, to one over
+    localparam int FIRST_ENTRY = 6;     // A puts T's first entry into B's bucket, to the limit
+    localparam int CREDIT_TO_ZERO = 7;  // A from F takes T's only entry, limit 0; B has a present key
+    localparam int MATE_CHARGE = 8;     // A charges T's quota word mate, T at its limit
+    localparam int MATE_CREDIT = 9;     // A credits T's quota word mate, T at its limit
+    localparam int LIMIT_DOWN_TO = 10;  // limit from count + 1 to count
+    localparam int LIMIT_BELOW = 11;    // limit from count to count - 1
+    localparam int LIMIT_UP_TO = 12;    // limit from count - 1 to count
+    localparam int LIMIT_ABOVE = 13;    // limit from count to count + 1
+    localparam int KINDS = 14;
+
+    // A limit write, then requests in the slots after the two that it claims
+    task limit_write_then_slots(int tenant, bit [15:0] value, request_t requests [$]);
+      drain();
+      write_register(ADDR_QUOTA_INDEX, tenant);
+      begin_slots();
+      held_limit_tenant = tenant;
+      held_limit_value = value;
+      quota_slot_seen = 0;
+      hold_for_quota_slot = 1;
+      plan.limit[tenant] = value;
+      foreach (requests[i])
+        slot_send(requests[i]);
+      write_register(ADDR_QUOTA_LIMIT, value);
+      end_slots();
+      hold_for_quota_slot = 0;
+      if (!quota_slot_seen)
+        fail("no quota slot seen for a limit write");
+      else if (window_first_edge - quota_slot_edge != 4)
+        fail($sformatf("first request after a limit write accepted %0d cycles after its first slot",
+                       window_first_edge - quota_slot_edge));
+    endtask
+
+    function void insert_at_way(int bucket, int way, int tenant);
+      send_inserts(bucket, 1, tenant);
+      if (!plan.valid[bucket][way] || plan.entry[bucket][way].tenant != tenant)
+        fail($sformatf("stimulus left way %0d of bucket %0d without tenant %0d", way, bucket, tenant));
+    endfunction
+
+    // Inserts the layout's tenants from way `first` on, the lower ways being taken
+    function void fill_ways(int bucket, int tenants [$], int first);
+      for (int w = first; w < tenants.size(); w++)
+        insert_at_way(bucket, w, tenants[w]);
+    endfunction
+
+    function bit ages_out(int kind);
+      return kind == CREDIT_AGE || kind == CREDIT_BELOW;
+    endfunction
+
+    // Way 0 of an aging layout holds the entry of T that expires first.
+    function void b_layout(int kind, bit same, int tenant, int sweeper, int filler, ref int layout [$]);
+      if (kind == FIRST_ENTRY || kind == CREDIT_TO_ZERO)
+        layout = '{filler, filler, filler};
+      else if (same && kind == CHARGE_SWEEP)
+        layout = full_layout('{filler, tenant, sweeper, tenant, filler, tenant}, filler);
+      else if (same && (kind == CREDIT_SWEEP || kind == CREDIT_STILL_OVER))
+        layout = full_layout('{filler, tenant, filler, tenant, filler, tenant}, filler);
+      else if (same && ages_out(kind))
+        layout = '{tenant, filler, tenant, tenant, filler, tenant, filler};
+      else
+        layout = '{filler, tenant, tenant, filler, tenant, filler};
+    endfunction
+
+    function void a_layout(int kind, int tenant, int sweeper, int filler, ref int layout [$]);
+      case (kind)
+        CHARGE_SWEEP: layout = full_layout('{filler, sweeper}, filler);
+        CREDIT_SWEEP, CREDIT_STILL_OVER, CREDIT_TO_ZERO:
+          layout = full_layout('{filler, tenant}, filler);
+        MATE_CREDIT: layout = full_layout('{filler, tenant ^ 1}, filler);
+        CREDIT_AGE, CREDIT_BELOW: layout = '{tenant, filler, filler};
+        default: layout = '{filler, filler};
+      endcase
+    endfunction
+
+    task run_eco_forwarding();
+      localparam int FIRST_TENANT = 100;
+      localparam int F = 250;
+      localparam int V = 252;
+      int kinds [$];
+      int distances [$];
+      bit sames [$];
+      int a_buckets [$];
+      int b_buckets [$];
+      int layout [$];
+      int next_bucket;
+      watchdog_edges = 200000;
+      start_run();
+
+      // Each kind at each distance, in two buckets and, where the kind allows, in one
+      next_bucket = 32;
+      for (int kind = 0; kind < KINDS; kind++)
+        for (int distance = 1; distance <= (kind >= LIMIT_DOWN_TO ? 2 : 3); distance++)
+          for (int same = 0; same < (kind < FIRST_ENTRY ? 2 : 1); same++) begin
+            kinds.push_back(kind);
+            distances.push_back(distance);
+            sames.push_back(same == 1 || kind == FIRST_ENTRY);
+            b_buckets.push_back(next_bucket++);
+            if (kind >= LIMIT_DOWN_TO)
+              a_buckets.push_back(-1);
+            else if (sames[$])
+              a_buckets.push_back(b_buckets[$]);
+            else
+              a_buckets.push_back(next_bucket++);
+          end
+
+      // Entries that expire first, then the others two epochs apart in way order
+      eco_epoch = 16'h0100;
+      write_register(ADDR_TIMEOUT, 32'h10);
+      write_register(ADDR_EPOCH, eco_epoch);
+      sync_plan();
+      foreach (kinds[s])
+        if (ages_out(kinds[s]))
+          insert_at_way(a_buckets[s], 0, FIRST_TENANT + 2 * s);
+      drain();
+      write_register(ADDR_TIMEOUT, 32'h400);
+      for (int w = 0; w < WAYS; w++) begin
+        eco_epoch += 2;
+        write_register(ADDR_EPOCH, eco_epoch);
+        sync_plan();
+        foreach (kinds[s]) begin
+          int tenant;
+          tenant = FIRST_TENANT + 2 * s;
+          b_layout(kinds[s], sames[s], tenant, V, F, layout);
+          if (w < layout.size() && !(w == 0 && sames[s] && ages_out(kinds[s])))
+            insert_at_way(b_buckets[s], w, layout[w]);
+          if (a_buckets[s] >= 0 && !sames[s]) begin
+            a_layout(kinds[s], tenant, V, F, layout);
+            if (w < layout.size() && !(w == 0 && ages_out(kinds[s])))
+              insert_at_way(a_buckets[s], w, layout[w]);
+          end
+        end
+        drain();
+      end
+
+      // Limits for the kinds, V over quota, and the early entries expired
+      set_limit(V, 0);
+      foreach (kinds[s]) begin
+        int tenant;
+        int count;
+        tenant = FIRST_TENANT + 2 * s;
+        count = model.count[tenant];
+        case (kinds[s])
+          CHARGE, CHARGE_SWEEP, FIRST_ENTRY, LIMIT_DOWN_TO: set_limit(tenant, count + 1);
+          CREDIT_SWEEP, CREDIT_AGE, CREDIT_TO_ZERO, LIMIT_UP_TO: set_limit(tenant, count - 1);
+          CREDIT_STILL_OVER: set_limit(tenant, count - 2);
+          MATE_CREDIT: begin
+            set_limit(tenant, count);
+            set_limit(tenant ^ 1, int'(model.count[tenant ^ 1]) - 1);
+          end
+          default: set_limit(tenant, count);
+        endcase
+      end
+      eco_epoch += 16'h20;
+      write_register(ADDR_EPOCH, eco_epoch);
+      sync_plan();
+
+      foreach (kinds[s]) begin
+        int tenant;
+        int kind;
+        int last;
+        string what;
+        request_t requests [$];
+        tenant = FIRST_TENANT + 2 * s;
+        kind = kinds[s];
+        what = $sformatf("kind %0d at distance %0d in %s", kind, distances[s], sames[s] ? "one bucket" : "two buckets");
+        case (kind)
+          CREDIT_SWEEP, CREDIT_STILL_OVER, CREDIT_TO_ZERO, MATE_CREDIT: requests.push_back(new_insert(F, a_buckets[s]));
+          CREDIT_AGE, CREDIT_BELOW: requests.push_back(age_request(a_buckets[s]));
+          MATE_CHARGE: requests.push_back(new_insert(tenant ^ 1, a_buckets[s]));
+          CHARGE, CHARGE_SWEEP, FIRST_ENTRY: requests.push_back(new_insert(tenant, a_buckets[s]));
+          default: ;
+        endcase
+        for (int i = 1; i < distances[s]; i++)
+          requests.push_back(filler_lookup());
+        if (kind == CREDIT_TO_ZERO)
+          requests.push_back(make_request(OP_INSERT, tenant, plan.entry[b_buckets[s]][0].key));
+        else
+          requests.push_back(new_insert(tenant, b_buckets[s]));
+        last = requests.size() - 1;
+
+        if (kind >= LIMIT_DOWN_TO) begin
+          int count;
+          count = model.count[tenant];
+          case (kind)
+            LIMIT_BELOW: limit_write_then_slots(tenant, count - 1, requests);
+            LIMIT_ABOVE: limit_write_then_slots(tenant, count + 1, requests);
+            default: limit_write_then_slots(tenant, count, requests);
+          endcase
+        end
+        else begin
+          begin_slots();
+          foreach (requests[i])
+            slot_send(requests[i]);
+          end_slots();
+        end
+
+        case (kind)
+          CHARGE, FIRST_ENTRY, MATE_CHARGE: expect_slot(0, ST_INSERTED, -1, what);
+          CHARGE_SWEEP: expect_slot(0, ST_INSERTED_EVICT, V, what);
+          CREDIT_SWEEP, CREDIT_STILL_OVER, CREDIT_TO_ZERO: expect_slot(0, ST_INSERTED_EVICT, tenant, what);
+          MATE_CREDIT: expect_slot(0, ST_INSERTED_EVICT, tenant ^ 1, what);
+          CREDIT_AGE, CREDIT_BELOW: expect_slot(0, ST_AGED, tenant, what);
+          default: ;
+        endcase
+        case (kind)
+          CREDIT_BELOW, LIMIT_ABOVE: expect_slot(last, ST_INSERTED, -1, what);
+          LIMIT_BELOW, CREDIT_STILL_OVER: expect_slot(last, ST_REJECT_QUOTA, -1, what);
+          CREDIT_TO_ZERO: expect_slot(last, ST_UPDATED, -1, what);
+          default: expect_slot(last, ST_INSERTED_EVICT, tenant, what);
+        endcase
+        look_up_slots();
+        check_quota(tenant);
+        if (kind == MATE_CHARGE || kind == MATE_CREDIT)
+          check_quota(tenant ^ 1);
+      end
+      check_quota(V);
+      check_quota(F);
+      check_events();
+    endtask
+
+    // ECO BACK TO BACK
+    task run_eco_back_to_back();
+      localparam int T = 80;
+      localparam int O = 81;
+      localparam int S = 82;
+      localparam int F = 83;
+      localparam int U = 84;
+      bit [143:0] key;
+      int way;
+      watchdog_edges = 80000;
+      start_run();
+      eco_epoch = 16'h0100;
+      write_register(ADDR_EPOCH, eco_epoch);
+      sync_plan();
+
+      fill_bucket(20, full_layout('{F, T, F, T, F, T, T}, F));
+      fill_bucket(21, '{T, F, T, T, F});
+      fill_bucket(22, '{F, F, T, F});
+      fill_bucket(23, '{T, F, T, T, F, F});
+      fill_bucket(24, '{T, F, T, F});
+      fill_bucket(25, full_layout('{F, T, T}, F));
+      fill_bucket(26, '{F, F});
+      fill_bucket(27, full_layout('{F, O, O, F, T, T, T, F, O}, F));
+      fill_bucket(28, full_layout('{T, S, T, S, F, T, S}, F));
+      fill_bucket(29, '{T, F, T, F});
+      fill_bucket(30, '{T, T, T, F});
+      drain();
+      spread_ages('{20, 21, 23, 24, 25, 27, 28, 29, 30}, T);
+      spread_ages('{28}, S);
+
+      // O over quota, with a sweep that clears its reference bits and leaves the hand at way 2
+      over_limit(O, model.count[O]);
+      send(new_insert(U, 27));
+      expect_victim(O, "sweep that clears the reference bits");
+      drain();
+      set_limit(T, model.count[T]);
+      set_limit(S, model.count[S]);
+      sync_plan();
+
+      // One bucket, full and with free ways, two and three deep
+      eco_slots('{new_insert(T, 20), new_insert(T, 20)}, '{ST_INSERTED_EVICT, ST_INSERTED_EVICT}, '{T, T},
+                "pair in a full bucket");
+      eco_slots('{new_insert(T, 20), new_insert(T, 20), new_insert(T, 20)},
+                '{ST_INSERTED_EVICT, ST_INSERTED_EVICT, ST_INSERTED_EVICT}, '{T, T, T}, "three in a full bucket");
+      eco_slots('{new_insert(T, 21), new_insert(T, 21), new_insert(T, 21)},
+                '{ST_INSERTED_EVICT, ST_INSERTED_EVICT, ST_INSERTED_EVICT}, '{T, T, T}, "three beside free ways");
+
+      // T's only entry in the bucket: each insert takes the one that the insert before it placed
+      eco_slots('{new_insert(T, 22), new_insert(T, 22), new_insert(T, 22)},
+                '{ST_INSERTED_EVICT, ST_INSERTED_EVICT, ST_INSERTED_EVICT}, '{T, T, T}, "only entry");
+      for (int i = 1; i < 3; i++)
+        if (slot_records[i].key != slot_requests[i - 1].key)
+          fail("stimulus for the only entry did not take the entry placed in the slot before");
+
+      // A new key, the same key again, then the key that the first insert evicted
+      begin_slots();
+      slot_send(new_insert(T, 23));
+      slot_send(make_request(OP_INSERT, T, slot_requests[0].key));
+      slot_send(make_request(OP_INSERT, T, slot_records[0].key));
+      end_slots();
+      expect_slot(0, ST_INSERTED_EVICT, T, "new key at the limit");
+      expect_slot(1, ST_UPDATED, -1, "same key in the next slot");
+      expect_slot(2, ST_INSERTED_EVICT, T, "evicted key in the slot after");
+      look_up_slots();
+      check_quota(T);
+
+      // Two buckets, and a bucket without T between them
+      eco_slots('{new_insert(T, 24), new_insert(T, 25)}, '{ST_INSERTED_EVICT, ST_INSERTED_EVICT}, '{T, T},
+                "pair in two buckets");
+      eco_slots('{new_insert(T, 24), new_insert(T, 26), new_insert(T, 25)},
+                '{ST_INSERTED_EVICT, ST_REJECT_QUOTA, ST_INSERTED_EVICT}, '{T, -1, T}, "three buckets");
+
+      // Beside over-quota O, U's sweeps in between must find the hand and bits that T left alone
+      eco_slots('{new_insert(T, 27), new_insert(U, 27), new_insert(T, 27), new_insert(U, 27)},
+                '{ST_INSERTED_EVICT, ST_INSERTED_EVICT, ST_INSERTED_EVICT, ST_INSERTED_EVICT}, '{T, O, T, O},
+                "at-limit inserts and sweeps");
+      check_quota(U);
+      check_quota(O);
+
+      // Two tenants at their limits in turn
+      eco_slots('{new_insert(T, 28), new_insert(S, 28), new_insert(T, 28), new_insert(S, 28)},
+                '{ST_INSERTED_EVICT, ST_INSERTED_EVICT, ST_INSERTED_EVICT, ST_INSERTED_EVICT}, '{T, S, T, S},
+                "two tenants in turn");
+      check_quota(S);
+
+      // Lookups of the evicted and the new key in the next two slots
+      begin_slots();
+      slot_send(new_insert(T, 29));
+      slot_send(make_request(OP_LOOKUP, T, slot_records[0].key));
+      slot_send(make_request(OP_LOOKUP, T, slot_requests[0].key));
+      end_slots();
+      expect_slot(0, ST_INSERTED_EVICT, T, "at-limit insert before lookups");
+      expect_slot(1, ST_MISS, -1, "lookup of the evicted key");
+      expect_slot(2, ST_HIT, -1, "lookup of the new key");
+      check_quota(T);
+
+      // A renewal of the own oldest entry, by INSERT and by UPDATE, moves the next choice on
+      begin_slots();
+      way = plan.own_oldest(30, T);
+      slot_send(make_request(OP_INSERT, T, plan.entry[30][way].key));
+      slot_send(new_insert(T, 30));
+      way = plan.own_oldest(30, T);
+      slot_send(make_request(OP_UPDATE, T, plan.entry[30][way].key));
+      slot_send(new_insert(T, 30));
+      end_slots();
+      expect_slot(0, ST_UPDATED, -1, "present oldest key at the limit");
+      expect_slot(1, ST_INSERTED_EVICT, T, "at-limit insert after a renewal");
+      expect_slot(2, ST_UPDATED, -1, "update of the oldest entry");
+      expect_slot(3, ST_INSERTED_EVICT, T, "at-limit insert after an update");
+      look_up_slots();
+      check_quota(T);
+
+      // Two slots apart
+      eco_slots('{new_insert(T, 20), filler_lookup(), new_insert(T, 20)},
+                '{ST_INSERTED_EVICT, ST_MISS, ST_INSERTED_EVICT}, '{T, -1, T}, "two slots apart");
+
+      age_out('{20, 21, 22, 23, 24, 25, 27, 28, 29, 30});
+      check_quota(T);
+      check_quota(S);
+      check_quota(O);
+      check_quota(U);
+      check_quota(F);
+      check_events();
+
+      check_events();
+    endtask
