    // OVER-QUOTA CLEAR OF EVERY TENANT
    // Each tenant holds three ways of its own bucket beside a filler tenant and is set two over its
    // limit. Two inserts of the filler take two of its entries, and the second brings it back to its
    // limit. An insert in the next slot, and another one later, must then take the filler's own
    // oldest entry and leave the tenant's last one, so the cleared state shows in the response and
    // the slow-path record: in the next slot through the credit forwarding, later from the stored
    // over-quota bit. These requests draw from a source of their own, so that the runs that follow
    // in the same simulation keep their stimulus.
    random_source clear_rng = new(64'd5);

    function request_t clear_insert(int bucket, int tenant);
      request_t request;
      bit [143:0] key;
      key = clear_rng.key144();
      request.opcode = {4'(clear_rng.next32()), OP_INSERT};
      request.tenant = tenant;
      request.action = 20'(clear_rng.next32());
      request.key = key ^ bucket_offset[model.bucket_of(key) ^ bucket[7:0]];
      return request;
    endfunction

    task tenants_back_at_limit(int first, int last, int filler);
      set_limit(filler, 16'hFFFF);
      sync_plan();

      // Tenant t in ways 0 to 2 of bucket t, the filler in the rest
      for (int tenant = first; tenant <= last; tenant++)
        for (int w = 0; w < WAYS; w++)
          send(clear_insert(tenant, w < 3 ? tenant : filler));
      drain();
      for (int tenant = first; tenant <= last; tenant++)
        if (plan.free_ways(tenant) != 0 || model.count[tenant] != 3)
          fail($sformatf("stimulus left bucket %0d with %0d free ways and tenant %0d at count %0d", tenant,
                         plan.free_ways(tenant), tenant, model.count[tenant]));
      for (int tenant = first; tenant <= last; tenant++)
        set_limit(tenant, 16'd1);
      sync_plan();

      // Two evictions, the second clearing, and an insert in the next slot
      for (int tenant = first; tenant <= last; tenant++) begin
        send(clear_insert(tenant, filler));
        expect_victim(tenant, "eviction from a tenant two over");
        send_back_to_back(clear_insert(tenant, filler), clear_insert(tenant, filler));
        if (pair_record[0].tenant != tenant || pair_record[1].tenant != filler)
          fail($sformatf("stimulus for tenant %0d planned victims of tenants %0d and %0d", tenant,
                         pair_record[0].tenant, pair_record[1].tenant));
      end

      // Later inserts, one per bucket in consecutive slots
      for (int tenant = first; tenant <= last; tenant++) begin
        send(clear_insert(tenant, filler));
        expect_victim(filler, "insert beside a tenant back at its limit");
      end
      drain();
      for (int tenant = first; tenant <= last; tenant += 16)
        check_quota(tenant);
      check_quota(last);
    endtask

    task every_tenant_back_at_limit();
      start_run();
      tenants_back_at_limit(0, TENANTS / 2 - 1, TENANTS - 1);
      flush_table(32'h3);
      tenants_back_at_limit(TENANTS / 2, TENANTS - 1, 0);
      check_events();
    endtask
