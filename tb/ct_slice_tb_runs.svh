    // SHARED STIMULUS

    function int pick(int values [$]);
      return values[rng.range(0, values.size() - 1)];
    endfunction

    function void shuffle(ref int values [$]);
      for (int i = values.size() - 1; i > 0; i--) begin
        int j;
        int value;
        j = rng.range(0, i);
        value = values[i];
        values[i] = values[j];
        values[j] = value;
      end
    endfunction

    // One request of the sustained mix: mostly lookups, some inserts, updates and ages
    function request_t mixed_request(int buckets [$], int first_tenant, int tenants);
      int bucket;
      int choice;
      int tenant;
      bucket = pick(buckets);
      tenant = first_tenant + rng.range(0, tenants - 1);
      choice = rng.range(0, 99);
      if (choice < 62)
        return make_request(OP_LOOKUP, tenant, rng.chance(85) ? present_key(bucket) : key_in_bucket(bucket));
      if (choice < 82)
        return make_request(OP_INSERT, tenant, rng.chance(75) ? key_in_bucket(bucket) : present_key(bucket));
      if (choice < 91)
        return make_request(OP_UPDATE, tenant, rng.chance(80) ? present_key(bucket) : key_in_bucket(bucket));
      return age_request(bucket);
    endfunction

    function void send_inserts(int bucket, int number, int tenant, int gap = 0);
      for (int i = 0; i < number; i++)
        send(make_request(OP_INSERT, tenant, key_in_bucket(bucket)), gap);
    endfunction

    function void send_lookup_after(request_t request);
      send(request);
      send(make_request(OP_LOOKUP, request.tenant, request.key));
    endfunction

    // Keys of one tenant held in a bucket, lowest way first
    function void keys_of(int bucket, int tenant, ref bit [143:0] keys [$]);
      keys.delete();
      for (int w = 0; w < WAYS; w++)
        if (plan.valid[bucket][w] && plan.entry[bucket][w].tenant == tenant)
          keys.push_back(plan.entry[bucket][w].key);
    endfunction

    function void expect_planned(bit [3:0] status, string what);
      if (planned_response.status != status)
        fail($sformatf("stimulus for %s planned %s, wanted %s", what, status_name(planned_response.status),
                       status_name(status)));
    endfunction

    task over_limit(int tenant, int above);
      set_limit(tenant, int'(model.count[tenant]) - above);
      sync_plan();
    endtask

    // Fills an empty bucket in way order
    function void fill_bucket(int bucket, int tenants [$]);
      foreach (tenants[w]) begin
        send_inserts(bucket, 1, tenants[w]);
        if (!plan.valid[bucket][w] || plan.entry[bucket][w].tenant != tenants[w])
          fail($sformatf("stimulus left way %0d of bucket %0d without tenant %0d", w, bucket, tenants[w]));
      end
    endfunction

    function void expect_victim(int tenant, string what);
      if (planned_response.status != ST_INSERTED_EVICT || planned_record.tenant != tenant)
        fail($sformatf("stimulus for %s planned %s with victim tenant %0d, wanted tenant %0d", what,
                       status_name(planned_response.status), planned_record.tenant, tenant));
    endfunction

    // Two requests in consecutive slots, with the planned outcome of each kept
    response_t pair_response [2];
    record_t pair_record [2];

    task send_back_to_back(request_t first, request_t second);
      drain();
      window_accepts = 0;
      window_open = 1;
      spacing_check = 1;
      send(first);
      pair_response[0] = planned_response;
      pair_record[0] = planned_record;
      send(second);
      pair_response[1] = planned_response;
      pair_record[1] = planned_record;
      drain();
      window_open = 0;
      spacing_check = 0;
      if (window_accepts != 2)
        fail($sformatf("%0d requests accepted for a back-to-back pair", window_accepts));
    endtask

    // WORKLOAD
    task run_workload();
      int buckets [$];
      longint cycles;
      watchdog_edges = 40000;
      start_run();
      for (int b = 0; b < 48; b++)
        buckets.push_back(b * 5);
      write_register(ADDR_TIMEOUT, 32'h40);

      // Warm-up in three epochs, so that the timed AGEs find expired and live entries
      for (int stage = 0; stage < 3; stage++) begin
        write_register(ADDR_EPOCH, stage * 32'h20);
        sync_plan();
        for (int i = 0; i < 110; i++) begin
          int bucket;
          bucket = pick(buckets);
          send(make_request(OP_INSERT, rng.range(0, 15), key_in_bucket(bucket)));
          if (rng.chance(30))
            send(make_request(OP_LOOKUP, 0, present_key(bucket)));
        end
        drain();
      end

      // Tenant 7 over quota, tenant 5 close to its limit
      over_limit(7, int'(model.count[7]) / 2);
      set_limit(5, model.count[5] + 4);
      write_register(ADDR_EPOCH, 32'h58);
      check_events();
      sync_plan();

      // Timed window at full offered load
      hit_latency_max = 0;
      window_accepts = 0;
      window_open = 1;
      spacing_check = 1;
      fixed_latency = 1;
      for (int i = 0; i < 3000; i++)
        send(mixed_request(buckets, 0, 16));
      drain();
      window_open = 0;
      spacing_check = 0;
      fixed_latency = 0;

      cycles = window_last_edge - window_first_edge;
      if (window_accepts < 2) begin
        fail("timed window accepted too few requests");
      end
      else begin
        $display("FIGURE cycles_per_kop %0d", cycles * 1000 / (window_accepts - 1));
        $display("FIGURE hit_latency_cycles %0d", hit_latency_max);
      end
      if (hit_latency_max == 0)
        fail("no LOOKUP hit in the timed window");

      check_events();
      check_quota(5);
      check_quota(7);
      check_quota(0);
    endtask

    // VECTORS
    task play_vectors(string path);
      int file;
      string line;
      bit pending;
      bit ended;
      int fields;
      int requests;
      int line_number;
      request_t request;
      outcome_t outcome;
      bit [31:0] op;
      bit [31:0] state;
      bit [31:0] tenant;
      bit [31:0] action;
      bit [31:0] reason;
      bit [143:0] key;
      bit [31:0] address;
      bit [31:0] data;
      bit [31:0] seen;
      bit [31:0] predicted;
      bit error;

      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("vector file %s is missing", path));
        return;
      end
      vector_mode = 1;
      pending = 0;
      ended = 0;
      requests = 0;
      line_number = 0;
      while (!ended && $fgets(line, file) > 0) begin
        line_number++;
        if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
          continue;
        if (line[0] != "P" && line[0] != "S" && pending) begin
          send_expecting(request, outcome);
          pending = 0;
        end
        case (line[0])
          "R": begin
            fields = $sscanf(line, "R %h %h %h %h %h", op, state, tenant, action, key);
            if (fields != 5)
              fail($sformatf("%s: unreadable line %s", path, line));
            request.opcode = {state[3:0], op[1:0]};
            request.tenant = tenant[7:0];
            request.action = action[19:0];
            request.key = key;
            outcome = '0;
            outcome.line_number = line_number;
            pending = 1;
            requests++;
          end
          "P": begin
            fields = $sscanf(line, "P %h %h %h", op, state, action);
            if (fields != 3)
              fail($sformatf("%s: unreadable line %s", path, line));
            outcome.response.status = op[3:0];
            outcome.response.tcp_state = state[3:0];
            outcome.response.action = action[19:0];
          end
          "S": begin
            fields = $sscanf(line, "S %h %h %h %h %h", reason, tenant, state, action, key);
            if (fields != 5)
              fail($sformatf("%s: unreadable line %s", path, line));
            outcome.has_record = 1;
            outcome.record.reason = reason[1:0];
            outcome.record.tenant = tenant[7:0];
            outcome.record.tcp_state = state[3:0];
            outcome.record.action = action[19:0];
            outcome.record.key = key;
          end
          "W": begin
            fields = $sscanf(line, "W %h %h", address, data);
            if (fields != 2)
              fail($sformatf("%s: unreadable line %s", path, line));
            drain();
            write_register(address[11:0], data);
            if (clk_edges < flush_busy_until)
              wait_not_busy();
            if (model.hash_key != plan.hash_key)
              fail("plan lost track of the hash key");
          end
          "Q": begin
            fields = $sscanf(line, "Q %h %h", address, data);
            if (fields != 2)
              fail($sformatf("%s: unreadable line %s", path, line));
            drain();
            predicted = model.read_register(address[11:0], error);
            if (predicted != data)
              fail($sformatf("scoreboard and vector file disagree on a read of %03h: file %h, bench %h",
                             address[11:0], data, predicted));
            read_register(address[11:0], seen);
            if (seen !== data)
              fail($sformatf("%s line %0d: read of %03h returned %h, file expects %h", path, line_number,
                           address[11:0], seen, data));
          end
          "E": ended = 1;
          default: fail($sformatf("%s: unknown record %s", path, line));
        endcase
      end
      if (pending)
        send_expecting(request, outcome);
      drain();
      $fclose(file);
      if (!ended)
        fail($sformatf("%s ends without an E record", path));
      if (vector_outcomes.size() != 0)
        fail("vector outcomes left over");
      vector_mode = 0;
      note($sformatf("%s: %0d requests played", path, requests));
    endtask

    // Files written for another way count than 10 carry it in their names (basic_w8.vec).
    task run_vectors();
      string suffix;
      suffix = WAYS == 10 ? "" : $sformatf("_w%0d", WAYS);
      watchdog_edges = 200000;
      start_run();
      play_vectors({"tests/cases/basic", suffix, ".vec"});
      start_run();
      play_vectors({"tests/cases/quota", suffix, ".vec"});
      start_run();
      play_vectors({"tests/cases/age", suffix, ".vec"});
    endtask

    // SAME BUCKET
    bit [1:0] burst_ops [$];
    int burst_choices [$];

    // Keys of a burst: 0 repeats the previous op's key, 1 takes the key that the previous op evicted or
    // aged, 2 a key present in the bucket, 3 a new key.
    function void send_burst(int bucket, int tenant, int gap);
      bit [143:0] last_key;
      bit [143:0] gone_key;
      bit [143:0] key;
      bit have_gone;
      request_t request;
      last_key = present_key(bucket);
      gone_key = last_key;
      have_gone = 0;
      foreach (burst_ops[i]) begin
        case (burst_choices[i])
          0: key = last_key;
          1: key = have_gone ? gone_key : present_key(bucket);
          2: key = present_key(bucket);
          default: key = key_in_bucket(bucket);
        endcase
        if (burst_ops[i] == OP_AGE)
          request = age_request(bucket);
        else
          request = make_request(burst_ops[i], tenant, key);
        send(request, i == 0 ? gap : 0);
        if (planned_has_record && planned_record.reason != REASON_MISS) begin
          gone_key = planned_record.key;
          have_gone = 1;
        end
        if (burst_ops[i] == OP_AGE)
          last_key = planned_has_record ? planned_record.key : present_key(bucket);
        else
          last_key = key;
      end
    endfunction

    task run_same_bucket();
      localparam int FIRST = 16;
      localparam int SPAN = 112;
      int scenario;
      int bucket;
      bit [143:0] keys [$];
      watchdog_edges = 60000;
      start_run();
      write_register(ADDR_TIMEOUT, 32'h20);

      // Full buckets in three epochs. Tenant 3 sits in even buckets only, tenant 4 in a few odd ones.
      for (int stage = 0; stage < 3; stage++) begin
        write_register(ADDR_EPOCH, stage * 16);
        sync_plan();
        for (int b = 0; b < FIRST + SPAN; b++)
          for (int i = 0; i < (stage == 0 ? WAYS - 2 * (WAYS / 3) : WAYS / 3); i++) begin
            int tenant;
            tenant = rng.range(1, 2);
            if (b % 2 == 0 && i == 0)
              tenant = 3;
            if (b % 2 == 1 && b < FIRST && stage == 2 && i == 0)
              tenant = 4;
            send(make_request(OP_INSERT, tenant, key_in_bucket(b)));
          end
        drain();
      end
      for (int b = 0; b < FIRST + SPAN; b++)
        for (int i = 0; i < 3; i++)
          send(make_request(OP_LOOKUP, 1, present_key(b)));
      drain();
      write_register(ADDR_EPOCH, 32'h38);
      over_limit(3, 60);
      over_limit(4, 1);

      // Every ordered pair, four key choices each
      scenario = 0;
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          for (int choice = 0; choice < 4; choice++) begin
            burst_ops = '{a[1:0], b[1:0]};
            burst_choices = '{a == OP_INSERT ? 3 : 2, choice};
            send_burst(FIRST + scenario % SPAN, rng.range(1, 2), 8);
            scenario++;
          end
      drain();
      sync_plan();

      // Every ordered triple
      for (int a = 0; a < 4; a++)
        for (int b = 0; b < 4; b++)
          for (int c = 0; c < 4; c++) begin
            burst_ops = '{a[1:0], b[1:0], c[1:0]};
            burst_choices = '{a == OP_INSERT ? 3 : 2, pick('{0, 1, 1, 2, 3}), pick('{0, 0, 1, 2, 3})};
            send_burst(FIRST + scenario % SPAN, pick('{1, 2, 5}), 8);
            scenario++;
          end
      drain();
      sync_plan();

      // Charge and credit of one tenant in consecutive slots, across buckets
      for (int i = 0; i < 8; i++) begin
        send(make_request(OP_INSERT, 1, key_in_bucket(FIRST + 2 * i)), 8);
        send(make_request(OP_INSERT, 2, key_in_bucket(FIRST + 2 * i + 2)));
        send(make_request(OP_INSERT, 3, key_in_bucket(FIRST + 2 * i + 4)));
        send(make_request(OP_INSERT, 1, key_in_bucket(FIRST + 2 * i + 1)));
        send(age_request(FIRST + 2 * i + 3));
        send(make_request(OP_INSERT, 1, key_in_bucket(FIRST + 2 * i + 5)));
      end
      drain();
      check_quota(1);
      check_quota(2);
      check_quota(3);
      sync_plan();

      // Tenant 4 is one over its limit: the first eviction brings it to the limit, and the insert in
      // the next slot must already leave its entries alone.
      for (int b = 1; b < FIRST; b += 6) begin
        keys_of(b, 4, keys);
        if (keys.size() == 0)
          fail("tenant 4 missing from its bucket");
        over_limit(4, 1);
        send(make_request(OP_INSERT, 1, key_in_bucket(b)), 8);
        send(make_request(OP_INSERT, 2, key_in_bucket(b + 2)));
        send(make_request(OP_INSERT, 1, key_in_bucket(b + 4)));
        send(make_request(OP_LOOKUP, 2, keys[0]));
        drain();
        check_quota(4);
      end

      check_quota(1);
      check_quota(2);
      check_quota(5);
      check_events();
    endtask

    // OWN OLDEST
    task run_own_oldest();
      localparam int T = 9;
      localparam int U = 10;
      bit [143:0] keys [$];
      watchdog_edges = 60000;
      start_run();
      set_limit(T, 8);
      sync_plan();

      // Five entries of T at distinct ages, and U fills the bucket
      for (int i = 0; i < 5; i++) begin
        write_register(ADDR_EPOCH, 4 * i);
        sync_plan();
        send_inserts(20, 1, T);
        drain();
      end
      send_inserts(20, WAYS - 5, U);
      drain();
      check_quota(T);
      check_quota(U);

      // Own-oldest evictions, three back to back and then one at a time, with counts read back
      for (int i = 0; i < 3; i++) begin
        send_inserts(20, 1, T);
        expect_planned(ST_INSERTED_EVICT, "own-oldest eviction");
      end
      drain();
      check_quota(T);
      check_quota(U);
      for (int i = 0; i < 9; i++) begin
        write_register(ADDR_EPOCH, 32'h20 + i);
        sync_plan();
        send_inserts(20, 1, T);
        expect_planned(ST_INSERTED_EVICT, "own-oldest eviction");
        drain();
        check_quota(T);
      end
      check_quota(U);

      // T reaches its limit elsewhere and is then rejected
      send_inserts(21, 1, T);
      send_inserts(22, 1, T);
      send_inserts(23, 1, T);
      expect_planned(ST_INSERTED, "insert up to the limit");
      send_inserts(24, 1, T);
      expect_planned(ST_REJECT_QUOTA, "insert at the limit");
      send_inserts(20, 1, T);
      drain();
      check_quota(T);

      // Equal timeouts go to the lowest way
      sync_plan();
      send_inserts(30, WAYS, 12);
      for (int i = 0; i < 4; i++)
        send_inserts(30, 1, 12);
      drain();
      check_quota(12);

      // Timeouts on both sides of the epoch wrap compare by signed distance
      write_register(ADDR_TIMEOUT, 32'h10);
      for (int i = 0; i < 4; i++) begin
        bit [15:0] epochs [4];
        epochs = '{16'hFFF0, 16'hFFF8, 16'h0004, 16'hFFE8};
        write_register(ADDR_EPOCH, epochs[i]);
        sync_plan();
        send_inserts(40, i < WAYS % 4 ? WAYS / 4 + 1 : WAYS / 4, 13);
        drain();
      end
      write_register(ADDR_EPOCH, 32'h0000);
      sync_plan();
      for (int i = 0; i < WAYS; i++) begin
        send(make_request(OP_INSERT, 13, key_in_bucket(40)));
        send(make_request(OP_LOOKUP, 13, key_in_bucket(40)));
      end
      drain();
      check_quota(13);

      // UPDATE renews an entry, which moves the choice to the next oldest
      write_register(ADDR_TIMEOUT, 32'h100);
      for (int i = 0; i < WAYS; i++) begin
        write_register(ADDR_EPOCH, 32'h100 + i);
        sync_plan();
        send_inserts(50, 1, 14);
        drain();
      end
      keys_of(50, 14, keys);
      send(make_request(OP_UPDATE, 14, keys[0]));
      send(make_request(OP_UPDATE, 14, keys[1]));
      send_inserts(50, 3, 14);
      drain();
      check_quota(14);

      // Full bucket without any entry of the inserter and nothing over quota
      send_inserts(50, 2, U);
      expect_planned(ST_REJECT_FULL, "insert into a bucket with no own entry");
      drain();

      // With one entry of an over-quota tenant present, CLOCK chooses and the own entries stay
      send_inserts(60, WAYS - 1, 15);
      send_inserts(60, 1, 16);
      drain();
      over_limit(16, 1);
      send_inserts(60, 1, 15);
      send_inserts(60, 1, 15);
      drain();
      check_quota(15);
      check_quota(16);
      check_quota(T);
      check_quota(U);
      check_events();
    endtask

    // FAIRNESS
    task run_fairness();
      localparam int FIRST = 100;
      localparam int SPAN = 16;
      localparam int ROUNDS = 3;
      int over_tenants [3];
      int shares [3];
      int layout [$];
      int order [$];
      int evicted [256];
      int rejected = 0;
      int protected_lost = 0;
      int total;
      int deviation;
      int worst;
      bit [143:0] keys [$];
      watchdog_edges = 40000;
      over_tenants = '{20, 21, 22};
      shares = '{3, 2, 1};
      start_run();

      // Each bucket holds three entries of tenant 20, two of 21 and one of 22, and tenant 32, which
      // stays under quota, fills the other ways, in a random order.
      for (int b = FIRST; b < FIRST + SPAN; b++) begin
        layout = '{20, 20, 20, 21, 21, 22};
        while (layout.size() < WAYS)
          layout.push_back(32);
        shuffle(layout);
        foreach (layout[i])
          send_inserts(b, 1, layout[i]);
      end
      drain();
      for (int i = 0; i < 3; i++)
        set_limit(over_tenants[i], 0);
      sync_plan();
      for (int t = 0; t < 256; t++)
        evicted[t] = 0;

      // Inserts from tenants 30 and 31, three per bucket in a shuffled order; lookups reference
      // over-quota entries in between, and every fourth insert finds all of them referenced.
      for (int round = 0; round < ROUNDS; round++) begin
        order.delete();
        for (int b = FIRST; b < FIRST + SPAN; b++)
          order.push_back(b);
        shuffle(order);
        foreach (order[i]) begin
          int bucket;
          bucket = order[i];
          if (i % 4 == 0) begin
            foreach (over_tenants[k]) begin
              keys_of(bucket, over_tenants[k], keys);
              foreach (keys[j])
                send(make_request(OP_LOOKUP, 30, keys[j]));
            end
          end
          for (int j = 0; j < 2; j++) begin
            int other;
            other = FIRST + rng.range(0, SPAN - 1);
            keys_of(other, over_tenants[rng.range(0, 2)], keys);
            if (keys.size() > 0)
              send(make_request(OP_LOOKUP, 31, keys[rng.range(0, keys.size() - 1)]));
          end
          send_inserts(bucket, 1, 30 + (i % 2));
          if (planned_response.status != ST_INSERTED_EVICT)
            rejected++;
          else if (planned_record.tenant == 32 || planned_record.tenant == 30 || planned_record.tenant == 31)
            protected_lost++;
          else
            evicted[planned_record.tenant]++;
        end
      end
      drain();

      // The plan's outcomes are the ones the design just matched, response for response. The
      // criterion: no insert from a tenant under quota finds no victim, no entry of a tenant under
      // quota is evicted, and each over-quota tenant's share of the evictions lies within 15 points
      // of its share of the over-quota entries at the start.
      total = 0;
      foreach (over_tenants[k])
        total += evicted[over_tenants[k]];
      worst = 0;
      foreach (over_tenants[k]) begin
        deviation = 100 * evicted[over_tenants[k]] / total - 100 * shares[k] / 6;
        if (deviation < 0)
          deviation = -deviation;
        if (deviation > worst)
          worst = deviation;
        note($sformatf("tenant %0d: %0d of %0d evictions, entry share %0d%%", over_tenants[k],
                       evicted[over_tenants[k]], total, 100 * shares[k] / 6));
      end
      $display("FIGURE fairness_deviation_pct %0d", worst);
      if (rejected != 0)
        fail($sformatf("%0d inserts from tenants under quota found no victim beside over-quota entries", rejected));
      if (protected_lost != 0)
        fail($sformatf("%0d entries of tenants under quota were evicted", protected_lost));
      if (total != ROUNDS * SPAN)
        fail("eviction count does not match the inserts");
      if (worst > 15)
        fail($sformatf("evictions stray %0d points from the entry shares, bound 15", worst));
      foreach (over_tenants[k])
        check_quota(over_tenants[k]);
      check_quota(30);
      check_quota(31);
      check_quota(32);

      // Tenant 23 two over its limit: two evictions bring it to the limit, and the insert in the next
      // slot takes the inserter's own oldest entry instead.
      for (int b = 120; b < 124; b++) begin
        send_inserts(b, 1, 23);
        send_inserts(b, WAYS - 1, 33);
      end
      drain();
      over_limit(23, 2);
      for (int b = 120; b < 124; b++)
        send_inserts(b, 1, 33);
      drain();
      check_quota(23);
      check_quota(33);
      check_events();

      run_next_slot_credit();
      check_events();
    endtask

    // CREDIT SEEN IN THE NEXT SLOT
    // Insert A evicts an entry of tenant V, and insert B follows in the next slot into a bucket where
    // V's entry sits in the target way. V starts one over (B must take its own tenant's oldest entry)
    // or two over (B must take V's entry), with A and B in two buckets or in one.

    // The sweeper holds the two ways after the target, or ways 0 and 1 when those run out, so that two
    // sweeps can take both its entries and leave the hand just after them.
    function void sweeper_ways(int target, output int first, output int second);
      first = target <= WAYS - 3 ? target + 1 : 0;
      second = first + 1;
    endfunction

    function void sweep_layout(int target, int tenant, bit second_entry, int owner, int sweeper, int filler,
                               ref int layout [$]);
      int first;
      int second;
      int owned;
      layout.delete();
      repeat (WAYS)
        layout.push_back(filler);
      sweeper_ways(target, first, second);
      layout[target] = tenant;
      layout[first] = sweeper;
      layout[second] = sweeper;
      if (second_entry)
        layout[(second + 1) % WAYS] = tenant;
      owned = 0;
      foreach (layout[w])
        if (owner >= 0 && owned < 3 && layout[w] == filler) begin
          layout[w] = owner;
          owned++;
        end
    endfunction

    task run_next_slot_credit();
      localparam int U = 34;
      localparam int I = 35;
      localparam int X = 36;
      localparam int F = 37;
      localparam int FIRST_V = 64;
      localparam int FIRST_BUCKET = 130;
      localparam int SCENARIOS = 4 * WAYS;
      int a_buckets [SCENARIOS];
      int b_buckets [SCENARIOS];
      int prepared [$];
      int layout [$];
      bit [143:0] keys [$];

      // Scenario s has V = FIRST_V + s in way s % WAYS of B's bucket. The first 2 * WAYS scenarios give
      // A a bucket of its own, the others send A and B to one bucket with V's first entry at the hand.
      for (int s = 0; s < SCENARIOS; s++) begin
        bit same;
        same = s >= 2 * WAYS;
        b_buckets[s] = FIRST_BUCKET + s;
        sweep_layout(s % WAYS, FIRST_V + s, same, U, X, F, layout);
        fill_bucket(b_buckets[s], layout);
        prepared.push_back(b_buckets[s]);
        if (same) begin
          a_buckets[s] = b_buckets[s];
        end
        else begin
          a_buckets[s] = FIRST_BUCKET + SCENARIOS + s;
          sweep_layout((s + WAYS / 2) % WAYS, FIRST_V + s, 0, -1, X, F, layout);
          fill_bucket(a_buckets[s], layout);
          prepared.push_back(a_buckets[s]);
        end
      end
      drain();

      // Two sweeps. With X alone over quota the first takes X's lower entry. Once X's other entry is
      // referenced again, the second takes it with V over quota as well, which clears V's reference bits.
      set_limit(X, 0);
      sync_plan();
      foreach (prepared[i]) begin
        send_inserts(prepared[i], 1, F);
        expect_victim(X, "first sweep");
      end
      foreach (prepared[i]) begin
        keys_of(prepared[i], X, keys);
        send(make_request(OP_LOOKUP, F, keys[0]));
      end
      drain();
      for (int s = 0; s < SCENARIOS; s++)
        set_limit(FIRST_V + s, int'(model.count[FIRST_V + s]) - ((s / WAYS) % 2 == 0 ? 1 : 2));
      sync_plan();
      foreach (prepared[i]) begin
        send_inserts(prepared[i], 1, F);
        expect_victim(X, "second sweep");
      end
      drain();

      // A from tenant I and B from tenant U, back to back
      for (int s = 0; s < SCENARIOS; s++) begin
        int tenant;
        int target;
        bit one_over;
        bit [143:0] target_key;
        tenant = FIRST_V + s;
        target = s % WAYS;
        one_over = (s / WAYS) % 2 == 0;
        target_key = plan.entry[b_buckets[s]][target].key;
        if (plan.entry[b_buckets[s]][target].tenant != tenant || plan.referenced[b_buckets[s]][target])
          fail($sformatf("stimulus left no unreferenced entry of tenant %0d in way %0d of bucket %0d", tenant,
                         target, b_buckets[s]));
        send_back_to_back(make_request(OP_INSERT, I, key_in_bucket(a_buckets[s])),
                          make_request(OP_INSERT, U, key_in_bucket(b_buckets[s])));
        if (pair_response[0].status != ST_INSERTED_EVICT || pair_record[0].tenant != tenant)
          fail($sformatf("stimulus for A in scenario %0d did not evict tenant %0d", s, tenant));
        if (pair_response[1].status != ST_INSERTED_EVICT ||
            (one_over ? pair_record[1].tenant != U : pair_record[1].key != target_key))
          fail($sformatf("stimulus for B in scenario %0d planned victim tenant %0d", s, pair_record[1].tenant));
        check_quota(tenant);
      end
      check_quota(U);
      check_quota(I);
      check_quota(X);
      check_quota(F);
    endtask

    // PHASE
    task run_phase();
      request_t request;
      bit [143:0] keys [$];
      watchdog_edges = 40000;
      start_run();

      // Offers in both slot phases on an otherwise idle slice; every insert is looked up next
      offer_wait_limit = 1;
      for (int i = 0; i < 160; i++) begin
        int bucket;
        int gap;
        bucket = rng.range(0, 15);
        gap = pick('{0, 0, 1, 2, 3, 5, 8});
        if (rng.chance(45)) begin
          request = make_request(OP_INSERT, rng.range(0, 7), rng.chance(80) ? key_in_bucket(bucket) : present_key(bucket));
          send(request, gap);
          send(make_request(OP_LOOKUP, request.tenant, request.key), rng.range(0, 1));
        end
        else if (rng.chance(70)) begin
          send(make_request(OP_LOOKUP, 0, present_key(bucket)), gap);
        end
        else if (rng.chance(50)) begin
          send(make_request(OP_UPDATE, 0, present_key(bucket)), gap);
        end
        else begin
          send(age_request(bucket), gap);
        end
      end
      drain();
      offer_wait_limit = -1;
      if (offer_waits[0] == 0 || offer_waits[1] == 0)
        fail($sformatf("offers landed in one phase only (%0d even, %0d odd)", offer_waits[0], offer_waits[1]));
      note($sformatf("%0d offers met an open slot, %0d waited one cycle", offer_waits[0], offer_waits[1]));

      // A present key inserted at the limit is rejected and left as it was
      set_limit(40, 3);
      sync_plan();
      send_inserts(60, 3, 40);
      drain();
      check_quota(40);
      keys_of(60, 40, keys);
      send_lookup_after(make_request(OP_INSERT, 40, keys[0]));
      send_lookup_after(make_request(OP_INSERT, 40, key_in_bucket(60)));
      send_lookup_after(make_request(OP_UPDATE, 40, keys[1]));
      send_lookup_after(make_request(OP_INSERT, 41, keys[2]));
      drain();
      check_quota(40);
      check_quota(41);

      // Over the limit as well
      set_limit(40, 2);
      sync_plan();
      send_lookup_after(make_request(OP_INSERT, 40, keys[1]));
      expect_planned(ST_HIT, "lookup after a rejected insert");
      drain();
      set_limit(40, 4);
      sync_plan();
      send_lookup_after(make_request(OP_INSERT, 40, keys[0]));
      send_lookup_after(make_request(OP_INSERT, 40, key_in_bucket(60)));
      send_lookup_after(make_request(OP_INSERT, 40, key_in_bucket(61)));
      drain();
      check_quota(40);

      // A full bucket: re-inserts of present and just-evicted keys never make a second copy
      send_inserts(62, WAYS, 42);
      drain();
      for (int i = 0; i < 12; i++) begin
        keys_of(62, 42, keys);
        request = make_request(OP_INSERT, 42, key_in_bucket(62));
        send_lookup_after(request);
        if (planned_has_record)
          send_lookup_after(make_request(OP_INSERT, 43, planned_record.key));
        send_lookup_after(make_request(OP_INSERT, 43, request.key));
        send_lookup_after(make_request(OP_INSERT, 42, keys[rng.range(0, keys.size() - 1)]));
      end
      drain();
      check_quota(42);
      check_quota(43);
      check_events();
    endtask

    // RESETS
    bit [31:0] in_flight_expected;
    bit in_flight_done;
    bit in_flight_error;
    bit [31:0] in_flight_data;
    bit in_flight_completed;

    // An access that a reset may cut: the result is kept for the caller to judge.
    task access_in_flight(int kind);
      bit error;
      bit [31:0] unused;
      in_flight_done = 0;
      case (kind)
        0: begin
          in_flight_expected = model.read_register(ADDR_EPOCH, error);
          apb_access(0, ADDR_EPOCH, 0, in_flight_data, in_flight_error, in_flight_completed);
        end
        1: apb_access(1, ADDR_EPOCH, 32'h0000_5A5A, in_flight_data, in_flight_error, in_flight_completed);
        default: apb_access(1, ADDR_QUOTA_LIMIT, 32'h0000_0033, in_flight_data, in_flight_error,
                            in_flight_completed);
      endcase
      in_flight_done = 1;
    endtask

    // Requests that the plan knows; none depends on EPOCH, TIMEOUT or a limit.
    function void send_lookups(int number, int first_bucket);
      for (int i = 0; i < number; i++)
        send(make_request(OP_LOOKUP, 0, rng.chance(70) ? present_key(first_bucket + rng.range(0, 7))
                                                        : key_in_bucket(first_bucket + rng.range(0, 7))));
    endfunction

    task prepare_state();
      for (int b = 0; b < 8; b++)
        send_inserts(b, 4, b);
      drain();
      write_register(ADDR_EPOCH, 32'h1234);
      write_register(ADDR_TIMEOUT, 32'h0777);
      set_limit(7, 16'h0010);
      sync_plan();
    endtask

    // After a core reset every register, limit, count and entry is back at reset.
    task check_after_core_reset();
      wait_not_busy();
      check_register(ADDR_CTRL);
      check_register(ADDR_EPOCH);
      check_register(ADDR_TIMEOUT);
      check_register(ADDR_QUOTA_INDEX);
      check_register(ADDR_HASH_KEY0);
      check_quota(7);
      check_quota(5);
      check_quota(3);
      check_events();
      sync_plan();
      build_key_table();
      send_lookups(8, 0);
      drain();
    endtask

    // Minimum length of either reset: three pclk and three clk cycles
    function real min_reset_ns();
      return 30.0 + 3.0 * period_ns;
    endfunction

    task run_resets();
      bit [31:0] data;
      bit error;
      bit completed;
      longint mark;
      watchdog_edges = 200000;
      start_run();

      // A quota access that a reset cuts may still take its slots afterwards, so the slot check is
      // left off in this run.
      liveness = 0;

      // Core reset at each cycle of a request's life: before transfer, in the pipeline, queued and
      // transferring. The offer held across the reset is taken in the first slot after it.
      for (int offset = 0; offset < 10; offset++) begin
        prepare_state();
        send_lookups(40, 0);
        mark = accepted;
        wait (accepted >= mark + 8);
        wait_clk(offset);
        core_reset_pulse(min_reset_ns(), offset % 2);
        fork
          begin
            bit [31:0] status;
            apb_access(0, ADDR_STATUS, 0, status, error, completed, 1);
            if (!completed || error || status[31:1] != 0)
              fail($sformatf("STATUS read in the first pclk cycle after a core reset: error %b data %h", error, status));
          end
          begin
            if (!req_valid)
              send(make_request(OP_INSERT, 3, key_in_bucket(3)));
          end
        join
        check_after_core_reset();
      end

      // Core reset at each cycle of an APB read, write or quota write. An access that the reset
      // cuts may have run before or after it, so a read returns the old or the reset value and a
      // write may land after the reset.
      for (int offset = 0; offset < 48; offset++) begin
        int kind;
        bit [31:0] value;
        kind = offset % 3;
        write_register(ADDR_EPOCH, 32'h0000_1111);
        write_register(ADDR_QUOTA_INDEX, 5);
        sync_plan();
        send_lookups(30, 0);
        fork
          access_in_flight(kind);
          begin
            wait (apb_psel === 1'b1);
            wait_clk(offset);
            core_reset_pulse(min_reset_ns(), 0);
          end
        join
        if (!in_flight_completed)
          fail("APB access cut by a core reset never completed");
        else if (kind == 0 && !in_flight_error && in_flight_data != in_flight_expected && in_flight_data != 0)
          fail($sformatf("APB read cut by a core reset returned %h", in_flight_data));
        wait_not_busy();
        if (kind == 1) begin
          read_raw(ADDR_EPOCH, value, error);
          if (value != 0 && value != 32'h5A5A)
            fail($sformatf("EPOCH reads %h after a write cut by a core reset", value));
          model.epoch = value;
        end
        if (kind == 2) begin
          read_raw(ADDR_QUOTA_LIMIT, value, error);
          if (value != 32'hFFFF && value != 32'h33)
            fail($sformatf("limit reads %h after a quota write cut by a core reset", value));
          model.limit[0] = value;
        end
        check_after_core_reset();
      end

      // A long core reset answers new accesses with PSLVERR
      prepare_state();
      reset_step(0.0, 1, 0, 1'b0);
      run_reset_steps();
      wait_pclk(5);
      apb_access(0, ADDR_EPOCH, 0, data, error, completed);
      if (!completed || !error || data != 0)
        fail($sformatf("read during a core reset: error %b data %h", error, data));
      apb_access(1, ADDR_TIMEOUT, 32'h55, data, error, completed);
      if (!completed || !error)
        fail("write during a core reset completed without PSLVERR");
      wait_pclk(2);
      reset_step(0.0, 1, 0, 1'b1);
      run_reset_steps();
      check_after_core_reset();

      // APB reset at each cycle of an APB access, with lookups running; an access starts in the first
      // pclk cycle after the reset, and the dropped access either landed or not.
      prepare_state();
      for (int offset = 0; offset < 48; offset++) begin
        int kind;
        bit [31:0] limit;
        kind = offset % 3;
        send_lookups(40, 0);
        fork
          access_in_flight(kind);
          begin
            wait (apb_psel === 1'b1);
            wait_clk(offset);
            presetn_pulse(min_reset_ns());
            apb_access(1, ADDR_EPOCH, 32'h0000_2000 + offset, data, error, completed, 1);
            if (!completed || error)
              fail("write in the first pclk cycle after an APB reset failed");
            else
              void'(model.write_register(ADDR_EPOCH, 32'h0000_2000 + offset, error));
          end
        join
        check_register(ADDR_EPOCH);
        read_raw(ADDR_QUOTA_LIMIT, limit, error);
        if (limit != model.limit[model.quota_index] && limit != 32'h33)
          fail($sformatf("limit reads %h after a dropped quota write", limit));
        model.limit[model.quota_index] = limit;
        set_limit(7, 16'h0010);
        drain();
        sync_plan();
      end

      // An APB reset leaves the table, counts and registers alone
      check_register(ADDR_TIMEOUT);
      check_quota(7);
      check_quota(2);
      send_lookups(16, 0);
      drain();

      // APB reset while a quota access waits for a flush: the old acknowledge must not complete the
      // next access.
      for (int variant = 0; variant < 2; variant++) begin
        prepare_state();
        write_register(ADDR_QUOTA_INDEX, 9);
        if (variant == 0)
          write_register(ADDR_CTRL, 32'h3);
        else
          send_lookups(60, 0);
        fork
          apb_access(1, ADDR_QUOTA_LIMIT, 32'h0000_0055, data, error, completed);
          begin
            wait (apb_penable === 1'b1);
            wait_pclk(variant == 0 ? 4 : 1);
            presetn_pulse(min_reset_ns());
          end
        join
        apb_access(1, ADDR_TIMEOUT, 32'h0000_0123, data, error, completed, 1);
        if (!completed || error)
          fail("TIMEOUT write after the APB reset failed");
        void'(model.write_register(ADDR_TIMEOUT, 32'h0000_0123, error));
        check_register(ADDR_TIMEOUT);
        check_register(ADDR_EPOCH);
        wait_not_busy();
        read_raw(ADDR_QUOTA_LIMIT, data, error);
        if (data != 32'hFFFF && data != 32'h55)
          fail($sformatf("limit reads %h after a quota write dropped by an APB reset", data));
        model.limit[9] = data;
        check_register(ADDR_TIMEOUT);
        drain();
        sync_plan();
      end

      // APB reset while a back-to-back access waits for the last acknowledge to drop. The master in
      // reset shows a write of EPOCH with PSEL low, which no register may take.
      prepare_state();
      reset_bus_drive = 1;
      reset_bus_write = 1;
      reset_bus_address = ADDR_EPOCH;
      for (int offset = 0; offset < 40; offset++) begin
        reset_bus_data = 32'h0000_6000 + offset;
        fork
          begin
            bit [31:0] ignored;
            apb_access(0, ADDR_STATUS, 0, ignored, error, completed);
            apb_access(0, ADDR_TIMEOUT, 0, ignored, error, completed, 1);
          end
          begin
            wait (apb_pready === 1'b1);
            @(posedge pclk);
            #(0.5 * offset);
            presetn_pulse(min_reset_ns());
          end
        join
        check_register(ADDR_EPOCH);
      end
      reset_bus_drive = 0;

      // Both resets at their minimum lengths, together and overlapping either way, from traffic
      for (int variant = 0; variant < 3; variant++) begin
        prepare_state();
        send_lookups(40, 0);
        mark = accepted;
        wait (accepted >= mark + 5 + variant);
        fork
          access_in_flight(variant);
          begin
            wait (apb_psel === 1'b1);
            wait_clk(3 + 7 * variant);
            case (variant)
              0: begin
                reset_step(0.0, 1, 1, 1'b0);
                reset_step(min_reset_ns(), 1, 1, 1'b1);
              end
              1: begin
                reset_step(0.0, 1, 0, 1'b0);
                reset_step(5.0, 0, 1, 1'b0);
                reset_step(min_reset_ns(), 0, 1, 1'b1);
                reset_step(0.0, 1, 0, 1'b1);
              end
              default: begin
                reset_step(0.0, 0, 1, 1'b0);
                reset_step(7.0, 1, 0, 1'b0);
                reset_step(min_reset_ns(), 1, 0, 1'b1);
                reset_step(2.0, 0, 1, 1'b1);
              end
            endcase
            run_reset_steps(variant == 2);
          end
        join
        if (in_flight_completed && !in_flight_error && variant == 0 && in_flight_data != in_flight_expected &&
            in_flight_data != 0)
          fail($sformatf("a read cut by both resets returned %h", in_flight_data));
        check_after_core_reset();
      end

      // An APB reset alone keeps everything
      write_register(ADDR_EPOCH, 32'h0000_4321);
      presetn_pulse(min_reset_ns());
      check_register(ADDR_EPOCH);
      check_events();
    endtask

    // AGE
    task run_age();
      bit [143:0] keys [$];
      watchdog_edges = 60000;
      start_run();

      // Register widths
      write_register(ADDR_TIMEOUT, 32'hFFFF_FFFF);
      check_register(ADDR_TIMEOUT);
      write_register(ADDR_EPOCH, 32'h0001_2345);
      check_register(ADDR_EPOCH);

      // Full buckets with some entries looked up, then aged one AGE at a time back to back
      write_register(ADDR_TIMEOUT, 32'h10);
      write_register(ADDR_EPOCH, 32'h100);
      sync_plan();
      for (int b = 70; b < 86; b++)
        for (int w = 0; w < WAYS; w++)
          send_inserts(b, 1, 50 + w % 4);
      drain();
      for (int b = 70; b < 86; b++)
        for (int w = 0; w < WAYS; w++)
          if (rng.chance(40))
            send(make_request(OP_LOOKUP, 0, plan.entry[b][w].key));
      send(age_request(86));
      expect_planned(ST_AGE_NONE, "AGE of an empty bucket");
      send(age_request(70));
      expect_planned(ST_AGE_NONE, "AGE before expiry");
      drain();
      write_register(ADDR_EPOCH, 32'h111);
      sync_plan();
      for (int b = 70; b < 86; b++) begin
        keys.delete();
        for (int w = 0; w < WAYS; w++)
          keys.push_back(plan.entry[b][w].key);
        for (int i = 0; i <= WAYS; i++)
          send(age_request(b));
        expect_planned(ST_AGE_NONE, "AGE after WAYS AGEs");
        foreach (keys[i])
          send(make_request(OP_LOOKUP, 0, keys[i]));
      end
      drain();
      for (int t = 50; t < 54; t++)
        check_quota(t);
      check_events();

      // Renewed entries expire again and go on the second pass
      write_register(ADDR_EPOCH, 32'h200);
      sync_plan();
      for (int b = 70; b < 86; b++)
        for (int i = 0; i <= WAYS; i++)
          send(age_request(b));
      drain();

      // AGE, INSERT and LOOKUP on one bucket in consecutive slots: the insert takes the freed way
      write_register(ADDR_EPOCH, 32'h300);
      sync_plan();
      for (int b = 90; b < 98; b++)
        send_inserts(b, WAYS, 55);
      drain();
      write_register(ADDR_EPOCH, 32'h320);
      sync_plan();
      for (int b = 90; b < 98; b++) begin
        request_t request;
        for (int i = 0; i < 3; i++) begin
          send(age_request(b));
          request = make_request(OP_INSERT, 56, key_in_bucket(b));
          send(request);
          send(make_request(OP_LOOKUP, 0, request.key));
          send(make_request(OP_UPDATE, 0, present_key(b)));
        end
      end
      drain();
      check_quota(55);
      check_quota(56);

      // Epoch wrap: an entry due at 0x0010 is live at 0xFFFF and at 0x0010, expired at 0x0011
      write_register(ADDR_TIMEOUT, 32'h20);
      write_register(ADDR_EPOCH, 32'hFFF0);
      sync_plan();
      send_inserts(100, 3, 57);
      drain();
      for (int i = 0; i < 3; i++) begin
        bit [31:0] epochs [3];
        epochs = '{32'hFFFF, 32'h0010, 32'h0011};
        write_register(ADDR_EPOCH, epochs[i]);
        sync_plan();
        send(age_request(100));
        expect_planned(i < 2 ? ST_AGE_NONE : ST_AGED, "AGE across the epoch wrap");
        drain();
      end

      // The longest TIMEOUT: due at EPOCH + 0x7FFF, expired one epoch later
      write_register(ADDR_TIMEOUT, 32'h7FFF);
      write_register(ADDR_EPOCH, 32'h1000);
      sync_plan();
      send_inserts(101, 2, 57);
      drain();
      write_register(ADDR_EPOCH, 32'h8FFF);
      sync_plan();
      send(age_request(101));
      expect_planned(ST_AGE_NONE, "AGE at the last live epoch");
      drain();
      write_register(ADDR_EPOCH, 32'h9000);
      sync_plan();
      send(age_request(101));
      send(age_request(101));
      send(age_request(101));
      drain();

      // UPDATE renews an expired entry, and AGE moves on to the next one
      write_register(ADDR_TIMEOUT, 32'h8);
      write_register(ADDR_EPOCH, 32'h40);
      sync_plan();
      send_inserts(102, 4, 58);
      drain();
      write_register(ADDR_EPOCH, 32'h50);
      sync_plan();
      keys_of(102, 58, keys);
      send(make_request(OP_UPDATE, 58, keys[0]));
      send(age_request(102));
      send(make_request(OP_LOOKUP, 58, keys[2]));
      send(age_request(102));
      send(age_request(102));
      send(age_request(102));
      drain();

      // A sweep over many buckets with mixed traffic
      write_register(ADDR_TIMEOUT, 32'h4);
      for (int round = 0; round < 4; round++) begin
        write_register(ADDR_EPOCH, 32'h600 + 3 * round);
        sync_plan();
        for (int i = 0; i < 200; i++) begin
          int buckets [$];
          buckets = '{104, 105, 106, 107, 108, 109, 110, 111};
          if (rng.chance(40))
            send(age_request(pick(buckets)));
          else
            send(mixed_request(buckets, 59, 4));
        end
        drain();
      end
      for (int t = 50; t < 63; t++)
        check_quota(t);
      check_events();
    endtask

    // BACKPRESSURE
    task stall_until_full(bit responses, bit records);
      longint start;
      rsp_ready_percent = responses ? 0 : 100;
      slow_ready_percent = records ? 0 : 100;
      for (int i = 0; i < 24; i++)
        send(make_request(OP_LOOKUP, 0, records ? key_in_bucket(rng.range(0, 63)) : present_key(rng.range(0, 63))));
      start = clk_edges;
      wait_clk(80);
      if (responses && expected_responses.size() != QUEUE_DEPTH)
        fail($sformatf("%0d responses outstanding with rsp_ready held low, expected a full queue",
                       expected_responses.size()));
      if (records && expected_records.size() != QUEUE_DEPTH)
        fail($sformatf("%0d records outstanding with slow_ready held low, expected a full queue",
                       expected_records.size()));
      drain();
    endtask

    task run_backpressure();
      int buckets [$];
      watchdog_edges = 60000;
      start_run();
      for (int b = 0; b < 64; b++)
        buckets.push_back(b);
      write_register(ADDR_TIMEOUT, 32'h8);
      for (int i = 0; i < 400; i++)
        send(make_request(OP_INSERT, rng.range(0, 7), key_in_bucket(pick(buckets))));
      drain();
      over_limit(3, 10);
      write_register(ADDR_EPOCH, 32'h6);
      sync_plan();

      // Random stalls of growing severity at full offered load
      for (int level = 0; level < 4; level++) begin
        int percent [4];
        percent = '{70, 50, 25, 10};
        rsp_ready_percent = percent[level];
        slow_ready_percent = percent[3 - level];
        for (int i = 0; i < 300; i++)
          send(mixed_request(buckets, 0, 8));
        wait (send_queue.size() == 0);
        drain();
        write_register(ADDR_EPOCH, 32'h8 + 4 * level);
        sync_plan();
      end

      // Each queue full on its own, then both
      stall_until_full(1, 0);
      stall_until_full(0, 1);
      stall_until_full(1, 1);

      // Stalls that come and go in bursts
      for (int burst = 0; burst < 20; burst++) begin
        for (int i = 0; i < 30; i++)
          send(mixed_request(buckets, 0, 8));
        rsp_ready_percent = pick('{0, 30, 100});
        slow_ready_percent = pick('{0, 30, 100});
        wait_clk(rng.range(10, 60));
        rsp_ready_percent = pick('{0, 30, 100});
        slow_ready_percent = pick('{0, 30, 100});
        wait_clk(rng.range(10, 60));
      end
      drain();
      for (int t = 0; t < 8; t++)
        check_quota(t);
      check_events();
    endtask

    // APB DURING TRAFFIC
    // Event counts from responses that have left: a counter can lag acceptance, never this.
    task check_events_in_traffic();
      bit [31:0] value;
      bit error;
      bit [31:0] floor [EVENT_COUNTERS];
      for (int i = 0; i < EVENT_COUNTERS; i++) begin
        floor[i] = model.events[i] - (expected_responses.size() + (req_valid === 1'b1) + 8);
        read_raw(ADDR_LOOKUP_EVENTS + 4 * i, value, error);
        if (error || value > model.events[i] || $signed(value - floor[i]) < 0)
          fail($sformatf("event counter %0d reads %0d during traffic, model %0d", i, value, model.events[i]));
      end
    endtask

    task run_apb_traffic();
      int buckets [$];
      bit [31:0] data;
      bit error;
      bit completed;
      longint mark;
      watchdog_edges = 80000;
      start_run();
      for (int b = 0; b < 32; b++)
        buckets.push_back(b);
      for (int i = 0; i < 150; i++)
        send(make_request(OP_INSERT, rng.range(0, 7), key_in_bucket(pick(buckets))));
      drain();

      // Reads, quota accesses of idle tenants and failing accesses against a mixed stream
      for (int i = 0; i < 700; i++)
        send(mixed_request(buckets, 0, 8));
      rsp_ready_percent = 80;
      check_register(ADDR_CTRL);
      check_register(ADDR_STATUS);
      check_register(ADDR_EPOCH);
      check_register(ADDR_TIMEOUT);
      for (int i = 0; i < 5; i++)
        check_register(ADDR_HASH_KEY0 + 4 * i);
      check_events_in_traffic();
      set_limit(200, 16'h0005);
      set_limit(201, 16'h0000);
      check_quota(200);
      check_quota(201);
      check_quota(202);
      write_register(ADDR_QUOTA_INDEX, 32'h0000_01C9);
      check_register(ADDR_QUOTA_INDEX);
      check_register(ADDR_QUOTA_LIMIT);
      check_register(ADDR_QUOTA_LIMIT | 12'h3);
      for (int i = 0; i < 9; i++) begin
        bit [11:0] unused_addresses [9];
        unused_addresses = '{12'h024, 12'h028, 12'h02C, 12'h03C, 12'h058, 12'h05C, 12'h100, 12'h800, 12'hFFC};
        check_register(unused_addresses[i]);
        write_register(unused_addresses[i], 32'hFFFF_FFFF);
      end
      write_register(ADDR_STATUS, 32'hFFFF_FFFF);
      write_register(ADDR_QUOTA_COUNT, 32'h0000_0001);
      write_register(ADDR_HASH_KEY0, 32'h1234_5678);
      write_register(ADDR_HASH_KEY4, 32'h0012_3456);
      check_register(ADDR_HASH_KEY0);
      check_events_in_traffic();

      // A counter cleared in traffic restarts from a point that the order leaves free. After the stream
      // drains it must lie between the events since the clear completed and those since it started,
      // with four more for requests still in the pipeline when it started.
      begin
        longint window [EVENT_COUNTERS];
        bit [31:0] value;
        for (int i = 0; i < EVENT_COUNTERS; i++) begin
          window[i] = event_totals[i];
          write_register(ADDR_LOOKUP_EVENTS + 4 * i, 32'hDEAD_BEEF);
          window[i] = event_totals[i] - window[i] + 4;
        end
        drain();
        for (int i = 0; i < EVENT_COUNTERS; i++) begin
          read_raw(ADDR_LOOKUP_EVENTS + 4 * i, value, error);
          if (value < model.events[i] || value > model.events[i] + window[i])
            fail($sformatf("event counter %0d reads %0d after a clear in traffic, window %0d to %0d", i,
                           value, model.events[i], model.events[i] + window[i]));
          model.events[i] = value;
        end
      end
      check_events();
      sync_plan();

      // EPOCH and TIMEOUT change under lookups, which do not depend on them
      for (int i = 0; i < 600; i++)
        send(make_request(OP_LOOKUP, rng.range(0, 7), rng.chance(80) ? present_key(pick(buckets))
                                                                 : key_in_bucket(pick(buckets))));
      write_register(ADDR_EPOCH, 32'hABCD_0042);
      check_register(ADDR_EPOCH);
      write_register(ADDR_TIMEOUT, 32'h0000_8123);
      check_register(ADDR_TIMEOUT);
      write_register(ADDR_EPOCH, 32'h0000_0050);
      check_register(ADDR_EPOCH);

      // ENABLE low stops the stream at the next slot; high lets it run again
      write_register(ADDR_CTRL, 32'h0);
      check_register(ADDR_CTRL);
      mark = accepted;
      wait_clk(100);
      if (accepted != mark)
        fail("requests accepted with CTRL.ENABLE at 0");
      check_register(ADDR_STATUS);
      write_register(ADDR_CTRL, 32'hFFFF_FFFD);
      check_register(ADDR_CTRL);
      drain();
      check_events();
      sync_plan();

      // FLUSH in traffic: earlier requests complete, the table empties, limits and registers stay
      for (int i = 0; i < 300; i++)
        send(mixed_request(buckets, 0, 8));
      wait (accepted > mark + 100);
      write_register(ADDR_CTRL, 32'h3);
      apb_access(0, ADDR_STATUS, 0, data, error, completed);
      if (!completed || error || data != 32'h1)
        fail($sformatf("STATUS reads %h right after a FLUSH write", data));
      write_register(ADDR_CTRL, 32'h3);
      check_quota(201);
      wait_not_busy();
      check_quota(200);
      check_register(ADDR_EPOCH);
      drain();
      check_events();
      sync_plan();
      for (int i = 0; i < 100; i++)
        send(mixed_request(buckets, 0, 8));
      drain();

      // A new hash key: written with ENABLE low, it flushes when ENABLE returns
      write_register(ADDR_CTRL, 32'h0);
      for (int i = 0; i < 5; i++)
        write_register(ADDR_HASH_KEY0 + 4 * i, rng.next32());
      for (int i = 0; i < 5; i++)
        check_register(ADDR_HASH_KEY0 + 4 * i);
      check_register(ADDR_STATUS);
      flush_table(32'h1);
      build_key_table();
      sync_plan();
      for (int i = 0; i < 300; i++)
        send(mixed_request(buckets, 0, 8));
      for (int b = 0; b < 32; b++)
        send(age_request(b));
      drain();
      check_events();

      // A flush clears KEY_STALE even with ENABLE low, and ENABLE then starts no second flush
      write_register(ADDR_CTRL, 32'h0);
      write_register(ADDR_HASH_KEY4, rng.next32());
      check_register(ADDR_STATUS);
      flush_table(32'h2);
      write_register(ADDR_CTRL, 32'h1);
      check_register(ADDR_STATUS);
      build_key_table();
      sync_plan();
      for (int i = 0; i < 100; i++)
        send(mixed_request(buckets, 0, 8));
      drain();
      for (int t = 0; t < 8; t++)
        check_quota(t);
      check_events();
    endtask

    // TABLE
    task run_table();
      localparam int INSERTER = 255;
      localparam int FILLER = 254;
      bit [143:0] keys [$];
      watchdog_edges = 150000;
      start_run();

      // Every way of every bucket. Way 4 of bucket b holds tenant b and the other ways hold the
      // tenants above it, with the inserter where those run out.
      for (int b = 0; b < BUCKETS; b++)
        for (int w = 0; w < WAYS; w++) begin
          int tenant;
          tenant = w == 4 ? b : b + 1 + (w < 4 ? w : w - 1);
          send_inserts(b, 1, tenant < INSERTER ? tenant : INSERTER);
          keys.push_back(plan.entry[b][w].key);
        end
      drain();
      for (int b = 0; b < BUCKETS; b++)
        if (plan.free_ways(b) != 0)
          fail("stimulus left a free way");
      foreach (keys[i])
        send(make_request(OP_LOOKUP, 0, keys[i]));
      drain();
      check_quota(0);
      check_quota(254);
      check_events();

      // Every tenant one over its limit, the limits written in a random order. Inserts from the top
      // bucket down then find only the way-4 tenant over quota, since each tenant above it was
      // credited back to its limit by its own bucket in an earlier slot, and each victim leaves its
      // bucket's hand at way 5. Tenant 2 comes last and two over, so that a limit write that also
      // recomputed another tenant would leave that tenant in the wrong state.
      begin
        int order [$];
        for (int t = 0; t < INSERTER; t++)
          if (t != 2)
            order.push_back(t);
        shuffle(order);
        order.push_back(2);
        foreach (order[i]) begin
          int above;
          above = order[i] == 2 ? 2 : 1;
          set_limit(order[i], model.count[order[i]] - above);
        end
      end
      sync_plan();
      for (int b = BUCKETS - 1; b >= 0; b--) begin
        send_inserts(b, 1, INSERTER);
        if (b > 2 && b < INSERTER && planned_record.tenant != b)
          fail($sformatf("stimulus for bucket %0d planned tenant %0d as the victim", b, planned_record.tenant));
      end
      drain();
      for (int t = 0; t < TENANTS; t += 17)
        check_quota(t);
      check_events();

      // FLUSH clears entries, counts and hands and keeps limits, registers and event counters
      write_register(ADDR_EPOCH, 32'h0077);
      set_limit(5, 16'h1234);
      write_register(ADDR_CTRL, 32'h3);
      write_register(ADDR_QUOTA_INDEX, 10);
      check_register(ADDR_QUOTA_COUNT);
      wait_not_busy();
      check_register(ADDR_EPOCH);
      check_quota(5);
      check_quota(10);
      check_events();
      sync_plan();
      for (int i = 0; i < 512; i++)
        send(make_request(OP_LOOKUP, 0, keys[rng.range(0, keys.size() - 1)]));
      for (int b = 0; b < 16; b++)
        send(age_request(b));
      drain();

      // The filler tenant fills the table again and goes over quota. The first insert into each
      // bucket clears every reference bit and takes the way at the hand, which the flush returned to
      // 0. Once ways 1 to 4 are referenced, the second takes way 5 and the third way 6; a hand left
      // at any way up to 4 would take way 1 instead. Way 3 is referenced first, so that the requests
      // to the other ways must leave its bit alone.
      set_limit(FILLER, 16'hFFFF);
      sync_plan();
      for (int b = 0; b < BUCKETS; b++)
        send_inserts(b, WAYS, FILLER);
      drain();
      over_limit(FILLER, model.count[FILLER]);
      for (int b = 0; b < BUCKETS; b++)
        send_inserts(b, 1, INSERTER);
      for (int b = 0; b < BUCKETS; b++) begin
        send(make_request(OP_LOOKUP, 0, plan.entry[b][3].key));
        send(make_request(OP_LOOKUP, 0, plan.entry[b][1].key));
        send(make_request(OP_UPDATE, 0, plan.entry[b][2].key));
        send(make_request(OP_INSERT, INSERTER, plan.entry[b][4].key));
      end
      for (int round = 0; round < 2; round++)
        for (int b = 0; b < BUCKETS; b++)
          send_inserts(b, 1, INSERTER);
      drain();
      check_quota(FILLER);
      check_quota(INSERTER);

      // A flush from CTRL.FLUSH alone, with ENABLE held
      flush_table(32'h3);
      sync_plan();
      for (int b = 0; b < 16; b++)
        send_inserts(b, 1, 13);
      drain();
      check_quota(13);
      check_events();
    endtask

    // QUOTA
    task run_quota();
      bit [143:0] keys [$];
      watchdog_edges = 400000;
      start_run();

      // A distinct limit in both halves of every quota word
      for (int t = 0; t < TENANTS; t++)
        set_limit(t, 16'(t * 257) ^ 16'h5A5A);
      for (int t = 0; t < TENANTS; t++) begin
        write_register(ADDR_QUOTA_INDEX, t);
        check_register(ADDR_QUOTA_LIMIT);
        if (t % 8 == 0)
          check_register(ADDR_QUOTA_COUNT);
      end
      for (int t = 0; t < 16; t++)
        set_limit(t, 16'hFFFF);
      sync_plan();

      // Neighbours in one word charge and credit each other in the same operation
      for (int b = 0; b < 8; b++) begin
        send_inserts(b, WAYS / 2, 2);
        send_inserts(b, WAYS - WAYS / 2, 3);
      end
      drain();
      over_limit(3, 10);
      for (int b = 0; b < 8; b++)
        send_inserts(b, 3, 2);
      drain();
      check_quota(2);
      check_quota(3);
      over_limit(2, 4);
      for (int b = 0; b < 8; b++)
        send_inserts(b, 2, 3);
      drain();
      check_quota(2);
      check_quota(3);

      // Limit 0 rejects every insert, even of a present key
      set_limit(4, 0);
      sync_plan();
      send_inserts(20, 3, 4);
      expect_planned(ST_REJECT_QUOTA, "insert at limit 0");
      keys_of(0, 2, keys);
      send(make_request(OP_INSERT, 4, keys[0]));
      expect_planned(ST_REJECT_QUOTA, "present key at limit 0");
      drain();
      check_quota(4);

      // Up to the limit, rejected at it, and let in again when it rises
      set_limit(6, 5);
      sync_plan();
      for (int i = 0; i < 7; i++)
        send_inserts(30 + i, 1, 6);
      drain();
      check_quota(6);
      set_limit(6, 6);
      sync_plan();
      send_inserts(40, 2, 6);
      drain();
      check_quota(6);

      // Credits from AGE and evictions free the quota again
      write_register(ADDR_EPOCH, 32'h0200);
      sync_plan();
      for (int i = 0; i < 7; i++)
        send(age_request(30 + i));
      send_inserts(41, 3, 6);
      drain();
      check_quota(6);

      // Limit writes and count reads of idle tenants while the stream runs
      for (int i = 0; i < 400; i++) begin
        int buckets [$];
        buckets = '{0, 1, 2, 3, 4, 5, 6, 7};
        send(mixed_request(buckets, 2, 2));
      end
      for (int t = 100; t < 108; t++) begin
        set_limit(t, t);
        check_quota(t);
      end
      check_quota(6);
      drain();
      check_quota(2);
      check_quota(3);
      check_events();

      // Every tenant on an empty table. The first pass takes the inserters and their empty word mates
      // from the top two words, the second from the bottom two, which the first pass leaves empty.
      flush_table(32'h3);
      sync_plan();
      tenant_pairs(0, TENANTS / 2 - 3, TENANTS - 1, TENANTS - 4);
      tenant_pairs(TENANTS / 2 - 2, TENANTS / 2 - 1, 3, 0);
      check_events();

      every_tenant_back_at_limit();
    endtask

    // OVER-QUOTA STATE OF EVERY TENANT
    // Tenant X two over its limit loses one entry to an insert in one bucket, and one over, must still
    // lose the next to an insert in its other bucket. Before that, its word neighbour N is credited
    // and N's limit is written, which must leave X's state alone.
    task tenant_over_quota(int tenant, int inserter, int first_bucket, int second_bucket);
      int neighbour;
      bit [143:0] keys [$];
      neighbour = tenant ^ 1;
      set_limit(neighbour, int'(model.count[neighbour]) - 1);
      set_limit(tenant, int'(model.count[tenant]) - 2);
      sync_plan();

      send_inserts(first_bucket, 1, inserter);
      expect_victim(neighbour, "eviction of the word neighbour");
      drain();
      send_inserts(second_bucket, 1, inserter);
      expect_victim(tenant, "eviction from a tenant two over");
      drain();

      // Neighbour's limit, then lookups and idle cycles
      set_limit(neighbour, 16'hFFFF);
      sync_plan();
      send(make_request(OP_LOOKUP, inserter, plan.entry[first_bucket][WAYS - 1].key));
      send(make_request(OP_LOOKUP, inserter, plan.entry[second_bucket][WAYS - 1].key));
      drain();
      wait_clk(16);

      keys_of(first_bucket, tenant, keys);
      if (keys.size() != 1 || plan.referenced[first_bucket][plan.find_way(first_bucket, keys[0])])
        fail($sformatf("stimulus left no single unreferenced entry of tenant %0d in bucket %0d", tenant,
                       first_bucket));
      send_inserts(first_bucket, 1, inserter);
      expect_victim(tenant, "eviction from a tenant one over");
      drain();
      check_quota(tenant);
    endtask

    // Word pair k takes buckets 2k and 2k+1, laid out as {odd, even, odd, filler...} and
    // {even, odd, even, filler...}. Each insert reads its inserter's quota word, and the other half of
    // that word belongs to an empty tenant of the tested tenant's parity, so a count taken from the wrong
    // word would read zero.
    task tenant_pairs(int first_pair, int last_pair, int inserter_for_even, int inserter_for_odd);
      for (int t = 2 * first_pair; t <= 2 * last_pair + 1; t++)
        if (model.limit[t] < 3)
          set_limit(t, 16'hFFFF);
      set_limit(inserter_for_even, 16'hFFFF);
      set_limit(inserter_for_odd, 16'hFFFF);
      sync_plan();

      for (int k = first_pair; k <= last_pair; k++) begin
        int even_layout [$];
        int odd_layout [$];
        even_layout = '{2 * k + 1, 2 * k, 2 * k + 1};
        odd_layout = '{2 * k, 2 * k + 1, 2 * k};
        while (even_layout.size() < WAYS) begin
          even_layout.push_back(inserter_for_odd);
          odd_layout.push_back(inserter_for_odd);
        end
        fill_bucket(2 * k, even_layout);
        fill_bucket(2 * k + 1, odd_layout);
      end
      drain();

      for (int k = first_pair; k <= last_pair; k++) begin
        tenant_over_quota(2 * k, inserter_for_even, 2 * k, 2 * k + 1);
        tenant_over_quota(2 * k + 1, inserter_for_odd, 2 * k + 1, 2 * k);
      end
    endtask
