// =============================================================================
// tcf_tb_tests.svh  Test sequences of the fetch-unit testbench
// =============================================================================

  // ===========================================================================
  // Sequencer steps (all act at the falling edge of clk)
  // ===========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_commits(int count, int limit);
    longint target;
    int     waited;
    target = commits + count;
    waited = 0;
    while (commits < target && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (commits < target) begin
      fail($sformatf("only %0d of %0d commits within %0d cycles", commits - (target - count), count, limit));
    end
  endtask

  // Release the block; the translator's end leaves reset `lead` cycles before
  task automatic core_release(int lead);
    for (int step = -3; step <= 2; step++) begin
      if (step == 2 - lead) begin
        translator_in_reset = 1'b0;
      end
      if (step == 0) begin
        rst_n = 1'b1;
      end
      if (step < 2) begin
        @(negedge clk);
      end
    end
  endtask

  task automatic core_reset(int hold, int lead);
    rst_n = 1'b0;
    translator_reset();
    wait_cycles(hold + 3);
    core_release(lead);
  endtask

  task automatic power_on();
    wait_cycles(6);
    reg_rst_n = 1'b1;
    wait_cycles(2);
    core_release(0);
  endtask

  task automatic measure_window(int cycles);
    measure_edges       = 0;
    measure_resolutions = 0;
    measure_chain       = 0;
    measure_blocks      = 0;
    measure_redirects   = 0;
    measuring           = 1'b1;
    wait_cycles(cycles);
    measuring           = 1'b0;
  endtask

  function automatic real rate(longint count);
    return (measure_edges > 0) ? real'(count) / real'(measure_edges) : 0.0;
  endfunction

  // Wait until the translator has nothing left to send and every credit is back
  task automatic wait_translator_idle(int limit);
    int waited;
    waited = 0;
    while ((own_queue.size() > 0 || answer_queue.size() > 0 || in_flight > 0 || fill_driven) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
  endtask

  // Wait until the resolution of `block` on the guest path is sent
  task automatic wait_resolution_of(int block, int limit, output bit found, input int exit_wanted = -1);
    int waited;
    int last;
    found  = 1'b0;
    waited = 0;
    while (!found && waited < limit) begin
      @(negedge clk);
      waited++;
      last = resolution_log.size() - 1;
      if (last >= 0 && resolution_log[last].block == block && resolution_log[last].position >= 0 &&
          resolution_log[last].transfer_edge == edge_number &&
          (exit_wanted < 0 || resolution_log[last].exit_taken == exit_wanted)) begin
        found = 1'b1;
      end
    end
  endtask

  // A new path from `block` on, entered through a back-end restart
  task automatic interrupt(int block);
    send_restart(block, 1'b1);
  endtask

  // Traffic stopped, credits and registers checked, totals printed
  task automatic end_checks();
    logic [31:0] value;
    traffic_on   = 1'b0;
    answers_held = 1'b0;
    wait_cycles(100);
    wait_translator_idle(6000);
    if (!translator_in_reset && credits != 4) begin
      fail($sformatf("translator holds %0d credits with no record outstanding, expected 4", credits));
    end
    register_check_all();
    register_read(12'h020, value);
    $display("INFO edges %0d commits %0d redirects %0d (shadow %0d) misses %0d resolutions %0d dropped %0d",
             edge_number, commits, count_redirects, count_shadow, count_misses, count_resolutions, count_dropped);
    $display("INFO sources chain %0d demand %0d shadow %0d stack %0d, low confidence %0d",
             source_count[0], source_count[1], source_count[2], source_count[3], low_confidence_count);
  endtask

  task automatic finish_run();
    end_checks();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", error_count);
    end
    $finish;
  endtask

  // ===========================================================================
  // Chain cycles lost to lookups on the chain's bank
  // ===========================================================================
  // A lookup whose D1 meets a chain read of another set on its own bank reads
  // its hit way in D2, ahead of the chain (specification, section 5). The
  // throughput target excludes such cycles. From the ports: a chained block was
  // read in the cycle before its offer, and a lookup is in D1 in some cycle
  // after its transfer, while the input queue holds it, so it is one of the
  // three resolutions transferred last.
  localparam int CONFLICT_HISTORY = 64;

  bit     conflict_watch      = 1'b0;
  longint conflict_cycles     = 0;
  longint conflict_bubbles    = 0;
  int     chain_read_bank [CONFLICT_HISTORY];
  int     chain_read_set  [CONFLICT_HISTORY];
  longint lookup_edges [$];
  int     lookup_banks [$];
  int     lookup_sets  [$];
  longint chain_last_read     = -1;
  int     chain_last_seq      = 0;
  bit     fetch_offer_held    = 1'b0;
  longint fetch_ready_low     = -100;

  task automatic conflict_clear();
    conflict_cycles  = 0;
    conflict_bubbles = 0;
  endtask

  // The chain waited for `bank`:`set` in the cycle before `cycle`, or read
  // another block of that bank there, while a lookup of the bank was in D1
  function automatic bit lost_to_lookup(longint cycle, int bank, int set, longint gap_start);
    int candidates;
    int slot;
    candidates = 0;
    slot       = int'((cycle - 1) % CONFLICT_HISTORY);
    for (int i = lookup_edges.size() - 1; i >= 0 && candidates < 3; i--) begin
      if (lookup_edges[i] <= cycle - 3) begin
        candidates++;
        if (lookup_banks[i] == bank) begin
          if (cycle - 1 >= gap_start && set != lookup_sets[i]) begin
            return 1'b1;
          end
          if (cycle - 1 < gap_start && chain_read_bank[slot] == bank && chain_read_set[slot] != lookup_sets[i]) begin
            return 1'b1;
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic void note_chain_read(longint cycle);
    int version;
    int block;
    int index;
    int slot;
    version = translations.version_of_host(fetch_addr[31:0]);
    block   = (version >= 0) ? translations.version_block[version] : 0;
    index   = guest.fold_index(guest.address[block], guest.context_id[block]);
    slot    = int'(cycle % CONFLICT_HISTORY);
    chain_read_bank[slot] = index / 256;
    chain_read_set[slot]  = index % 256;
    if (conflict_watch && chain_last_read >= 0 && cycle - chain_last_read < CONFLICT_HISTORY / 2 &&
        fetch_seq == ((chain_last_seq & 8'hE0) | ((chain_last_seq + 1) & 31))) begin
      for (longint gap = chain_last_read + 1; gap < cycle; gap++) begin
        conflict_bubbles++;
        if (lost_to_lookup(gap, index / 256, index % 256, chain_last_read + 1)) begin
          conflict_cycles++;
        end
      end
    end
    chain_last_read = cycle;
    chain_last_seq  = fetch_seq;
  endfunction

  // Sampled between edges; a block offered after a fetch stall may have waited
  // in the fetch queue, so its read cycle is unknown
  always @(negedge clk) begin
    if (fetch_ready !== 1'b1) begin
      fetch_ready_low = edge_number;
    end
    if (res_valid === 1'b1 && res_ready === 1'b1) begin
      int index;
      index = guest.fold_index(res_target, res_context);
      lookup_edges.push_back(edge_number);
      lookup_banks.push_back(index / 256);
      lookup_sets.push_back(index % 256);
      if (lookup_edges.size() > 8) begin
        void'(lookup_edges.pop_front());
        void'(lookup_banks.pop_front());
        void'(lookup_sets.pop_front());
      end
    end
    chain_read_bank[int'((edge_number + 2) % CONFLICT_HISTORY)] = -1;
    if (fetch_valid === 1'b1 && !fetch_offer_held) begin
      if (fetch_redirect === 1'b1 || edge_number - fetch_ready_low < 8) begin
        chain_last_read = -1;
      end else begin
        note_chain_read(edge_number - 1);
      end
    end
    fetch_offer_held = (fetch_valid === 1'b1) && (fetch_ready !== 1'b1);
  end

  // A trained window: chained blocks a cycle net of the cycles lost to
  // lookups on the chain's bank, which the throughput target excludes
  task automatic measure_chain_window(string where, int cycles, real limit);
    real net;
    conflict_clear();
    conflict_watch = 1'b1;
    measure_window(cycles);
    conflict_watch = 1'b0;
    net = real'(measure_blocks - measure_redirects) / real'(measure_edges - conflict_cycles);
    $display("INFO %s: %0.3f blocks a cycle, %0d redirects, %0d cycles without a chained block, %0d of them lost to lookups on the chain's bank, %0.3f net of them",
             where, rate(measure_blocks), measure_redirects, conflict_bubbles, conflict_cycles, net);
    if (net < limit) begin
      fail($sformatf("%s: %0.3f chained blocks a cycle net of bank conflicts, limit %0.3f", where, net, limit));
    end
  endtask

  // ===========================================================================
  // Programs
  // ===========================================================================
  // Loop of `count` blocks whose consecutive blocks alternate banks
  function automatic void build_loop(int count, ref int blocks [$], input int context_value = 1);
    for (int i = 0; i < count; i++) begin
      blocks.push_back(guest.add_block(i % 2, -1, context_value, rng.range(2, 48)));
    end
    for (int i = 0; i < count; i++) begin
      guest.set_exit(blocks[i], 0, KIND_DIRECT, blocks[(i + 1) % count]);
      guest.set_exit(blocks[i], 1, KIND_DIRECT, blocks[(i + 2) % count]);
    end
  endfunction

  // Side block on exit 1 of `from`, returning to `to`
  function automatic int add_side(int from, int to);
    int side;
    side = guest.add_block(rng.range(0, 1), -1, guest.context_id[from], rng.range(2, 48));
    guest.set_exit(from, 1, KIND_DIRECT, side);
    guest.set_exit(side, 0, KIND_DIRECT, to);
    guest.set_exit(side, 1, KIND_DIRECT, to);
    return side;
  endfunction

  // Random program: a ring with calls, returns, indirect dispatch and set collisions
  function automatic void build_random_program(int ring_size, ref int ring [$], ref int handlers [$]);
    int functions [$];
    int members [$];
    int group;
    int crowded_set;
    int function_entry;
    int function_exit;
    int block;
    int handler_count;

    // Ring, built backwards so that a caller can sit below its continuation
    ring.delete();
    for (int i = 0; i < ring_size; i++) begin
      ring.push_back(-1);
    end
    crowded_set = rng.range(0, 511);
    for (int i = ring_size - 1; i >= 0; i--) begin
      if (i < ring_size - 1 && rng.chance(25)) begin
        ring[i] = guest.add_caller(ring[i + 1], -1, -1);
      end else if (rng.chance(15)) begin
        ring[i] = guest.add_at(guest.address_for(crowded_set, 0, 1), 1, rng.range(1, 200));
      end else begin
        ring[i] = guest.add_block(rng.range(0, 1), -1, rng.chance(20) ? 2 : 1, rng.range(1, 200));
      end
    end

    // Two functions: one block and two blocks
    function_entry = guest.add_block(rng.range(0, 1), -1, 1, rng.range(1, 100));
    guest.set_exit(function_entry, 0, KIND_RETURN, 0);
    guest.set_exit(function_entry, 1, KIND_RETURN, 0);
    functions.push_back(function_entry);
    function_exit  = guest.add_block(rng.range(0, 1), -1, 1, rng.range(1, 100));
    function_entry = guest.add_block(rng.range(0, 1), -1, 1, rng.range(1, 100));
    guest.set_exit(function_entry, 0, KIND_DIRECT, function_exit);
    guest.set_exit(function_entry, 1, KIND_DIRECT, function_exit);
    guest.set_exit(function_exit, 0, KIND_RETURN, 0);
    guest.set_exit(function_exit, 1, KIND_RETURN, 0);
    functions.push_back(function_entry);

    // Handlers of an indirect dispatch
    handler_count = 6;
    for (int i = 0; i < handler_count; i++) begin
      handlers.push_back(guest.add_block(rng.range(0, 1), (i < 2) ? crowded_set : -1, 1, rng.range(1, 100)));
    end

    // Exits of the ring
    for (int i = 0; i < ring_size; i++) begin
      block = ring[i];
      if (i < ring_size - 1 && guest.address[ring[i + 1]] > guest.address[block] &&
          guest.address[ring[i + 1]] - guest.address[block] < 64'd4096 && rng.chance(70)) begin
        guest.set_call(block, 0, functions[rng.range(0, 1)], ring[i + 1]);
      end else if (rng.chance(12)) begin
        members.delete();
        foreach (handlers[h]) begin
          members.push_back(handlers[h]);
        end
        group = guest.add_group(members, 1'b1);
        guest.set_indirect(block, 0, group);
        foreach (handlers[h]) begin
          guest.set_exit(handlers[h], 0, KIND_DIRECT, ring[(i + 1) % ring_size]);
          guest.set_exit(handlers[h], 1, KIND_DIRECT, ring[(i + 1) % ring_size]);
        end
      end else begin
        guest.set_exit(block, 0, KIND_DIRECT, ring[(i + 1) % ring_size]);
      end
      guest.set_exit(block, 1, KIND_DIRECT, ring[rng.range(0, ring_size - 1)]);
      case (rng.range(0, 5))
        0:       guest.set_policy(block, POLICY_RANDOM, rng.range(5, 40));
        1:       guest.set_policy(block, POLICY_PERIOD, rng.range(2, 5));
        2:       guest.set_policy(block, POLICY_CYCLE, rng.range(1, 255));
        default: guest.set_policy(block, POLICY_FIXED, 0);
      endcase
    end
    guest.return_fallback = ring[0];
    guest.current         = ring[0];
  endfunction

  // ===========================================================================
  // Run: sustained workload
  // ===========================================================================
  task automatic test_workload();
    int  loop [$];
    int  sides [$];
    int  best_latency;
    real best_rate;
    real demand_rate;
    real chain_rate;

    build_loop(64, loop);
    sides.push_back(add_side(loop[10], loop[11]));
    sides.push_back(add_side(loop[37], loop[38]));
    sides.push_back(add_side(loop[52], loop[53]));
    guest.current         = loop[0];
    guest.return_fallback = loop[0];
    insert_all();
    backend_latency  = 8;
    answer_delay_min = 10;
    answer_delay_max = 20;
    power_on();
    traffic_on = 1'b1;

    // Training passes until the chain runs at one block a cycle
    for (int window = 0; window < 40; window++) begin
      measure_window(256);
      if (rate(measure_blocks) > 0.99) begin
        break;
      end
    end

    // Back-end latency whose phase puts demand and chain in different banks
    best_rate    = -1.0;
    best_latency = 8;
    for (int latency = 8; latency <= 9; latency++) begin
      backend_latency = latency;
      wait_cycles(64);
      measure_window(1024);
      if (rate(measure_chain) > best_rate) begin
        best_rate    = rate(measure_chain);
        best_latency = latency;
      end
    end
    backend_latency = best_latency;
    wait_cycles(64);

    // Throughput window
    measure_window(6000);
    demand_rate = rate(measure_resolutions);
    chain_rate  = rate(measure_chain);
    if (measure_redirects != 0) begin
      fail($sformatf("%0d redirects in the trained loop", measure_redirects));
    end

    // Mispredicts that hit, with the fetch queue drained
    measuring_latency = 1'b1;
    foreach (sides[i]) begin
      guest.set_policy((i == 0) ? loop[10] : (i == 1) ? loop[37] : loop[52], POLICY_PERIOD, 2);
    end
    for (int guard = 0; guard < 80 && latency_samples < 16; guard++) begin
      wait_cycles(100);
    end
    measuring_latency = 1'b0;
    guest.set_policy(loop[10], POLICY_FIXED, 0);
    guest.set_policy(loop[37], POLICY_FIXED, 0);
    guest.set_policy(loop[52], POLICY_FIXED, 0);
    wait_cycles(500);
    if (latency_samples < 8) begin
      fail($sformatf("only %0d demand-hit latency samples", latency_samples));
    end
    $display("INFO back-end latency %0d, demand-hit latency samples %0d", best_latency, latency_samples);
    $display("FIGURE demand_lookups_per_cycle %0.4f", demand_rate);
    $display("FIGURE chained_blocks_per_cycle %0.4f", chain_rate);
    $display("FIGURE demand_hit_latency_cycles %0d", latency_worst);
  endtask

  // ===========================================================================
  // Run: random traffic
  // ===========================================================================
  task automatic random_operation(ref int ring [$]);
    int choice;
    int block;
    block  = rng.range(0, guest.block_count - 1);
    choice = rng.range(0, 99);
    if (choice < 35) begin
      schedule_insert(block);
    end else if (choice < 50) begin
      schedule_update(block);
    end else if (choice < 62) begin
      schedule_invalidate(RECORD_INV, block, 0);
    end else if (choice < 66) begin
      schedule_invalidate(RECORD_INV_CTX, 0, 2);
    end else if (choice < 68) begin
      schedule_invalidate(RECORD_INV_ALL, 0, 0);
    end else if (choice < 80) begin
      schedule_insert(block);
      schedule_insert(block, rng.range(0, 3));
    end else begin
      schedule_insert(guest.at(committed_position + rng.range(1, 12)).block);
    end
  endtask

  // One draw of random traffic. The first powers the block on. A later one
  // holds the reset of new_program six cycles longer, as power_on does, so
  // its random stream and traffic match a run of its own seed.
  task automatic random_draw(longint unsigned draw_seed, bit first);
    int          ring [$];
    int          handlers [$];
    int          handler;
    int          ticks;
    logic [31:0] value;

    build_random_program(40, ring, handlers);
    handler = guest.add_block(rng.range(0, 1), -1, 1, 9);
    guest.set_exit(handler, 0, KIND_DIRECT, ring[0]);
    guest.set_exit(handler, 1, KIND_DIRECT, ring[0]);
    for (int i = 0; i < guest.block_count; i++) begin
      if (rng.chance(60)) begin
        schedule_insert(i);
      end
    end
    backend_latency        = rng.range(2, 14);
    backend_run_percent    = rng.range(70, 100);
    resolution_gap_percent = rng.range(0, 20);
    fetch_ready_percent    = rng.range(75, 100);
    answer_delay_min       = 3;
    answer_delay_max       = rng.range(20, 90);
    duplicate_percent      = 15;
    miss_ready_percent     = rng.range(60, 100);
    backend_lazy           = rng.chance(50);
    if (first) begin
      power_on();
    end else begin
      stale_per_redirect = 0;
      fetch_stall_left   = 0;
      wait_cycles(6);
      core_release(0);
      last_commit_edge = edge_number;
    end
    traffic_on = 1'b1;

    ticks = 0;
    while (ticks < 180) begin
      wait_cycles(100);
      ticks++;
      if (rng.chance(35)) begin
        random_operation(ring);
      end
      if (ticks % 20 == 0) begin
        backend_latency        = rng.range(0, 16);
        backend_run_percent    = rng.range(60, 100);
        resolution_gap_percent = rng.range(0, 25);
        fetch_ready_percent    = rng.range(60, 100);
        backend_lazy           = rng.chance(50);
        stale_per_redirect     = rng.chance(30) ? rng.range(1, 3) : 0;
      end
      if (rng.chance(4)) begin
        fetch_stall_left = rng.range(5, 40);
      end
      if (rng.chance(3)) begin
        interrupt(handler);
      end
      if (rng.chance(10)) begin
        register_post(1'b0, rng.range(0, 9) * 4, 0);
      end
      if (rng.chance(4)) begin
        register_post(1'b1, ADDRESS_CONTROL, rng.range(0, 15));
      end
      if (rng.chance(3)) begin
        register_post(1'b1, ADDRESS_REGION, rng.range(0, 4095));
      end
      if (draw_seed % 2 == 0 && ticks == 90) begin
        core_reset(rng.range(0, 8), rng.range(0, 5));
      end
      if (draw_seed % 2 == 0 && ticks == 120) begin
        reg_rst_n = 1'b0;
        wait_cycles(30);
        reg_rst_n = 1'b1;
        register_post(1'b0, ADDRESS_ID, 0);
      end
    end
    register_wait_idle();
    register_read(ADDRESS_DROPPED, value);
  endtask

  // Draws of the seeds from the run's own on, each checked at its end
  task automatic test_random();
    int draws;
    if (!$value$plusargs("draws=%d", draws)) begin
      draws = 1;
    end
    random_draw(seed, 1'b1);
    for (int draw = 1; draw < draws; draw++) begin
      end_checks();
      new_program(seed + draw);
      random_draw(seed + draw, 1'b0);
    end
  endtask

  // ===========================================================================
  // Common steps of the directed runs
  // ===========================================================================
  task automatic run_until_steady(int windows);
    for (int window = 0; window < windows; window++) begin
      measure_window(256);
      if (rate(measure_blocks) > 0.97 && measure_redirects == 0) begin
        break;
      end
    end
  endtask

  // Take exit 1 of `block` at its next run only
  task automatic take_exit_once(int block, int limit = 3000);
    bit found;
    guest.set_policy(block, POLICY_FIXED, 1);
    wait_resolution_of(block, limit, found, 1);
    guest.set_policy(block, POLICY_FIXED, 0);
    if (!found) begin
      fail($sformatf("block %h was not run within %0d cycles", guest.address[block], limit));
    end
  endtask

  task automatic wait_miss_for(int block, int limit, output bit found);
    int waited;
    found  = 1'b0;
    waited = 0;
    while (!found && waited < limit) begin
      @(negedge clk);
      waited++;
      found = miss_count_for.exists(guest.address[block]);
    end
  endtask

  // Cycles from the last path resolution of `block` to the next resolution (restart only if asked)
  function automatic int gap_after(int block, bit restart_only);
    for (int i = resolution_log.size() - 1; i >= 0; i--) begin
      if (resolution_log[i].block == block && resolution_log[i].position >= 0 && !resolution_log[i].restart) begin
        for (int j = i + 1; j < resolution_log.size(); j++) begin
          if (!restart_only || resolution_log[j].restart) begin
            return int'(resolution_log[j].transfer_edge - resolution_log[i].transfer_edge);
          end
        end
        return -1;
      end
    end
    return -1;
  endfunction

  function automatic int redirect_count_to(int block);
    return redirects_to.exists(block) ? redirects_to[block] : 0;
  endfunction

  function automatic int miss_count_of(int block);
    return miss_count_for.exists(guest.address[block]) ? miss_count_for[guest.address[block]] : 0;
  endfunction

  function automatic void insert_all_but(int excluded [$]);
    bit skip;
    for (int block = 0; block < guest.block_count; block++) begin
      skip = 1'b0;
      foreach (excluded[i]) begin
        if (excluded[i] == block) begin
          skip = 1'b1;
        end
      end
      if (!skip) begin
        schedule_insert(block);
      end
    end
  endfunction

  // ===========================================================================
  // Run: epochs (old-epoch and wrong-path resolutions, review finding R1)
  // ===========================================================================
  task automatic test_epochs();
    int  loop [$];
    int  excluded [$];
    int  side;
    int  other;
    int  missing;
    int  wrong;
    int  redirects_start;
    int  misses_before;
    bit  found;

    build_loop(24, loop);
    side    = add_side(loop[10], loop[11]);
    other   = guest.add_block(1, -1, 1, 5);
    missing = guest.add_block(0, -1, 1, 7);
    guest.set_exit(other, 0, KIND_DIRECT, loop[0]);
    guest.set_exit(missing, 0, KIND_DIRECT, loop[0]);
    guest.current         = loop[0];
    guest.return_fallback = loop[0];
    excluded.push_back(missing);
    insert_all_but(excluded);
    backend_latency = 6;
    power_on();
    traffic_on = 1'b1;
    run_until_steady(30);

    // Old-epoch resolutions 1 to 15 cycles after each redirect
    guest.set_policy(loop[10], POLICY_PERIOD, 2);
    wait_cycles(1200);
    backend_lazy       = 1'b1;
    stale_per_redirect = 2;
    for (int latency = 0; latency <= 14; latency++) begin
      backend_latency = latency;
      wait_cycles(260);
    end
    stale_per_redirect = 0;
    backend_lazy       = 1'b0;
    backend_latency    = 6;
    guest.set_policy(loop[10], POLICY_FIXED, 0);
    run_until_steady(20);
    if (count_dropped < 40) begin
      fail($sformatf("only %0d old-epoch resolutions were sent", count_dropped));
    end

    // R11 one cycle behind a mispredicting R10: target differs, equals, misses
    for (int variant = 0; variant < 3; variant++) begin
      for (int repeat_count = 0; repeat_count < 3; repeat_count++) begin
        wrong         = (variant == 0) ? other : (variant == 1) ? side : missing;
        redirects_start        = count_redirect_blocks;
        misses_before = miss_count_of(missing);
        wrong_targets.delete();
        wrong_targets.push_back(wrong);
        take_exit_once(loop[10]);
        wait_cycles(4);
        if (gap_after(loop[10], 1'b0) != 1) begin
          fail($sformatf("R11 was sent %0d cycles after R10, not one", gap_after(loop[10], 1'b0)));
        end
        wait_cycles(146);
        if (wrong_targets.size() != 0) begin
          fail("the wrong-path resolution behind the mispredict was not sent");
        end
        if (count_redirect_blocks - redirects_start != 1) begin
          fail($sformatf("variant %0d: %0d redirects for one mispredict", variant, count_redirect_blocks - redirects_start));
        end
        if (miss_count_of(missing) != misses_before) begin
          fail("a flushed resolution sent a miss request");
        end
      end
    end

    // Dropped resolutions wrote nothing: the trained loop runs without a redirect
    wait_cycles(200);
    redirects_start = count_redirect_blocks;
    wait_cycles(1500);
    if (count_redirect_blocks != redirects_start) begin
      fail($sformatf("%0d redirects in the trained loop after the flushed resolutions",
                     count_redirect_blocks - redirects_start));
    end

    check_exit_table(loop);
    check_replacement_sweep(384, 128, loop[0]);
    check_exit_table_entries();
  endtask

  // Exit-table training from every prediction entry. Block B closes a ring of
  // 36 trained blocks and always leaves by exit 0. Each insert gives it link 0
  // at confidence 0 and link 1 to itself at confidence 2, so with threshold 3
  // its exit-table entry decides its next visits. A restart i blocks ahead of
  // B, from a parking loop that keeps the chain off B during the insert, puts
  // B's first visit at fetch index i with path history 0. Its resolution
  // trains the entry from prediction entry i, and the next visit, one ring
  // later, must still find the entry: else link 1's weight sends it to exit 1
  // and it redirects.
  task automatic check_exit_table_entries();
    int ring [36];
    int park [2];
    int block;
    int index;
    int first_index;
    int redirects_before;

    first_index = rng.range(0, 511);
    while (set_used(first_index)) begin
      first_index = rng.range(0, 511);
    end
    ring[0] = guest.add_at(guest.address_for(first_index, first_index / 256, 1), 1, rng.range(2, 30));
    for (int i = 1; i < 36; i++) begin
      ring[i] = guest.add_block(i % 2, -1, 1, rng.range(2, 30));
    end
    index = rng.range(0, 511);
    while (set_used(index)) begin
      index = rng.range(0, 511);
    end
    block = guest.add_at(guest.address_for(index, index / 256, 1), 1, rng.range(2, 30));
    preset_link0[block] = ((first_index << 2) << 3) | 1;
    preset_link1[block] = ((index << 2) << 3) | (2 << 1) | 1;
    park[0] = guest.add_block(0, -1, 1, rng.range(2, 30));
    park[1] = guest.add_block(1, -1, 1, rng.range(2, 30));
    for (int i = 0; i < 35; i++) begin
      guest.set_exit(ring[i], 0, KIND_DIRECT, ring[i + 1]);
      guest.set_exit(ring[i], 1, KIND_DIRECT, ring[i + 1]);
    end
    guest.set_exit(ring[35], 0, KIND_DIRECT, block);
    guest.set_exit(ring[35], 1, KIND_DIRECT, block);
    guest.set_exit(block, 0, KIND_DIRECT, ring[0]);
    guest.set_exit(block, 1, KIND_DIRECT, block);
    for (int i = 0; i < 2; i++) begin
      guest.set_exit(park[i], 0, KIND_DIRECT, park[1 - i]);
      guest.set_exit(park[i], 1, KIND_DIRECT, park[1 - i]);
      schedule_insert(park[i]);
    end
    foreach (ring[i]) begin
      schedule_insert(ring[i]);
    end
    schedule_insert(block);
    register_write(ADDRESS_CONTROL, 32'h0000_000F);
    wait_translator_idle(2000);
    interrupt(ring[0]);
    wait_cycles(1500);

    for (int position = 1; position < 32; position++) begin
      interrupt(park[0]);
      wait_cycles(100);
      schedule_insert(block);
      wait_translator_idle(2000);
      wait_cycles(20);
      redirects_before = redirect_count_to(ring[0]);
      interrupt(ring[36 - position]);
      wait_cycles(150);
      if (redirect_count_to(ring[0]) != redirects_before) begin
        fail($sformatf("exit table: %0d redirects after the block first run at fetch index %0d, whose trained entry predicts it",
                       redirect_count_to(ring[0]) - redirects_before, position));
      end
    end
    register_write(ADDRESS_CONTROL, 32'h0000_000E);
    wait_cycles(200);
  endtask

  // Exit table: for each of its four macros, two new blocks in ways 0 and 1
  // of one set whose index bits 9:8 (set bits 7:6) name that macro enter the
  // trained loop. Each is inserted with link 1 to itself at confidence 2 and
  // no link 0, and always leaves by exit 0. With threshold 3 both links stay
  // below it for two visits, and the path history is 0. The first visit
  // follows link 1 and redirects. Its resolution trains link 0 at confidence 1
  // and an exit-table entry for exit 0, which the second visit must find and
  // follow, so each block redirects to its successor once.
  task automatic check_exit_table(ref int loop [$]);
    int index;
    int blocks [8];
    int previous [8];
    int next [8];
    int redirects_before [8];

    for (int macro = 0; macro < 4; macro++) begin
      index = 256 * rng.range(0, 1) + 64 * macro + rng.range(0, 63);
      while (set_used(index)) begin
        index = 256 * rng.range(0, 1) + 64 * macro + rng.range(0, 63);
      end
      for (int way = 0; way < 2; way++) begin
        blocks[macro * 2 + way]   = guest.add_at(guest.address_for(index, index / 256, 1), 1, rng.range(2, 30));
        previous[macro * 2 + way] = loop[macro * 6 + way * 3 + 2];
        preset_link1[blocks[macro * 2 + way]] = (((index << 2) | way) << 3) | (2 << 1) | 1;
      end
    end
    foreach (blocks[i]) begin
      next[i] = guest.target0[previous[i]];
      guest.set_exit(blocks[i], 0, KIND_DIRECT, next[i]);
      guest.set_exit(blocks[i], 1, KIND_DIRECT, blocks[i]);
      schedule_insert(blocks[i]);
    end
    register_write(ADDRESS_CONTROL, 32'h0000_000F);
    wait_translator_idle(2000);
    wait_cycles(100);
    foreach (blocks[i]) begin
      redirects_before[i] = redirect_count_to(next[i]);
      guest.set_exit(previous[i], 0, KIND_DIRECT, blocks[i]);
    end
    wait_cycles(1200);
    foreach (blocks[i]) begin
      if (guest.visits[blocks[i]] < 3) begin
        fail($sformatf("exit table: block %0d ran %0d times", i, guest.visits[blocks[i]]));
      end
      if (redirect_count_to(next[i]) - redirects_before[i] != 1) begin
        fail($sformatf("exit table: %0d redirects after block %0d, which the trained entry predicts after the first",
                       redirect_count_to(next[i]) - redirects_before[i], i));
      end
      guest.set_exit(previous[i], 0, KIND_DIRECT, next[i]);
    end
    register_write(ADDRESS_CONTROL, 32'h0000_000E);
    wait_cycles(200);
  endtask

  // ===========================================================================
  // Run: miss (R9, R2 refill, four misses, fill matching)
  // ===========================================================================
  function automatic void build_miss_program(ref int loop [$], ref int far [$]);
    build_loop(32, loop);
    for (int i = 0; i < 20; i++) begin
      far.push_back(guest.add_block(i % 2, -1, 1, rng.range(2, 40)));
      guest.set_exit(far[i], 0, KIND_DIRECT, loop[6]);
      guest.set_exit(far[i], 1, KIND_DIRECT, loop[6]);
    end
    guest.set_exit(loop[5], 1, KIND_DIRECT, far[0]);
    guest.current         = loop[0];
    guest.return_fallback = loop[0];
    foreach (loop[i]) begin
      schedule_insert(loop[i]);
    end
    backend_latency  = 6;
    answer_delay_min = 70;
    answer_delay_max = 80;
  endfunction

  // Fetch from the miss request to its fill, against the rate before it
  task automatic measure_miss_rate(int from_block, int missing, real chain_rate, string where);
    longint miss_edge;
    longint offers_at_miss;
    longint answer_edge;
    real    fetch_rate;
    real    net_rate;
    bit     found;
    fork
      take_exit_once(from_block);
    join_none
    wait_miss_for(missing, 3000, found);
    miss_edge      = edge_number;
    offers_at_miss = offers_total;
    conflict_clear();
    conflict_watch = 1'b1;
    while (!answer_seen_edge.exists(missing) && edge_number < miss_edge + 400) begin
      @(negedge clk);
    end
    conflict_watch = 1'b0;
    answer_edge = edge_number;
    fetch_rate  = real'(offers_total - offers_at_miss) / real'(answer_edge - miss_edge);
    net_rate    = real'(offers_total - offers_at_miss) / real'(answer_edge - miss_edge - conflict_cycles);
    $display("INFO blocks per cycle between miss and fill %0.3f %s, before the miss %0.3f; %0d cycles without a chained block, %0d of them lost to lookups on the chain's bank, %0.3f net of them",
             fetch_rate, where, chain_rate, conflict_bubbles, conflict_cycles, net_rate);
    if (fetch_rate < 0.95 * chain_rate) begin
      fail($sformatf("fetch ran at %0.3f blocks a cycle while a miss was outstanding, %0.3f before",
                     fetch_rate, chain_rate));
    end
  endtask

  // The fetch rate during a miss at the four places, each in a trained loop
  task automatic miss_rates(ref int loop [$], ref int far [$]);
    real chain_rate;
    run_until_steady(30);
    measure_window(512);
    chain_rate = rate(measure_blocks);

    // Miss while fetch goes on down the chain; a second miss goes out meanwhile
    wrong_targets.delete();
    wrong_targets.push_back(far[1]);
    measure_miss_rate(loop[5], far[0], chain_rate, "(from loop block 5)");
    if (!miss_count_for.exists(guest.address[far[1]])) begin
      fail("no second miss request while the first was outstanding");
    end
    wait_cycles(300);
    if (redirect_count_to(far[1]) != 0) begin
      fail("the fill of an insert-only miss redirected fetch");
    end

    // The same from three more places in the loop, which change the bank phases
    for (int place = 0; place < 3; place++) begin
      guest.set_exit(loop[12 + place * 7], 1, KIND_DIRECT, far[12 + place * 2]);
      guest.set_exit(far[12 + place * 2], 0, KIND_DIRECT, loop[13 + place * 7]);
      guest.set_exit(far[12 + place * 2], 1, KIND_DIRECT, loop[13 + place * 7]);
      wrong_targets.delete();
      wrong_targets.push_back(far[13 + place * 2]);
      run_until_steady(10);
      measure_miss_rate(loop[12 + place * 7], far[12 + place * 2], chain_rate,
                        $sformatf("(from loop block %0d)", 12 + place * 7));
      wait_cycles(300);
    end
    run_until_steady(10);
  endtask

  // A new program drawn from `draw_seed`, behind a core reset that empties
  // the table and a translator reset
  task automatic new_program(longint unsigned draw_seed);
    traffic_on   = 1'b0;
    answers_held = 1'b0;
    wait_cycles(100);
    wait_translator_idle(6000);
    rst_n = 1'b0;
    translator_reset();
    wait_cycles(8);
    rng          = new(draw_seed);
    guest        = new(draw_seed);
    translations = new(guest);
    committed_position = 0;
    answer_seen_edge.delete();
    redirects_to.delete();
    miss_count_for.delete();
    preset_link1.delete();
    wrong_targets.delete();
    $display("INFO program of seed %0d", draw_seed);
  endtask

  task automatic test_miss();
    int     loop [$];
    int     far [$];
    longint low_before;
    bit     found;
    int     open_tag;
    int     redirects_before;
    int     draws;

    build_miss_program(loop, far);
    power_on();
    traffic_on = 1'b1;
    miss_rates(loop, far);

    // Relookup of the filled block after its first resolution trained it
    answer_delay_min = 10;
    answer_delay_max = 20;
    redirects_before = redirect_count_to(far[0]);
    take_exit_once(loop[5]);
    wait_cycles(200);
    if (redirect_count_to(far[0]) != redirects_before + 1) begin
      fail("relookup of the filled block did not redirect to it");
    end

    // Four misses outstanding: a fifth waits and res_ready falls
    answers_held = 1'b1;
    guest.set_exit(loop[5], 1, KIND_DIRECT, far[2]);
    wrong_targets.delete();
    for (int i = 3; i < 9; i++) begin
      wrong_targets.push_back(far[i]);
    end
    low_before = ready_low_edges;
    take_exit_once(loop[5]);
    wait_cycles(200);
    if (ready_low_edges == low_before) begin
      fail("res_ready stayed high with four misses outstanding");
    end
    answers_held = 1'b0;
    wrong_targets.delete();
    wait_cycles(800);

    // A fill answers only on tag, guest address and context
    answers_held = 1'b1;
    guest.set_exit(loop[5], 1, KIND_DIRECT, far[9]);
    take_exit_once(loop[5]);
    wait_miss_for(far[9], 500, found);
    wait_cycles(4);
    open_tag = -1;
    foreach (open_misses[i]) begin
      if (open_misses[i].target == guest.address[far[9]]) begin
        open_tag = open_misses[i].tag;
      end
    end
    if (open_tag < 0) begin
      fail("miss of the tag test not outstanding");
    end else begin
      foreign_block   = far[10];
      foreign_tag     = open_tag;
      foreign_context = guest.context_id[far[10]];
      foreign_request = 1'b1;
      wait_cycles(20);
      foreign_block   = far[9];
      foreign_tag     = open_tag;
      foreign_context = guest.context_id[far[9]] ^ 8'h40;
      foreign_request = 1'b1;
      wait_cycles(20);
      own_queue.push_back('{op: RECORD_INSERT, block: far[9], version: -1, new_version: 1'b0, context_value: 0,
                            tag: open_tag ^ 8'h55, answer: 1'b0, overrun: 1'b0, foreign: 1'b0, due: edge_number});
      wait_cycles(150);
      if (redirect_count_to(far[9]) != 0) begin
        fail("a fill that does not match the miss's tag, address and context redirected fetch");
      end
    end
    answers_held = 1'b0;
    wait_cycles(400);
    if (redirect_count_to(far[9]) != 1) begin
      fail("the answering fill did not redirect to the missed block");
    end
    guest.set_exit(loop[5], 1, KIND_DIRECT, far[11]);
    take_exit_once(loop[5]);
    wait_cycles(300);
    check_replacement_sweep(128, 128, loop[0]);

    // The miss rate again with programs of the next seeds
    if (!$value$plusargs("draws=%d", draws)) begin
      draws = 1;
    end
    for (int draw = 1; draw < draws; draw++) begin
      new_program(seed + draw);
      loop.delete();
      far.delete();
      build_miss_program(loop, far);
      core_release(0);
      last_commit_edge = edge_number;
      traffic_on       = 1'b1;
      miss_rates(loop, far);
    end
  endtask

  // ===========================================================================
  // Run: fills (R2 held word, confidence, duplicates, invalidates)
  // ===========================================================================
  task automatic test_fills();
    int          single;
    int          loop [$];
    int          excluded [$];
    int          fillers [$];
    int          missing;
    int          replacement;
    longint      third_confirm;
    longint      low_after;
    longint      low_seen;
    longint      confirms_start;
    bit          found;
    int          set;
    logic [31:0] value;

    // One-block loop: confidence reaches 3 after three correct resolutions
    single = guest.add_block(0, -1, 1, 12);
    guest.set_exit(single, 0, KIND_DIRECT, single);
    guest.set_exit(single, 1, KIND_DIRECT, single);

    // Loop with a block whose set is full, for the victim cases
    build_loop(16, loop);
    set     = guest.fold_index(guest.address[loop[6]], 1);
    missing = guest.add_at(guest.address_for(set ^ 1, 0, 1), 1, 9);
    set     = guest.fold_index(guest.address[missing], 1);
    for (int i = 0; i < 3; i++) begin
      fillers.push_back(guest.add_at(guest.address_for(set, 0, 1), 1, 5));
      guest.set_exit(fillers[i], 0, KIND_DIRECT, loop[0]);
    end
    replacement = guest.add_at(guest.address_for(set, 0, 1), 1, 11);
    guest.set_exit(missing, 0, KIND_DIRECT, loop[4]);
    guest.set_exit(missing, 1, KIND_DIRECT, loop[4]);
    guest.set_exit(replacement, 0, KIND_DIRECT, loop[4]);
    guest.set_exit(replacement, 1, KIND_DIRECT, loop[4]);
    guest.set_exit(loop[3], 1, KIND_DIRECT, missing);
    guest.set_exit(loop[15], 0, KIND_DIRECT, single);
    guest.set_exit(single, 1, KIND_DIRECT, loop[0]);
    guest.current         = single;
    guest.return_fallback = loop[0];
    excluded.push_back(missing);
    excluded.push_back(replacement);
    insert_all_but(excluded);
    backend_latency = 4;
    backend_hold    = 1'b1;
    power_on();
    register_write(ADDRESS_CONTROL, 32'h0000_000F);
    wait_cycles(50);
    confirms_start = count_confirms;
    low_seen       = low_confidence_count;
    backend_hold   = 1'b0;
    traffic_on     = 1'b1;
    while (count_confirms < confirms_start + 3 && edge_number < 20000) begin
      @(negedge clk);
    end
    third_confirm = edge_number;
    if (low_confidence_count == low_seen) begin
      fail("no low-confidence block redirects_start the link reached the threshold of 3");
    end
    wait_cycles(30);
    low_after = low_confidence_count;
    measure_window(400);
    $display("INFO one-block loop: %0.3f blocks a cycle at confidence 3", rate(measure_blocks));
    if (low_confidence_count != low_after) begin
      fail("low-confidence blocks after three correct resolutions");
    end
    if (measure_redirects != 0) begin
      fail($sformatf("one-block loop: %0d redirects at confidence 3", measure_redirects));
    end
    register_write(ADDRESS_CONTROL, 32'h0000_000E);

    // Leave the one-block loop for the long loop
    guest.set_policy(single, POLICY_FIXED, 1);
    wait_cycles(300);
    guest.set_policy(single, POLICY_FIXED, 0);
    guest.set_exit(single, 1, KIND_DIRECT, loop[0]);
    guest.set_exit(loop[15], 0, KIND_DIRECT, loop[0]);
    run_until_steady(30);

    // Miss, fill, and a fill that replaces the held word before its write-back
    answer_delay_min = 10;
    answer_delay_max = 14;
    for (int delay = 0; delay < 8; delay++) begin
      fork
        take_exit_once(loop[3]);
      join_none
      while (!answer_seen_edge.exists(missing) && edge_number < 100000) begin
        @(negedge clk);
      end
      wait_cycles(delay);
      schedule_invalidate(RECORD_INV, missing, 0);
      schedule_update(replacement);
      answer_seen_edge.delete(missing);
      wait_translator_idle(2000);
      wait_cycles(60);
      interrupt(replacement);
      wait_commits(20, 2000);
      schedule_invalidate(RECORD_INV, replacement, 0);
      wait_translator_idle(2000);
      wait_cycles(50);
    end

    // Two inserts of one address, then an update: one copy with the later contents
    for (int i = 0; i < 6; i++) begin
      schedule_insert(loop[7]);
      schedule_update(loop[7], 1);
      wait_cycles(rng.range(40, 200));
      schedule_invalidate(RECORD_INV, loop[7], 0);
      wait_cycles(rng.range(5, 150));
    end

    // Invalidates against lookups in flight
    for (int i = 0; i < 30; i++) begin
      schedule_invalidate(RECORD_INV, loop[rng.range(0, 15)], 0);
      wait_cycles(rng.range(1, 60));
    end
    schedule_invalidate(RECORD_INV_CTX, 0, 1);
    wait_cycles(600);
    schedule_invalidate(RECORD_INV_ALL, 0, 0);
    wait_cycles(1200);
    register_read(ADDRESS_STATUS, value);

    check_victims(loop[0]);
    check_every_row(loop[0]);

    // A quarter of the replacement sweep in each of four runs keeps them short
    check_replacement_sweep(0, 128, loop[0]);
  endtask

  function automatic bit set_used(int index);
    for (int block = 0; block < guest.block_count; block++) begin
      if (guest.fold_index(guest.address[block], guest.context_id[block]) == index) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Victim choice with all ways valid: the least recently used way. In each
  // group of 16 sets, two fresh sets with uses by restart that leave a block of
  // each way pair least recently used (A or B, then C or D).
  task automatic check_victims(int home);
    int lru [5];
    int uses [4][4];
    int use_count [4];
    int index;
    int victim;
    int misses_before;

    uses      = '{'{1, 2, 3, 0}, '{1, 0, 3, 2}, '{2, 3, 1, 0}, '{3, 2, 0, 1}};
    use_count = '{3, 4, 4, 4};
    for (int round = 0; round < 64; round++) begin
      index = (round / 2) * 16 + rng.range(0, 15);
      while (set_used(index)) begin
        index = (round / 2) * 16 + rng.range(0, 15);
      end
      for (int i = 0; i < 5; i++) begin
        lru[i] = guest.add_at(guest.address_for(index, index / 256, 1), 1, rng.range(2, 30));
        guest.set_exit(lru[i], 0, KIND_DIRECT, home);
        guest.set_exit(lru[i], 1, KIND_DIRECT, home);
      end
      victim = (round % 2) * 2 + (round / 2) % 2;
      for (int i = 0; i < 4; i++) begin
        schedule_insert(lru[i]);
        wait_translator_idle(2000);
      end
      for (int i = 0; i < use_count[victim]; i++) begin
        interrupt(lru[uses[victim][i]]);
        wait_cycles(25);
      end
      schedule_insert(lru[4]);
      wait_translator_idle(2000);
      misses_before = miss_count_of(lru[victim]);
      interrupt(lru[victim]);
      wait_cycles(70);
      if (miss_count_of(lru[victim]) != misses_before + 1) begin
        fail($sformatf("victim check in set %h: block %0d, the least recently used, was not replaced", index,
                       victim));
      end
    end
  endtask

  // Four ways of a base set and of every set that differs from it in one index
  // bit, in both banks, run as one chain of blocks: each lookup must hit
  task automatic check_every_row(int home);
    int rows [$];
    int index;
    int base;
    bit clash;

    clash = 1'b1;
    while (clash) begin
      base  = rng.range(0, 255);
      clash = 1'b0;
      for (int bank = 0; bank < 2; bank++) begin
        for (int bit_index = -1; bit_index < 8; bit_index++) begin
          clash = clash || set_used(bank * 256 + (base ^ ((bit_index < 0) ? 0 : (1 << bit_index))));
        end
      end
    end
    schedule_invalidate(RECORD_INV_ALL, 0, 0);
    wait_translator_idle(3000);
    for (int bank = 0; bank < 2; bank++) begin
      for (int bit_index = -1; bit_index < 8; bit_index++) begin
        index = bank * 256 + (base ^ ((bit_index < 0) ? 0 : (1 << bit_index)));
        for (int way = 0; way < 4; way++) begin
          rows.push_back(guest.add_at(guest.address_for(index, bank, 1), 1, rng.range(2, 30)));
        end
      end
    end
    foreach (rows[i]) begin
      guest.set_exit(rows[i], 0, KIND_DIRECT, (i + 1 < rows.size()) ? rows[i + 1] : home);
      guest.set_exit(rows[i], 1, KIND_DIRECT, home);
      schedule_insert(rows[i]);
    end
    wait_translator_idle(4000);
    wait_cycles(20);
    interrupt(rows[0]);
    wait_cycles(2500);
    if (guest.visits[rows[rows.size() - 1]] == 0) begin
      fail("row check: the chain of blocks was not run to its end");
    end
    foreach (rows[i]) begin
      if (miss_count_of(rows[i]) != 0) begin
        fail($sformatf("row check: block %0d of set %h missed after all were written", i,
                       guest.fold_index(guest.address[rows[i]], 1)));
      end
    end
  endtask

  // A loop of six blocks in one way of one bank, for each of the eight data
  // macros: the chain reads that macro in every cycle while lookups of the
  // same blocks read their hit way there and their training writes it back
  task automatic check_every_macro(int home);
    int loop [$];
    int index;
    int filler;

    for (int macro = 0; macro < 8; macro++) begin
      loop.delete();
      for (int i = 0; i < 6; i++) begin
        index = (macro / 4) * 256 + rng.range(0, 255);
        while (set_used(index)) begin
          index = (macro / 4) * 256 + rng.range(0, 255);
        end
        for (int way = 0; way < macro % 4; way++) begin
          filler = guest.add_at(guest.address_for(index, macro / 4, 1), 1, rng.range(2, 30));
          guest.set_exit(filler, 0, KIND_DIRECT, home);
          guest.set_exit(filler, 1, KIND_DIRECT, home);
          schedule_insert(filler);
        end
        loop.push_back(guest.add_at(guest.address_for(index, macro / 4, 1), 1, rng.range(2, 30)));
        schedule_insert(loop[i]);
      end
      foreach (loop[i]) begin
        guest.set_exit(loop[i], 0, KIND_DIRECT, loop[(i + 1) % 6]);
        guest.set_exit(loop[i], 1, KIND_DIRECT, loop[(i + 2) % 6]);
      end
      guest.set_policy(loop[3], POLICY_PERIOD, 3);
      wait_translator_idle(2000);
      interrupt(loop[0]);
      wait_cycles(500);
      if (guest.visits[loop[5]] < 20) begin
        fail($sformatf("macro check %0d: the loop ran %0d times", macro, guest.visits[loop[5]]));
      end
      foreach (loop[i]) begin
        if (miss_count_of(loop[i]) != 0) begin
          fail($sformatf("macro check %0d: block %0d of the loop missed", macro, i));
        end
      end
      interrupt(home);
      wait_cycles(100);
    end
  endtask

  // Pseudo-LRU state of the sets first_set to first_set + set_count - 1, by
  // records alone, one set after the other. Each set gets nine inserts of six
  // blocks, A B C D A E A F C: the first four fill ways 0 to 3, a repeated
  // insert touches its own way, and E, F and C again replace ways 2, 3 and 1.
  // A and E must stay, which fails if the set's state is never updated, if
  // either pair bit is written by a touch of the other half, or if a pair bit
  // is stuck.
  task automatic check_replacement_sweep(int first_set, int set_count, int home);
    int order [9];
    int blocks [6];
    int checks [$];
    int index;
    int waited;
    int latency;

    order = '{0, 1, 2, 3, 0, 4, 0, 5, 2};
    backend_hold = 1'b1;
    traffic_on   = 1'b0;
    wait_cycles(40);
    wait_translator_idle(3000);
    schedule_invalidate(RECORD_INV_ALL, 0, 0);
    wait_translator_idle(3000);
    for (int offset = 0; offset < set_count; offset++) begin
      index = (first_set + offset) % 512;
      for (int i = 0; i < 6; i++) begin
        blocks[i] = guest.add_at(guest.address_for(index, index / 256, 1), 1, rng.range(2, 30));
      end
      foreach (order[i]) begin
        schedule_insert(blocks[order[i]]);
      end
      checks.push_back(blocks[0]);
      checks.push_back(blocks[4]);
    end
    wait_translator_idle(set_count * 60);

    // Look both up as one chain of blocks: each lookup must hit
    foreach (checks[i]) begin
      guest.set_exit(checks[i], 0, KIND_DIRECT, (i + 1 < checks.size()) ? checks[i + 1] : home);
      guest.set_exit(checks[i], 1, KIND_DIRECT, (i + 1 < checks.size()) ? checks[i + 1] : home);
    end
    interrupt(checks[0]);
    $display("INFO replacement sweep: %0d sets written by edge %0d", set_count, edge_number);
    latency          = backend_latency;
    backend_latency  = 0;
    last_commit_edge = edge_number;
    backend_hold     = 1'b0;
    traffic_on       = 1'b1;
    waited           = 0;
    while (guest.visits[checks[checks.size() - 1]] == 0 && waited < checks.size() * 40) begin
      wait_cycles(10);
      waited += 10;
    end
    if (guest.visits[checks[checks.size() - 1]] == 0) begin
      fail("replacement sweep: the chain of looked-up blocks was not run to its end");
    end
    backend_latency = latency;
    $display("INFO replacement sweep: %0d blocks looked up by edge %0d", checks.size(), edge_number);
    foreach (checks[i]) begin
      if (miss_count_of(checks[i]) != 0) begin
        fail($sformatf("replacement sweep: block %0d of set %h was replaced, against the pseudo-LRU order",
                       (i % 2 == 0) ? 0 : 4, guest.fold_index(guest.address[checks[i]], 1)));
      end
    end
  endtask

  // ===========================================================================
  // Run: shadow map (R4)
  // ===========================================================================
  task automatic test_shadow();
    int dispatcher;
    int handlers [$];
    int crowded [$];
    int group;
    int crowded_set;
    int misses_after_warmup [$];
    int shadow_before;

    // Five handlers share one set; every other block has a set of its own
    crowded_set = 256 + rng.range(0, 255);
    dispatcher  = guest.add_at(guest.address_for((crowded_set + 1) % 512, 1, 1), 1, 6);
    for (int i = 0; i < 20; i++) begin
      if (i < 5) begin
        handlers.push_back(guest.add_at(guest.address_for(crowded_set, 1, 1), 1, rng.range(2, 60)));
      end else begin
        handlers.push_back(guest.add_at(guest.address_for((crowded_set + 2 + i * 13) % 512, 1, 1), 1,
                                        rng.range(2, 60)));
      end
      guest.set_exit(handlers[i], 0, KIND_DIRECT, dispatcher);
      guest.set_exit(handlers[i], 1, KIND_DIRECT, dispatcher);
    end
    group = guest.add_group(handlers, 1'b1);
    guest.set_indirect(dispatcher, 0, group);
    guest.set_exit(dispatcher, 1, KIND_DIRECT, handlers[0]);
    guest.current         = dispatcher;
    guest.return_fallback = dispatcher;
    insert_all();
    backend_latency  = 5;
    answer_delay_min = 10;
    answer_delay_max = 20;
    power_on();
    traffic_on = 1'b1;
    wait_cycles(3000);
    foreach (handlers[i]) begin
      misses_after_warmup.push_back(miss_count_of(handlers[i]));
    end
    wait_cycles(5000);
    for (int i = 5; i < 20; i++) begin
      if (miss_count_of(handlers[i]) != misses_after_warmup[i]) begin
        fail($sformatf("handler %0d missed after warm-up", i));
      end
    end
    if (shadow_redirects_seen == 0) begin
      fail("no redirect from the shadow map");
    end

    // Shadow map disabled: every redirect comes from the main table
    register_write(ADDRESS_CONTROL, 32'h0000_0006);
    wait_cycles(20);
    shadow_before = shadow_redirects_seen;
    wait_cycles(1500);
    if (shadow_redirects_seen != shadow_before) begin
      fail("redirect from the shadow map while it is disabled");
    end
    register_write(ADDRESS_CONTROL, 32'h0000_000E);

    // Invalidate and update handlers: the shadow map follows the table
    schedule_invalidate(RECORD_INV, handlers[7], 0);
    schedule_update(handlers[8]);
    wait_cycles(2500);
    // Invalidate all while dispatches hit in the shadow map
    for (int i = 0; i < 6; i++) begin
      schedule_invalidate(RECORD_INV_ALL, 0, 0, rng.range(0, 40));
      wait_cycles(rng.range(300, 700));
      schedule_invalidate(RECORD_INV_CTX, 0, 1, rng.range(0, 40));
      wait_cycles(rng.range(300, 700));
    end
    wait_cycles(800);
    $display("INFO shadow redirects %0d, demand redirects %0d, shadow latency %0d..%0d, demand latency %0d..%0d",
             shadow_redirects_seen, demand_redirects_seen, shadow_latency_min, shadow_latency_max,
             demand_latency_min, demand_latency_max);
    if (shadow_latency_max < 0 || demand_latency_max < 0) begin
      fail("no uncontended shadow or demand redirect was measured");
    end else if (shadow_latency_min != demand_latency_min - 1) begin
      fail($sformatf("uncontended shadow-map redirect latency %0d, main-table latency %0d", shadow_latency_min,
                     demand_latency_min));
    end
  endtask

  // ===========================================================================
  // Run: calls and returns (R3, return-stack overflow)
  // ===========================================================================
  localparam real CHAIN_NET_LIMIT = 0.995;

  task automatic test_calls();
    int  main [8];
    int  leaf_entry;
    int  leaf_exit;
    int  single;
    int  recursive;
    int  recursive_return;
    int  base;
    int  leaf_side;
    int  side_redirects;
    int  recursion_caller;
    int  nested [12];
    int  nested_return [11];
    int  returns_before;
    int  return_redirects;
    int  waited;

    main[7] = guest.add_block(1, -1, 1, 9);
    main[6] = guest.add_caller(main[7], 0, -1);
    main[5] = guest.add_block(1, -1, 1, 7);
    main[4] = guest.add_caller(main[5], 0, -1);
    main[3] = guest.add_block(0, -1, 1, 5);
    main[2] = guest.add_caller(main[3], 1, -1);
    main[1] = guest.add_caller(main[2], 0, -1);
    main[0] = guest.add_caller(main[1], 1, -1);
    leaf_entry       = guest.add_block(1, -1, 1, 14);
    leaf_exit        = guest.add_block(0, -1, 1, 6);
    single           = guest.add_block(1, -1, 1, 3);
    recursive_return = guest.add_block(0, -1, 1, 4);
    recursive        = guest.add_caller(recursive_return, 1, -1);
    base             = guest.add_block(0, -1, 1, 8);
    recursion_caller = guest.add_caller(main[6], 1, -1);
    for (int i = 0; i < 11; i++) begin
      nested_return[i] = guest.add_block(i % 2, -1, 1, rng.range(2, 20));
      nested[i]        = guest.add_caller(nested_return[i], (i + 1) % 2, -1);
    end
    nested[11] = guest.add_block(1, -1, 1, 7);
    for (int i = 0; i < 11; i++) begin
      guest.set_call(nested[i], 0, nested[i + 1], nested_return[i]);
      guest.set_exit(nested[i], 1, KIND_DIRECT, nested_return[i]);
      guest.set_exit(nested_return[i], 0, KIND_RETURN, 0);
      guest.set_exit(nested_return[i], 1, KIND_RETURN, 0);
    end
    guest.set_exit(nested[11], 0, KIND_RETURN, 0);
    guest.set_exit(nested[11], 1, KIND_RETURN, 0);
    leaf_side        = guest.add_block(1, -1, 1, 10);
    guest.set_exit(leaf_side, 0, KIND_DIRECT, leaf_exit);
    guest.set_exit(leaf_side, 1, KIND_DIRECT, leaf_exit);

    guest.set_call(main[0], 0, leaf_entry, main[1]);
    guest.set_call(main[1], 0, leaf_entry, main[2]);
    guest.set_call(main[2], 0, single, main[3]);
    guest.set_exit(main[3], 0, KIND_DIRECT, main[4]);
    guest.set_call(main[4], 0, leaf_entry, main[5]);
    guest.set_exit(main[5], 0, KIND_DIRECT, main[6]);
    guest.set_exit(main[6], 0, KIND_DIRECT, main[7]);
    guest.set_call(main[6], 1, recursive, main[7]);
    guest.set_exit(main[7], 0, KIND_DIRECT, main[0]);
    guest.set_call(recursion_caller, 0, recursive, main[6]);
    guest.set_exit(recursion_caller, 1, KIND_DIRECT, main[6]);
    guest.set_exit(leaf_entry, 0, KIND_DIRECT, leaf_exit);
    guest.set_exit(leaf_entry, 1, KIND_DIRECT, leaf_exit);
    guest.set_exit(leaf_exit, 0, KIND_RETURN, 0);
    guest.set_exit(leaf_exit, 1, KIND_RETURN, 0);
    guest.set_exit(single, 0, KIND_RETURN, 0);
    guest.set_exit(single, 1, KIND_RETURN, 0);
    guest.set_call(recursive, 0, recursive, recursive_return);
    guest.set_exit(recursive, 1, KIND_DIRECT, base);
    guest.set_policy(recursive, POLICY_DEPTH, 16);
    guest.set_exit(base, 0, KIND_RETURN, 0);
    guest.set_exit(base, 1, KIND_RETURN, 0);
    guest.set_exit(recursive_return, 0, KIND_RETURN, 0);
    guest.set_exit(recursive_return, 1, KIND_RETURN, 0);
    for (int i = 0; i < 8; i++) begin
      if (guest.kind1[main[i]] != KIND_CALL) begin
        guest.set_exit(main[i], 1, KIND_DIRECT, main[(i + 1) % 8]);
      end
    end
    guest.current         = main[0];
    guest.return_fallback = main[0];
    insert_all();
    backend_latency = 6;
    power_on();
    traffic_on = 1'b1;

    // Calls and returns with a two-block leaf: no redirect once trained
    wait_cycles(3000);
    measure_chain_window("calls", 3000, CHAIN_NET_LIMIT);
    $display("INFO return-stack blocks %0d", source_count[SOURCE_STACK]);
    if (measure_redirects != 0) begin
      fail($sformatf("%0d redirects in the trained call and return loop", measure_redirects));
    end
    if (source_count[SOURCE_STACK] == 0) begin
      fail("no block from the return stack");
    end

    // Eleven nested calls below one from the main loop fill all 12 entries: once
    // trained, every call and return is predicted
    guest.set_call(recursion_caller, 0, nested[0], main[6]);
    guest.set_exit(main[5], 0, KIND_DIRECT, recursion_caller);
    wait_cycles(3000);
    measure_chain_window("12 frames", 2000, CHAIN_NET_LIMIT);
    if (measure_redirects != 0) begin
      fail($sformatf("%0d redirects in nested calls 12 frames deep", measure_redirects));
    end

    // Recursion 16 deep overflows the 12-entry stack
    guest.set_call(recursion_caller, 0, recursive, main[6]);
    wait_cycles(5000);
    guest.set_exit(main[5], 0, KIND_DIRECT, main[6]);
    wait_cycles(1500);
    measure_chain_window("after overflow", 1500, CHAIN_NET_LIMIT);
    if (measure_redirects != 0) begin
      fail($sformatf("%0d redirects after the recursion ended", measure_redirects));
    end

    // A mispredict inside the leaf flushes pushes in flight: the restored stack
    // still predicts the return, so each side exit costs exactly one redirect
    guest.set_exit(leaf_entry, 1, KIND_DIRECT, leaf_side);
    guest.set_policy(leaf_entry, POLICY_PERIOD, 3);
    wait_cycles(2000);
    side_redirects = redirect_count_to(leaf_side);
    measure_window(2500);
    side_redirects = redirect_count_to(leaf_side) - side_redirects;
    $display("INFO leaf side exits: %0d redirects, %0d of them to the side block", measure_redirects, side_redirects);
    if (side_redirects == 0 || measure_redirects != side_redirects) begin
      fail($sformatf("%0d redirects for %0d mispredicts inside the leaf", measure_redirects, side_redirects));
    end

    // The leaf invalidated under its three callers: a call misses, and the
    // answering fill restores the stack saved with that miss, with the
    // caller's return link pushed, so the leaf's return is still predicted.
    // Redirects before the fill, from blocks read before the invalidate, are
    // not counted.
    guest.set_policy(leaf_entry, POLICY_FIXED, 0);
    wait_cycles(1000);
    return_redirects = 0;
    for (int i = 0; i < 6; i++) begin
      answer_seen_edge.delete(leaf_entry);
      schedule_invalidate(RECORD_INV, leaf_entry, 0);
      waited = 0;
      while (!answer_seen_edge.exists(leaf_entry) && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      if (!answer_seen_edge.exists(leaf_entry)) begin
        fail("the leaf's miss was not answered");
      end
      returns_before = redirect_count_to(main[1]) + redirect_count_to(main[2]) + redirect_count_to(main[5]);
      wait_cycles(200);
      return_redirects += redirect_count_to(main[1]) + redirect_count_to(main[2]) + redirect_count_to(main[5])
                        - returns_before;
      wait_cycles(100);
    end
    if (return_redirects != 0) begin
      fail($sformatf("%0d return redirects after the fills of a callee that missed", return_redirects));
    end

    check_first_calls();
  endtask

  // A caller's first call redirects to its callee, and the flush pushes the
  // caller's untrained return link with its guest return address. The
  // return-address lookup then writes the pointer it finds into that entry,
  // ahead of the chain, which runs a ten-block callee. A restart and a
  // recursion p deep put the new caller's push in stack entry p + 1, for p
  // from 1 to 11, so every entry but 1 takes such a push.
  task automatic check_first_calls();
    int callee [10];
    int home;
    int home_back;
    int top;
    int top_back;
    int recursion;
    int recursion_back;
    int caller [12];
    int caller_back [12];
    int redirects_before;

    for (int i = 0; i < 10; i++) begin
      callee[i] = guest.add_block(i % 2, -1, 1, rng.range(2, 20));
    end
    for (int i = 0; i < 9; i++) begin
      guest.set_exit(callee[i], 0, KIND_DIRECT, callee[i + 1]);
      guest.set_exit(callee[i], 1, KIND_DIRECT, callee[i + 1]);
    end
    guest.set_exit(callee[9], 0, KIND_RETURN, 0);
    guest.set_exit(callee[9], 1, KIND_RETURN, 0);
    home_back      = guest.add_block(0, -1, 1, 6);
    home           = guest.add_caller(home_back, 1, -1);
    top_back       = guest.add_block(1, -1, 1, 6);
    top            = guest.add_caller(top_back, 0, -1);
    recursion_back = guest.add_block(0, -1, 1, 5);
    recursion      = guest.add_caller(recursion_back, 1, -1);
    guest.set_call(home, 0, callee[0], home_back);
    guest.set_exit(home, 1, KIND_DIRECT, home_back);
    guest.set_exit(home_back, 0, KIND_DIRECT, home);
    guest.set_exit(home_back, 1, KIND_DIRECT, home);
    guest.set_call(top, 0, recursion, top_back);
    guest.set_exit(top, 1, KIND_DIRECT, top_back);
    guest.set_exit(top_back, 0, KIND_DIRECT, home);
    guest.set_exit(top_back, 1, KIND_DIRECT, home);
    guest.set_call(recursion, 0, recursion, recursion_back);
    guest.set_exit(recursion_back, 0, KIND_RETURN, 0);
    guest.set_exit(recursion_back, 1, KIND_RETURN, 0);
    for (int depth = 1; depth < 12; depth++) begin
      caller_back[depth] = guest.add_block(depth % 2, -1, 1, rng.range(2, 20));
      caller[depth]      = guest.add_caller(caller_back[depth], (depth + 1) % 2, -1);
      guest.set_call(caller[depth], 0, callee[0], caller_back[depth]);
      guest.set_exit(caller[depth], 1, KIND_DIRECT, caller_back[depth]);
      guest.set_exit(caller_back[depth], 0, KIND_RETURN, 0);
      guest.set_exit(caller_back[depth], 1, KIND_RETURN, 0);
    end
    for (int block = callee[0]; block < guest.block_count; block++) begin
      schedule_insert(block);
    end
    wait_translator_idle(2000);
    interrupt(home);
    wait_cycles(1500);

    for (int depth = 1; depth < 12; depth++) begin
      guest.set_exit(recursion, 1, KIND_DIRECT, caller[depth]);
      guest.set_policy(recursion, POLICY_DEPTH, depth);
      redirects_before = redirect_count_to(caller_back[depth]);
      interrupt(top);
      wait_cycles(500);
      if (guest.visits[caller[depth]] != 1) begin
        fail($sformatf("first call at depth %0d: the new caller ran %0d times", depth, guest.visits[caller[depth]]));
      end
      if (redirect_count_to(caller_back[depth]) != redirects_before) begin
        fail($sformatf("first call at depth %0d: the return to the caller redirected, stack entry %0d kept no pointer",
                       depth, (depth + 1) % 12));
      end
    end
  endtask

  // ===========================================================================
  // Run: fetch and back-end stalls (R12)
  // ===========================================================================
  task automatic test_stalls();
    int loop [$];
    int redirects_start;

    build_loop(32, loop);
    guest.current         = loop[0];
    guest.return_fallback = loop[0];
    insert_all();
    backend_latency = 6;
    power_on();
    traffic_on = 1'b1;
    run_until_steady(30);
    wait_cycles(200);
    redirects_start = count_redirect_blocks;

    // Random fetch_ready, then stalls longer than the fetch queue
    fetch_ready_percent = 50;
    wait_cycles(1500);
    fetch_ready_percent = 100;
    for (int i = 0; i < 8; i++) begin
      fetch_stall_left = 4 + i * 12;
      wait_cycles(fetch_stall_left + 60 + rng.range(0, 7));
    end

    // Back end stops: 32 blocks outstanding pause the chain
    for (int i = 0; i < 4; i++) begin
      backend_hold = 1'b1;
      wait_cycles(100 + i * 37);
      backend_hold = 1'b0;
      wait_cycles(150);
    end
    resolution_gap_percent = 40;
    fetch_ready_percent    = 70;
    wait_cycles(1500);
    resolution_gap_percent = 0;
    fetch_ready_percent    = 100;
    wait_cycles(200);
    if (count_redirect_blocks != redirects_start) begin
      fail($sformatf("%0d redirects caused by stalls", count_redirect_blocks - redirects_start));
    end
    measure_window(1500);
    $display("INFO after stalls: %0.3f chained blocks a cycle", rate(measure_chain));

    // The chain loses its data macro to lookups and write-backs of its own blocks
    check_every_macro(loop[0]);
    check_replacement_sweep(256, 128, loop[0]);
  endtask

  // ===========================================================================
  // Run: core reset alone (R5, R6, R10, each reset in mid-traffic)
  // ===========================================================================
  task automatic wait_busy_link(int limit);
    int waited;
    waited = 0;
    while (!(open_misses.size() > 0 && in_flight > 0) && waited < limit) begin
      if (own_queue.size() < 2) begin
        schedule_insert(rng.range(0, guest.block_count - 1));
      end
      if (waited % 50 == 0) begin
        schedule_invalidate(RECORD_INV, guest.at(committed_position + rng.range(2, 8)).block, 0);
      end
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("no miss and fill in flight to reset against");
    end
  endtask

  task automatic test_core_reset();
    int     ring [$];
    int     handlers [$];
    int     victim;
    longint commits_before;
    int     waited;

    build_random_program(24, ring, handlers);
    for (int i = 0; i < guest.block_count; i++) begin
      if (rng.chance(50)) begin
        schedule_insert(i);
      end
    end
    backend_latency  = 5;
    answer_delay_min = 10;
    answer_delay_max = 50;
    power_on();
    traffic_on = 1'b1;
    wait_cycles(1500);

    // Mid-traffic resets with a miss and credits in flight, translator released 0 to 5 cycles early
    for (int lead = 0; lead <= 5; lead++) begin
      wait_busy_link(4000);
      stale_after_reset = (lead % 2 == 1) ? 3 : 0;
      rst_n = 1'b0;
      translator_reset();
      register_post(1'b0, ADDRESS_STATUS, 0);
      wait_cycles(3 + lead);
      core_release(lead);
      schedule_insert(guest.at(committed_position).block);
      commits_before = commits;
      wait_cycles(900);
      if (first_fill_edge != first_free_edge + 1) begin
        fail($sformatf("first record after the reset seen at edge %0d, the first credit at %0d", first_fill_edge,
                       first_free_edge));
      end
      if (commits == commits_before) begin
        fail("no progress after a core reset");
      end
    end
    stale_after_reset = 0;

    // Invalidate waiting in the fill buffer when the core is reset: lost, yet the entry must be gone
    victim = ring[3];
    schedule_insert(victim);
    wait_translator_idle(3000);
    wait_cycles(100);
    for (int i = 0; i < 3; i++) begin
      schedule_insert(ring[(4 + i) % ring.size()]);
    end
    schedule_invalidate(RECORD_INV, victim, 0);
    waited = 0;
    while (!(fill_valid && fill_current.op == RECORD_INV) && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    guest.jump(committed_position, victim);
    core_reset(2, 0);
    commits_before = commits;
    wait_cycles(1200);
    if (commits == commits_before) begin
      fail("no progress after the reset with a lost invalidate");
    end

    // Register reset alone in mid-traffic, then a request in its first cycle
    commits_before = commits;
    reg_rst_n = 1'b0;
    wait_cycles(400);
    if (commits == commits_before) begin
      fail("core stopped while the register port was in reset");
    end
    register_post(1'b0, ADDRESS_ID, 0);
    reg_rst_n = 1'b1;
    register_wait_idle();
    wait_cycles(500);
  endtask

  // ===========================================================================
  // Run: register port (map, RW1C, either reset alone, R10)
  // ===========================================================================
  task automatic test_reg_port();
    int          loop [$];
    logic [31:0] value;
    logic [111:0] register_vectors [33];
    int           vectors_run;
    longint      commits_before;
    int          waited;

    build_loop(16, loop);
    guest.current         = loop[0];
    guest.return_fallback = loop[0];
    insert_all();
    backend_latency = 5;
    power_on();

    // Reset values, unmapped and unaligned addresses, writable bits (vector file)
    for (int i = 0; i < 33; i++) begin
      register_vectors[i] = 'x;
    end
    $readmemh("tests/cases/register_map.hex", register_vectors);
    vectors_run = 0;
    foreach (register_vectors[i]) begin
      if ($isunknown(register_vectors[i])) begin
        continue;
      end
      vectors_run++;
      if (register_vectors[i][111:108] != 0) begin
        register_write(register_vectors[i][107:96], register_vectors[i][95:64]);
      end else begin
        register_read(register_vectors[i][107:96], value);
        if ((value & register_vectors[i][31:0]) != register_vectors[i][63:32]) begin
          fail($sformatf("vector %0d: %h reads %h, expected %h under mask %h", i, register_vectors[i][107:96],
                         value, register_vectors[i][63:32], register_vectors[i][31:0]));
        end
      end
    end
    if (vectors_run != 33) begin
      fail($sformatf("%0d of 33 register vectors read from tests/cases/register_map.hex", vectors_run));
    end
    register_check_all();

    // Traffic in the new region, then a region change in mid-traffic
    traffic_on = 1'b1;
    wait_cycles(1500);
    register_write(ADDRESS_REGION, 32'h0000_05A5);
    wait_cycles(500);
    register_check_all();

    // FILL_OVERRUN: a record sent with no credit held, then RW1C
    schedule_invalidate(RECORD_INV_ALL, 0, 0);
    for (int i = 0; i < 3; i++) begin
      schedule_insert(loop[i]);
    end
    waited = 0;
    while (credits != 0 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    overrun_request = 1'b1;
    wait_cycles(40);
    register_read(ADDRESS_STATUS, value);
    if (value[0] != 1'b1) begin
      fail("STATUS.FILL_OVERRUN not set by a record sent without credit");
    end
    register_write(ADDRESS_STATUS, 32'h0000_0000);
    register_read(ADDRESS_STATUS, value);
    register_write(ADDRESS_STATUS, 32'h0000_0001);
    register_read(ADDRESS_STATUS, value);
    wait_translator_idle(3000);
    wait_cycles(1500);

    // Register reset alone in mid-traffic, a request in its first cycle after
    register_write(ADDRESS_CONTROL, 32'h0000_000A);
    commits_before = commits;
    reg_rst_n = 1'b0;
    wait_cycles(50);
    if (commits == commits_before) begin
      fail("core stopped while the register port was in reset");
    end
    register_post(1'b0, ADDRESS_CONTROL, 0);
    register_post(1'b0, ADDRESS_REGION, 0);
    reg_rst_n = 1'b1;
    register_wait_idle();

    // Core reset at every cycle between reg_ack rising and reg_req falling
    for (int delay = 0; delay < 16; delay++) begin
      register_write(ADDRESS_CONTROL, 32'h0000_0005);
      register_post(1'b0, ADDRESS_CONTROL, 0, 3);
      waited = 0;
      while (register_phase != 2 && waited < 5000) begin
        @(negedge clk);
        waited++;
      end
      wait_cycles(delay);
      core_reset(2, delay % 3);
      register_wait_idle();
      wait_cycles(350);
    end

    // A write acknowledged before the reset is undone by it
    register_write(ADDRESS_REGION, 32'h0000_0077);
    register_post(1'b1, ADDRESS_REGION, 32'h0000_0033, 3);
    waited = 0;
    while (register_phase != 2 && waited < 5000) begin
      @(negedge clk);
      waited++;
    end
    core_reset(2, 0);
    register_wait_idle();
    register_read(ADDRESS_REGION, value);

    // Requests raised during a core reset wait for its end
    rst_n = 1'b0;
    translator_reset();
    wait_cycles(4);
    register_post(1'b0, ADDRESS_ID, 0);
    register_post(1'b1, ADDRESS_CONTROL, 32'h0000_0009);
    wait_cycles(30);
    core_release(0);
    register_wait_idle();
    register_read(ADDRESS_CONTROL, value);
    if (value != 32'h9) begin
      fail($sformatf("CONTROL written during a core reset reads %h", value));
    end
    wait_cycles(800);
  endtask

  // ===========================================================================
  // Run: cases of the second plan review and of the models
  // ===========================================================================
  // Blocks of the case program, named in the case files
  int case_loop [$];
  int case_absent [$];
  int case_fillers [$];
  int case_handler;
  int case_changed;
  int case_twin;
  int case_stray;
  int case_self;

  task automatic build_case_program();
    int excluded [$];
    int indirect_targets [$];
    int set;
    int group;

    build_loop(24, case_loop);
    for (int i = 0; i < 14; i++) begin
      case_absent.push_back(guest.add_block(i % 2, -1, 1, rng.range(2, 40)));
      guest.set_exit(case_absent[i], 0, KIND_DIRECT, case_loop[6]);
      guest.set_exit(case_absent[i], 1, KIND_DIRECT, case_loop[6]);
      excluded.push_back(case_absent[i]);
    end
    case_handler = guest.add_block(1, -1, 1, 13);
    guest.set_exit(case_handler, 0, KIND_DIRECT, case_loop[0]);
    guest.set_exit(case_handler, 1, KIND_DIRECT, case_loop[0]);
    case_self = guest.add_block(0, -1, 1, 21);
    guest.set_exit(case_self, 0, KIND_DIRECT, case_self);
    guest.set_exit(case_self, 1, KIND_DIRECT, case_loop[0]);

    // Block whose indirect exit alternates, in a set filled to four ways
    case_changed = case_loop[14];
    indirect_targets.push_back(case_loop[15]);
    indirect_targets.push_back(case_loop[16]);
    group = guest.add_group(indirect_targets, 1'b0);
    guest.set_indirect(case_changed, 0, group);
    set = guest.fold_index(guest.address[case_changed], 1);
    for (int i = 0; i < 3; i++) begin
      case_fillers.push_back(guest.add_at(guest.address_for(set, 0, 1), 1, 5));
      guest.set_exit(case_fillers[i], 0, KIND_DIRECT, case_loop[0]);
    end
    case_twin = guest.add_at(guest.address_for(set, 0, 1), 1, 17);
    guest.set_exit(case_twin, 0, KIND_DIRECT, case_loop[16]);
    guest.set_exit(case_twin, 1, KIND_DIRECT, case_loop[16]);
    case_stray = guest.add_at(guest.address_for((set + 77) % 256 + (set / 256) * 256, 0, 1), 1, 3);
    guest.set_exit(case_stray, 0, KIND_DIRECT, case_loop[0]);
    excluded.push_back(case_twin);
    guest.current         = case_loop[0];
    guest.return_fallback = case_loop[0];
    insert_all_but(excluded);
  endtask

  task automatic test_cases();
    int  loop [$];
    int  absent [$];
    int  handler;
    int  changed;
    int  twin;
    int  stray;
    bit  found;
    longint commits_before;

    build_case_program();
    loop    = case_loop;
    absent  = case_absent;
    handler = case_handler;
    changed = case_changed;
    twin    = case_twin;
    stray   = case_stray;
    backend_latency = 6;
    power_on();
    traffic_on = 1'b1;
    run_until_steady(12);
    wait_cycles(500);

    // Case 1: a miss from the abandoned path must not redirect after the first fill
    answer_delay_min = 40;
    answer_delay_max = 40;
    guest.set_exit(loop[5], 1, KIND_DIRECT, absent[0]);
    wrong_targets.delete();
    wrong_targets.push_back(absent[1]);
    fork
      take_exit_once(loop[5]);
    join_none
    wait_miss_for(absent[0], 3000, found);
    answer_delay_min = 200;
    answer_delay_max = 200;
    wait_cycles(500);
    if (!miss_count_for.exists(guest.address[absent[1]])) begin
      fail("case 1: the wrong-path miss was not requested");
    end
    if (redirect_count_to(absent[1]) != 0) begin
      fail("case 1: fill of a miss from the abandoned path redirected fetch");
    end

    // Case 1 with a restart while the miss is outstanding, and case 5's second half
    answers_held = 1'b1;
    guest.set_exit(loop[5], 1, KIND_DIRECT, absent[2]);
    fork
      take_exit_once(loop[5]);
    join_none
    wait_miss_for(absent[2], 3000, found);
    wait_cycles(3);
    interrupt(handler);
    wait_cycles(200);
    answers_held = 1'b0;
    wait_cycles(400);
    if (redirect_count_to(absent[2]) != 0) begin
      fail("case 1: a miss made insert-only by a restart redirected fetch");
    end
    answer_delay_min = 10;
    answer_delay_max = 20;
    wait_cycles(500);

    // Case 2: the predicted entry is invalidated and refilled in the same way before the resolution
    for (int variant = 0; variant < 2; variant++) begin
      hold_before_block = loop[8];
      while (!backend_hold) begin
        @(negedge clk);
      end
      wait_cycles(20);
      if (fetch_queue.size() < 2 || fetch_queue[1].block != loop[9]) begin
        fail("case 2: the predicted block was not fetched before the records");
      end
      schedule_invalidate(RECORD_INV, loop[9], 0);
      if (variant == 0) begin
        schedule_update(loop[9]);
      end else begin
        schedule_insert(stray);
        guest.set_exit(loop[8], 0, KIND_DIRECT, stray);
      end
      wait_translator_idle(2000);
      wait_cycles(5);
      backend_hold = 1'b0;
      commits_before = commits;
      wait_cycles(200);
      guest.set_exit(loop[8], 0, KIND_DIRECT, loop[9]);
      if (commits == commits_before) begin
        fail("case 2: no progress");
      end
      wait_cycles(500);
    end

    // Case 3: two records for the bank while a write-back of the held word waits
    for (int delay = 0; delay < 10; delay++) begin
      wait_resolution_of(changed, 3000, found);
      wait_cycles(delay);
      schedule_insert(stray);
      schedule_invalidate(RECORD_INV, changed, 0);
      schedule_update(twin);
      wait_translator_idle(2000);
      wait_cycles(40);
      interrupt(twin);
      wait_commits(30, 3000);
      schedule_invalidate(RECORD_INV, twin, 0);
      schedule_insert(changed);
      wait_translator_idle(2000);
      wait_cycles(100);
    end

    // Case 4: a block after a miss is never confirmed; the back end commits only on res_confirm
    guest.set_exit(loop[5], 1, KIND_DIRECT, absent[3]);
    take_exit_once(loop[5]);
    wait_cycles(300);

    // Case 5: a restart one to three cycles behind a mispredicting resolution
    for (int delay = 1; delay <= 3; delay++) begin
      guest.set_exit(loop[12], 1, KIND_DIRECT, loop[2]);
      restart_target      = handler;
      restart_delay       = delay;
      restart_after_block = loop[12];
      restart_gap_block   = loop[12];
      restart_gap         = -1;
      guest.set_policy(loop[12], POLICY_FIXED, 1);
      wait_cycles(400);
      $display("INFO case 5: restart %0d cycles behind the mispredicting resolution", restart_gap);
      if (restart_gap < 1 || restart_gap > delay + 1) begin
        fail($sformatf("case 5: restart sent %0d cycles behind, wanted %0d", restart_gap, delay));
      end
      guest.set_policy(loop[12], POLICY_FIXED, 0);
      if (redirect_count_to(handler) < delay) begin
        fail($sformatf("case 5: restart %0d cycles behind a mispredict was lost", delay));
      end
      wait_cycles(500);
    end

    // Case 6: an invalidate lost in the fill buffer at a core reset
    schedule_insert(loop[20]);
    wait_translator_idle(2000);
    for (int i = 0; i < 3; i++) begin
      schedule_insert(loop[i * 2 % 24]);
    end
    schedule_invalidate(RECORD_INV, loop[20], 0);
    while (!(fill_valid && fill_current.op == RECORD_INV)) begin
      @(negedge clk);
    end
    @(negedge clk);
    guest.jump(committed_position, loop[20]);
    core_reset(2, 0);
    commits_before = commits;
    wait_cycles(1200);
    if (commits == commits_before) begin
      fail("case 6: no progress after the reset");
    end
    if (!miss_count_for.exists(guest.address[loop[20]])) begin
      fail("case 6: the restart target invalidated before the reset did not miss");
    end

    // Counterexamples of the protocol and bank-pipeline models
    wait_cycles(500);
    run_case_file("tests/cases/model_cases.txt");
  endtask

  // ===========================================================================
  // Case files: one step a line, blocks named by their role in the case program
  // ===========================================================================
  int     case_redirects [MAX_BLOCKS];
  int     case_misses [MAX_BLOCKS];
  longint case_commits;
  longint case_start_edge;
  logic [31:0] register_value;
  string  case_name;

  function automatic int case_block(string token);
    int number;
    number = 0;
    if (token.len() > 1) begin
      void'($sscanf(token.substr(1, token.len() - 1), "%d", number));
    end
    case (token[0])
      "L":     return case_loop[number];
      "A":     return case_absent[number];
      "F":     return case_fillers[number];
      "H":     return case_handler;
      "C":     return case_changed;
      "T":     return case_twin;
      "S":     return case_stray;
      "O":     return case_self;
      default: begin
        void'($sscanf(token, "%d", number));
        return number;
      end
    endcase
  endfunction

  task automatic case_step(string verb, string first, string second, string third, int line);
    int  block;
    int  value;
    int  other;
    int  waited;
    bit  found;
    block = case_block(first);
    value = case_block(second);
    other = case_block(third);
    case (verb)
      "case": begin
        case_name       = first;
        case_commits    = commits;
        case_start_edge = edge_number;
        for (int i = 0; i < guest.block_count; i++) begin
          case_redirects[i] = redirect_count_to(i);
          case_misses[i]    = miss_count_of(i);
        end
        $display("INFO case %s at edge %0d", case_name, edge_number);
      end
      "wait":           wait_cycles(block);
      "steady":         wait_cycles(400);
      "exit1":          guest.set_exit(block, 1, KIND_DIRECT, value);
      "exit0":          guest.set_exit(block, 0, KIND_DIRECT, value);
      "policy":         guest.set_policy(block, value, other);
      "take": begin
        fork
          take_exit_once(block);
        join_none
      end
      "run": begin
        wait_resolution_of(block, 3000, found);
        if (!found) fail($sformatf("case %s line %0d: %s not run", case_name, line, first));
      end
      "wrong":          wrong_targets.push_back(block);
      "delay": begin
        answer_delay_min = block;
        answer_delay_max = value;
      end
      "hold_answers":   answers_held = (block != 0);
      "insert":         schedule_insert(block);
      "update":         schedule_update(block);
      "invalidate":     schedule_invalidate(RECORD_INV, block, 0);
      "invalidate_all": schedule_invalidate(RECORD_INV_ALL, 0, 0);
      "idle":           wait_translator_idle(4000);
      "wait_miss": begin
        wait_miss_for(block, 3000, found);
        if (miss_count_of(block) == case_misses[block]) begin
          fail($sformatf("case %s line %0d: no miss request for %s", case_name, line, first));
        end
      end
      "wait_answer": begin
        waited = 0;
        while (!(answer_seen_edge.exists(block) && answer_seen_edge[block] > case_start_edge) && waited < 4000) begin
          @(negedge clk);
          waited++;
        end
      end
      "wait_offer": begin
        waited = 0;
        while (!(fetch_offer.block == block && fetch_offer.offer_edge == edge_number) && waited < 4000) begin
          @(negedge clk);
          waited++;
        end
      end
      "hold_before": begin
        hold_before_block = block;
        waited = 0;
        while (!backend_hold && waited < 4000) begin
          @(negedge clk);
          waited++;
        end
      end
      "release":        backend_hold = 1'b0;
      "pause_after": begin
        pause_after_block = block;
        pause_cycles      = value;
      end
      "restart":        interrupt(block);
      "restart_after": begin
        restart_target      = value;
        restart_delay       = other;
        restart_gap_block   = block;
        restart_after_block = block;
      end
      "core_reset":     core_reset(block, value);
      "jump":           guest.jump(committed_position, block);
      "stale_after_reset": stale_after_reset = block;
      "stale":          stale_per_redirect = block;
      "wait_sent": begin
        waited = 0;
        while (!(fill_valid && fill_current.block == block) && waited < 4000) begin
          @(negedge clk);
          waited++;
        end
      end
      "read": begin
        register_read(block[11:0], register_value);
      end
      "expect_redirects": begin
        if (redirect_count_to(block) - case_redirects[block] != value) begin
          fail($sformatf("case %s line %0d: %0d redirects to %s, expected %0d", case_name, line,
                         redirect_count_to(block) - case_redirects[block], first, value));
        end
      end
      "expect_misses": begin
        if (miss_count_of(block) - case_misses[block] != value) begin
          fail($sformatf("case %s line %0d: %0d miss requests for %s, expected %0d", case_name, line,
                         miss_count_of(block) - case_misses[block], first, value));
        end
      end
      "expect_no_answer": begin
        if (answer_seen_edge.exists(block) && answer_seen_edge[block] > case_start_edge) begin
          fail($sformatf("case %s line %0d: the fill for %s came too early for the case", case_name, line, first));
        end
      end
      "expect_progress": begin
        if (commits == case_commits) begin
          fail($sformatf("case %s line %0d: no commit", case_name, line));
        end
      end
      default: fail($sformatf("case file line %0d: unknown step %s", line, verb));
    endcase
  endtask

  task automatic run_case_file(string path);
    int    file;
    int    line;
    int    count;
    string text;
    string verb;
    string first;
    string second;
    string third;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    line = 0;
    while (!$feof(file)) begin
      text = "";
      void'($fgets(text, file));
      line++;
      verb   = "";
      first  = "";
      second = "";
      third  = "";
      count  = $sscanf(text, "%s %s %s %s", verb, first, second, third);
      if (verb.len() > 0 && verb[0] != "#") begin
        case_step(verb, first, second, third, line);
      end
    end
    $fclose(file);
  endtask

  // ===========================================================================
  // Run selection
  // ===========================================================================
  initial begin
    rst_n             = 1'b0;
    reg_rst_n         = 1'b0;
    reg_req           = 1'b0;
    reg_write         = 1'b0;
    reg_addr          = 12'd0;
    reg_wdata         = 32'd0;
    scan_en           = 1'b0;
    scan_in           = 16'd0;
    res_valid         = 1'b0;
    res_target        = 64'd0;
    res_context       = 8'd0;
    res_seq           = 8'd0;
    res_exit          = 1'b0;
    res_kind          = 2'd0;
    res_restart       = 1'b0;
    res_return_offset = 12'd0;
    fetch_ready       = 1'b0;
    miss_ready        = 1'b0;
    fill_valid        = 1'b0;
    fill_guest        = 64'd0;
    fill_context      = 8'd0;
    fill_host         = 32'd0;
    fill_length       = 8'd0;
    fill_kinds        = 4'd0;
    fill_link0        = 14'd0;
    fill_link1        = 14'd0;
    fill_return_link  = 12'd0;
    fill_tag          = 8'd0;
    fill_op           = 2'd0;
    fill_reserved     = 26'd0;
    resolution_offer  = '{seq: 0, target: 0, context_value: 0, exit_taken: 0, kind: 0, restart: 1'b0,
                          return_offset: 0, block: -1, position: -1, measure: 1'b0, transfer_edge: 0,
                          dropped: 1'b0, live: 1'b0, confirmed: 1'b0};
    drive_fetch_ready = 1'b0;
    drive_miss_ready  = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng     = new(seed);
    guest = new(seed);
    translations   = new(guest);
    log_value(control_edges, control_values, 0, 'hE);
    log_value(region_edges, region_values, 0, 0);
    log_value(overrun_edges, overrun_values, 0, 0);
    log_value(started_edges, started_values, 0, 0);
    log_value(busy_edges, busy_values, 0, -1);
    bench_enabled = 1'b1;
    $display("INFO test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":   test_workload();
      "random":     test_random();
      "epochs":     test_epochs();
      "miss":       test_miss();
      "fills":      test_fills();
      "shadow":     test_shadow();
      "calls":      test_calls();
      "stalls":     test_stalls();
      "core_reset": test_core_reset();
      "reg_port":   test_reg_port();
      "cases":      test_cases();
      "restart":    test_restart();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

  // Absolute limit and error limit
  always @(negedge clk) begin
    if (edge_number > edge_limit || error_count > 25) begin
      if (edge_number > edge_limit) begin
        fail("run exceeded its cycle limit");
      end
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  end
