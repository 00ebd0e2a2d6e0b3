// =============================================================================
// tcf_tb_restart.svh  Restart run: older redirects behind a restart
// =============================================================================

  // ===========================================================================
  // Restart rule at the ports
  // ===========================================================================
  // From the edge that transfers a restart, the only block of an older path
  // that may still be offered is the one held in the fetch output register on
  // that edge. The next block, and the first new one after the transfer, must
  // be the restart's redirect block. The back end model here knows nothing
  // else: it takes the first redirect block offered after its restart's
  // transfer, other than the held one, as the restart's, and commits from it.
  // When that block belongs to an older path, the run reports the commit and
  // then lets the back end wait for the restart's own block, so that one
  // failing case does not hang the cases after it.
  bit              restart_checks_on     = 1'b0;
  bit              restart_check_open    = 1'b0;
  bit              restart_accept_open   = 1'b0;
  int              restart_expected      = -1;
  longint          restart_last_edge     = -1;
  bit              restart_last_held     = 1'b0;
  bit              restart_held_redirect = 1'b0;
  int              restart_transfers     = 0;
  longint          restart_first_edge    = -1;
  bit              restart_first_ok      = 1'b0;
  int              restart_first_epoch   = -1;
  int              restart_offer_epoch   = -1;   // epoch of the last block offered
  int              restart_base_epoch    = -1;   // the same on the restart's transfer edge
  string           restart_first_text    = "";
  string           restart_case_name     = "power-on";

  // Port values before each edge
  bit              sample_taken          = 1'b0;
  bit              sample_fetch_valid    = 1'b0;
  bit              sample_fetch_ready    = 1'b0;
  logic [43:0]     sample_fetch_addr;
  logic [7:0]      sample_fetch_seq;
  bit              sample_fetch_redirect = 1'b0;
  bit              sample_restart        = 1'b0;
  logic [63:0]     sample_res_target;
  logic [7:0]      sample_res_context;
  bit              sample_pending        = 1'b0;

  always @(posedge clk) begin
    sample_taken          <= restart_checks_on && rst_n;
    sample_fetch_valid    <= (fetch_valid === 1'b1);
    sample_fetch_ready    <= fetch_ready;
    sample_fetch_addr     <= fetch_addr;
    sample_fetch_seq      <= fetch_seq;
    sample_fetch_redirect <= (fetch_redirect === 1'b1);
    sample_restart        <= res_valid && (res_ready === 1'b1) && res_restart;
    sample_res_target     <= res_target;
    sample_res_context    <= res_context;
  end

  function automatic int block_at_host(longint unsigned host);
    int version;
    version = translations.version_of_host(host);
    return (version >= 0) ? translations.version_block[version] : -1;
  endfunction

  // First block offered after the restart's transfer, the held one aside
  function automatic void restart_new_offer();
    int block;
    block = block_at_host(sample_fetch_addr[31:0]);
    if (restart_check_open) begin
      restart_check_open = 1'b0;
      restart_first_edge  = edge_number;
      restart_first_epoch = sample_fetch_seq[7:5];
      restart_first_ok    = sample_fetch_redirect && block == restart_expected;
      restart_first_text = $sformatf("%s block seq %02h at host %h (guest %h)",
                                     sample_fetch_redirect ? "redirect" : "chained", sample_fetch_seq,
                                     sample_fetch_addr[31:0], (block >= 0) ? guest.address[block] : 64'd0);
      if (!restart_first_ok) begin
        fail($sformatf("case %s: first block offered %0d cycles after the restart to guest %h is a %s, not the restart's redirect block",
                       restart_case_name, edge_number - restart_last_edge,
                       (restart_expected >= 0) ? guest.address[restart_expected] : 64'd0, restart_first_text));
      end
    end
    if (restart_accept_open && sample_fetch_redirect) begin
      restart_accept_open = 1'b0;
      restart_block       = block;
      if (block != restart_expected) begin
        fail($sformatf("case %s: the back end takes the redirect block of guest %h, offered %0d cycles after the restart, for the restart's and commits the older path",
                       restart_case_name, (block >= 0) ? guest.address[block] : 64'd0, edge_number - restart_last_edge));
        restart_block = restart_expected;
      end
    end
  endfunction

  function automatic void restart_transfer();
    restart_transfers++;
    if (restart_check_open) begin
      $display("INFO case %s: restart at edge %0d follows the restart at edge %0d before any block",
               restart_case_name, edge_number, restart_last_edge);
    end
    restart_expected      = guest.find(sample_res_target, sample_res_context);
    restart_last_edge     = edge_number;
    restart_last_held     = sample_fetch_valid && !sample_fetch_ready;
    restart_held_redirect = restart_last_held && sample_fetch_redirect;
    restart_check_open    = 1'b1;
    restart_accept_open   = 1'b1;
    restart_first_ok      = 1'b0;
    restart_first_text    = "none";
    restart_first_epoch   = -1;
    restart_base_epoch    = restart_offer_epoch;
    restart_block         = -1;
    if (restart_expected < 0) begin
      fail($sformatf("case %s: restart to %h, not a guest block", restart_case_name, sample_res_target));
    end
  endfunction

  // Values sampled at the edge, judged with that edge's number
  always @(negedge clk) begin
    if (sample_taken) begin
      if (sample_fetch_valid && !sample_pending) begin
        restart_new_offer();
      end
      if (sample_fetch_valid) begin
        restart_offer_epoch = sample_fetch_seq[7:5];
      end
      if (sample_restart) begin
        restart_transfer();
      end
      sample_pending = sample_fetch_valid && !sample_fetch_ready;
    end else begin
      sample_pending = 1'b0;
    end
  end

  // ===========================================================================
  // Program and steps
  // ===========================================================================
  localparam int RESTART_MISPREDICT  = 0;   // behind a resolution that redirects
  localparam int RESTART_MISS_LATE   = 1;   // behind a resolution that makes a held miss redirect, fill after
  localparam int RESTART_MISS_EARLY  = 2;   // the same, fill one cycle after that resolution
  localparam int RESTART_FILL_AFTER  = 3;   // redirecting miss outstanding, its fill after the restart
  localparam int RESTART_FILL_BEFORE = 4;   // redirecting miss outstanding, its fill before the restart
  localparam int RESTART_TWICE       = 5;   // two restarts back to back
  localparam int RESTART_SHADOW      = 6;   // behind an indirect resolution that redirects from the shadow map
  localparam int RESTART_HELD        = 7;   // the older redirect block waits in the fetch output register

  int     restart_loop [$];
  int     restart_handlers [$];
  int     restart_absent [$];
  int     restart_absent_next = 0;
  int     restart_indirect;
  int     restart_indirect_group;
  string  restart_only = "";
  int     restart_cases_run = 0;
  int     restart_case_index = 0;
  string  restart_failed [$];
  longint older_offer_edge = -1;
  int     older_position = -1;

  function automatic int take_absent();
    int block;
    if (restart_absent_next >= restart_absent.size()) begin
      fail("restart run: no absent block left");
      return restart_absent[0];
    end
    block = restart_absent[restart_absent_next];
    restart_absent_next++;
    return block;
  endfunction

  // The back end sends a restart and takes no block until the restart is transferred
  function automatic void send_own_restart(int target, bit keep_queue);
    send_restart(target, 1'b1, keep_queue);
    restart_block = -1;
  endfunction

  // Wait until the resolution of `block` with exit 1 on the guest path is
  // offered; edge_number is then the edge of the offer
  task automatic wait_exit_offer(int block, int limit, output bit found);
    int waited;
    bit previous_valid;
    int previous_seq;
    int previous_position;
    found             = 1'b0;
    waited            = 0;
    previous_valid    = offer_valid;
    previous_seq      = resolution_offer.seq;
    previous_position = resolution_offer.position;
    while (!found && waited < limit) begin
      @(negedge clk);
      waited++;
      if (offer_valid && !resolution_offer.restart && resolution_offer.block == block &&
          resolution_offer.position >= 0 && resolution_offer.exit_taken == 1 &&
          !(previous_valid && previous_seq == resolution_offer.seq && previous_position == resolution_offer.position)) begin
        found            = 1'b1;
        older_offer_edge = edge_number;
        older_position   = resolution_offer.position;
      end
      previous_valid    = offer_valid;
      previous_seq      = resolution_offer.seq;
      previous_position = resolution_offer.position;
    end
  endtask

  // Transfer of the resolution found by wait_exit_offer
  function automatic longint older_transfer_edge();
    for (int i = 0; i < resolution_log.size(); i++) begin
      if (!resolution_log[i].restart && resolution_log[i].position == older_position &&
          resolution_log[i].transfer_edge > older_offer_edge) begin
        return resolution_log[i].transfer_edge;
      end
    end
    return -1;
  endfunction

  task automatic wait_taken(int block, int limit);
    int waited;
    waited = 0;
    while (waited < limit && !(fetch_queue.size() > 0 && fetch_queue[fetch_queue.size() - 1].block == block &&
                               fetch_queue[fetch_queue.size() - 1].take_edge == edge_number)) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("case %s: block %h not fetched in %0d cycles", restart_case_name, guest.address[block], limit));
    end
  endtask

  // Redirecting miss on `block` from exit 1 of loop block 5, its answer held
  task automatic start_miss(int block);
    bit found;
    answers_held = 1'b1;
    guest.set_exit(restart_loop[5], 1, KIND_DIRECT, block);
    take_exit_once(restart_loop[5]);
    guest.set_exit(restart_loop[5], 1, KIND_DIRECT, restart_loop[7]);
    wait_miss_for(block, 500, found);
    if (!found) begin
      fail($sformatf("case %s: no miss request for the absent block", restart_case_name));
    end
  endtask

  // ===========================================================================
  // One case
  // ===========================================================================
  // gap: cycles from the older resolution to the restart, or between the
  // restart and the fill. free_after: -1 keeps fetch_ready high, else
  // fetch_ready is low before the restart and high again from free_after
  // cycles after its transfer. target_absent: the restart's own target misses.
  task automatic restart_case(string name, int kind, int gap, int free_after, bit target_absent = 1'b0);
    int     errors_before;
    int     target;
    int     second;
    int     older;
    int     missing;
    int     steps;
    int     restart_step;
    int     second_step;
    int     answer_step;
    int     free_step;
    int     pulse_step;
    int     transfers_wanted;
    int     flushes_wanted;
    int     flushes;
    int     transfers_before;
    longint expected_edge;
    longint first_edge;
    longint answer_edge;
    longint older_edge;
    longint commits_before;
    longint confirms_before;
    bit     timed;
    bit     found;
    string  timing_text;

    restart_case_index++;
    if (restart_only == "list") begin
      $display("INFO restart case %s", name);
      return;
    end
    if (restart_only != "" && restart_only != name) begin
      return;
    end
    restart_case_name = name;
    errors_before     = error_count;
    restart_cases_run++;
    target  = target_absent ? take_absent() : restart_handlers[restart_case_index % 2];
    second  = restart_handlers[(restart_case_index + 1) % 2];
    older   = -1;
    missing = -1;
    answer_step = -1;
    second_step = -1;
    free_step   = -1;
    pulse_step  = -1;
    older_edge  = -1;
    answer_delay_min = 2;
    answer_delay_max = 2;
    run_until_steady(8);

    // Older redirect in flight
    timed = (kind == RESTART_MISPREDICT || kind == RESTART_MISS_LATE || kind == RESTART_MISS_EARLY ||
             kind == RESTART_SHADOW || kind == RESTART_HELD || (kind == RESTART_TWICE && gap > 0));
    if (kind == RESTART_MISS_LATE || kind == RESTART_MISS_EARLY) begin
      // An insert-only miss on the target, left by a restart, that the resolution makes redirect again
      missing = take_absent();
      restart_case_name = {name, " setup"};
      start_miss(missing);
      wait_cycles(20);
      send_own_restart(restart_loop[0], 1'b0);
      wait_cycles(300);
      restart_case_name = name;
      run_until_steady(8);
      older = restart_loop[12];
      guest.set_exit(older, 1, KIND_DIRECT, missing);
    end else if (kind == RESTART_FILL_AFTER || kind == RESTART_FILL_BEFORE) begin
      missing = take_absent();
      start_miss(missing);
      wait_cycles(10);
    end else if (kind == RESTART_SHADOW) begin
      older = restart_loop[12];
      guest.set_indirect(older, 1, restart_indirect_group);
    end else if (timed) begin
      older = restart_loop[12];
      guest.set_exit(older, 1, KIND_DIRECT, restart_loop[2]);
    end

    // Restart, fill and fetch_ready, each set up on a negative edge counted from here
    transfers_before = restart_transfers;
    if (timed) begin
      // The exit is chosen when the back end runs the block, after this take
      wait_taken(older, 3000);
      guest.set_policy(older, POLICY_FIXED, 1);
      if (free_after >= 0) begin
        fetch_ready_percent = 0;
      end
      wait_exit_offer(older, 200, found);
      guest.set_policy(older, POLICY_FIXED, 0);
      if (!found) begin
        fail($sformatf("case %s: the older resolution was not sent", name));
      end
      restart_step = gap - 1;
      answer_step  = (kind == RESTART_MISS_LATE) ? restart_step + 1 : (kind == RESTART_MISS_EARLY) ? 0 : -1;
      // fetch_ready high for the one edge six cycles after the older
      // resolution's transfer, which moves its redirect block from the head of
      // the emptied queue into the output register
      pulse_step   = (kind == RESTART_HELD) ? 5 : -1;
    end else begin
      // The back end pauses first, so that res_ready is high for the restart
      backend_hold = 1'b1;
      if (free_after >= 0) begin
        fetch_ready_percent = 0;
      end
      wait_cycles(12);
      restart_step = (kind == RESTART_FILL_BEFORE) ? gap : 0;
      answer_step  = (kind == RESTART_FILL_AFTER) ? gap : (kind == RESTART_FILL_BEFORE) ? 0 : -1;
    end
    if (kind == RESTART_TWICE) begin
      second_step = restart_step + 1;
    end
    if (free_after >= 0) begin
      free_step = ((second_step >= 0) ? second_step : restart_step) + free_after;
    end
    transfers_wanted = (second_step >= 0) ? 2 : 1;
    expected_edge    = edge_number + ((second_step >= 0) ? second_step : restart_step) + 2;
    steps = restart_step;
    if (answer_step > steps) steps = answer_step;
    if (second_step > steps) steps = second_step;
    if (free_step > steps) steps = free_step;
    if (pulse_step + 1 > steps) steps = pulse_step + 1;
    for (int step = 0; step <= steps; step++) begin
      if (step == restart_step) begin
        send_own_restart(target, timed);
      end
      if (step == second_step) begin
        send_own_restart(second, 1'b1);
      end
      if (step == answer_step) begin
        answers_held = 1'b0;
      end
      if (step == pulse_step) begin
        fetch_ready_percent = 100;
      end
      if (pulse_step >= 0 && step == pulse_step + 1) begin
        fetch_ready_percent = 0;
      end
      if (step == free_step) begin
        fetch_ready_percent = 100;
      end
      @(negedge clk);
    end
    backend_hold = 1'b0;
    if (second_step >= 0) begin
      target = second;
    end

    // The restart and the first block after it
    wait_cycles(120);
    answers_held        = 1'b0;
    fetch_ready_percent = 100;
    if (timed) begin
      older_edge = older_transfer_edge();
    end
    answer_edge = (missing >= 0 && answer_seen_edge.exists(missing)) ? answer_seen_edge[missing] : -1;
    first_edge  = restart_last_edge - ((second_step >= 0) ? 1 : 0);
    if (restart_transfers != transfers_before + transfers_wanted) begin
      fail($sformatf("case %s: %0d restarts transferred, expected %0d", name, restart_transfers - transfers_before,
                     transfers_wanted));
    end else if (restart_last_edge != expected_edge) begin
      fail($sformatf("case %s: restart transferred at edge %0d, set up for %0d", name, restart_last_edge,
                     expected_edge));
    end
    if (timed && first_edge - older_edge != gap) begin
      fail($sformatf("case %s: restart %0d cycles behind the older resolution, set up for %0d", name,
                     first_edge - older_edge, gap));
    end
    if (free_after > 0 && !restart_last_held) begin
      fail($sformatf("case %s: no block held in the fetch output register at the restart", name));
    end
    if (kind == RESTART_HELD && !restart_held_redirect) begin
      fail($sformatf("case %s: the older redirect block was not held in the fetch output register at the restart", name));
    end
    if (kind == RESTART_FILL_AFTER && answer_edge - restart_last_edge != gap) begin
      fail($sformatf("case %s: fill %0d cycles after the restart, set up for %0d", name,
                     answer_edge - restart_last_edge, gap));
    end
    if (kind == RESTART_FILL_BEFORE && restart_last_edge - answer_edge != gap) begin
      fail($sformatf("case %s: fill %0d cycles before the restart, set up for %0d", name,
                     restart_last_edge - answer_edge, gap));
    end
    if (kind == RESTART_MISS_LATE && answer_edge - restart_last_edge != 1) begin
      fail($sformatf("case %s: fill %0d cycles after the restart, set up for 1", name, answer_edge - restart_last_edge));
    end
    if (kind == RESTART_MISS_EARLY && answer_edge - older_edge != 1) begin
      fail($sformatf("case %s: fill %0d cycles after the older resolution, set up for 1", name,
                     answer_edge - older_edge));
    end
    if (restart_check_open) begin
      fail($sformatf("case %s: no block offered in 120 cycles after the restart", name));
      restart_check_open = 1'b0;
    end
    if (restart_expected != target) begin
      fail($sformatf("case %s: the last restart transferred is not the case's own", name));
    end
    timing_text = (older_edge >= 0) ? $sformatf(", %0d behind the older resolution", first_edge - older_edge) : "";
    if (answer_edge >= 0) begin
      timing_text = {timing_text, $sformatf(", fill at %0d", answer_edge - restart_last_edge)};
    end
    $display("INFO case %s: restart at edge %0d%s, %s, first block at +%0d: %s%s, %0d flushes",
             name, restart_last_edge, timing_text,
             restart_held_redirect ? "redirect block held" : restart_last_held ? "chained block held" : "nothing held",
             restart_first_edge - restart_last_edge,
             restart_first_text, restart_first_ok ? "" : " (older path)", (restart_first_epoch - restart_base_epoch + 8) % 8);

    // Each flush steps the epoch. Where no older resolution or fill can have
    // been decided on or before the transfer edge, the only flushes up to the
    // restart's redirect block are the restart's own and, for a target that
    // misses, its fill's. At the earliest, a resolution is decided in D3 three
    // cycles after its transfer, a shadow-map redirect in D2 two cycles after
    // it, and an insert writes the table three cycles after its record.
    flushes_wanted = -1;
    case (kind)
      RESTART_MISPREDICT, RESTART_MISS_LATE, RESTART_MISS_EARLY: flushes_wanted = (gap <= 2) ? 1 : -1;
      RESTART_SHADOW:                                            flushes_wanted = (gap <= 1) ? 1 : -1;
      RESTART_FILL_BEFORE:                                       flushes_wanted = (gap <= 2) ? 1 : -1;
      RESTART_FILL_AFTER, RESTART_TWICE, RESTART_HELD:           flushes_wanted = 1;
      default: ;
    endcase
    if (flushes_wanted > 0 && target_absent && kind != RESTART_TWICE) begin
      flushes_wanted++;
    end
    flushes = (restart_first_epoch - restart_base_epoch + 8) % 8;
    if (flushes_wanted > 0 && restart_first_ok && flushes != flushes_wanted) begin
      fail($sformatf("case %s: the restart's redirect block is %0d flushes after the last block before the restart, not %0d, so an older resolution or fill flushed after the restart's transfer",
                     name, flushes, flushes_wanted));
    end

    // The back end runs on from the restart target
    commits_before  = commits;
    confirms_before = count_confirms;
    wait_cycles(400);
    if (commits - commits_before < 100 || count_confirms - confirms_before < 50) begin
      fail($sformatf("case %s: %0d commits and %0d confirms in 400 cycles after the restart", name,
                     commits - commits_before, count_confirms - confirms_before));
    end
    guest.set_exit(restart_loop[12], 1, KIND_DIRECT, restart_loop[14]);
    if (error_count != errors_before) begin
      restart_failed.push_back(name);
    end
  endtask

  // ===========================================================================
  // Run: restart behind older redirects (review finding N1)
  // ===========================================================================
  task automatic test_restart();
    int    excluded [$];
    int    members [$];
    int    shadow_before;
    string queue_name;
    string list;

    void'($value$plusargs("restart_case=%s", restart_only));
    build_loop(24, restart_loop);
    for (int i = 0; i < 2; i++) begin
      restart_handlers.push_back(guest.add_block(i, -1, 1, rng.range(4, 40)));
      guest.set_exit(restart_handlers[i], 0, KIND_DIRECT, restart_loop[0]);
      guest.set_exit(restart_handlers[i], 1, KIND_DIRECT, restart_loop[0]);
    end
    restart_indirect = guest.add_block(1, -1, 1, rng.range(4, 40));
    guest.set_exit(restart_indirect, 0, KIND_DIRECT, restart_loop[13]);
    guest.set_exit(restart_indirect, 1, KIND_DIRECT, restart_loop[13]);
    members.push_back(restart_indirect);
    restart_indirect_group = guest.add_group(members, 1'b0);
    for (int i = 0; i < 48; i++) begin
      restart_absent.push_back(guest.add_block(i % 2, -1, 1, rng.range(2, 40)));
      guest.set_exit(restart_absent[i], 0, KIND_DIRECT, restart_loop[0]);
      guest.set_exit(restart_absent[i], 1, KIND_DIRECT, restart_loop[0]);
      excluded.push_back(restart_absent[i]);
    end
    guest.current         = restart_loop[0];
    guest.return_fallback = restart_loop[0];
    insert_all_but(excluded);
    backend_latency = 8;
    power_on();
    restart_checks_on = 1'b1;
    traffic_on        = 1'b1;
    run_until_steady(20);

    // Behind a mispredicting resolution: empty fetch queue, and a full one
    // released on, just after and well after the restart's transfer
    for (int choice = 0; choice < 4; choice++) begin
      queue_name = (choice == 0) ? "empty" : $sformatf("full%0d", (choice == 3) ? 6 : choice - 1);
      for (int gap = 1; gap <= 3; gap++) begin
        restart_case($sformatf("mispredict_g%0d_%s", gap, queue_name), RESTART_MISPREDICT, gap,
                     (choice == 0) ? -1 : (choice == 3) ? 6 : choice - 1);
      end
    end

    // The older redirect block is held in the fetch output register when the restart arrives
    restart_case("held_g8_full1", RESTART_HELD, 8, 1);
    restart_case("held_g9_full1", RESTART_HELD, 9, 1);
    restart_case("held_g8_full4", RESTART_HELD, 8, 4);

    // Behind a resolution whose target's held miss then redirects
    for (int gap = 1; gap <= 3; gap++) begin
      restart_case($sformatf("miss_g%0d_fill_after_empty", gap), RESTART_MISS_LATE, gap, -1);
      restart_case($sformatf("miss_g%0d_fill_after_full1", gap), RESTART_MISS_LATE, gap, 1);
      restart_case($sformatf("miss_g%0d_fill_early_empty", gap), RESTART_MISS_EARLY, gap, -1);
      restart_case($sformatf("miss_g%0d_fill_early_full1", gap), RESTART_MISS_EARLY, gap, 1);
    end

    // Redirecting miss whose fill arrives 1 to 3 cycles after or before the restart
    for (int gap = 1; gap <= 3; gap++) begin
      restart_case($sformatf("fill_after_%0d_empty", gap), RESTART_FILL_AFTER, gap, -1);
      restart_case($sformatf("fill_after_%0d_full1", gap), RESTART_FILL_AFTER, gap, 1);
      restart_case($sformatf("fill_before_%0d_empty", gap), RESTART_FILL_BEFORE, gap, -1);
      restart_case($sformatf("fill_before_%0d_full1", gap), RESTART_FILL_BEFORE, gap, 1);
    end

    // Behind an indirect resolution that redirects from the shadow map, one
    // cycle earlier than from the table. The first indirect mispredict puts
    // the target into the shadow map, the second must be served from it.
    if (restart_only == "" || (restart_only.len() > 6 && restart_only.substr(0, 5) == "shadow")) begin
      restart_case_name = "shadow warm-up";
      guest.set_indirect(restart_loop[12], 1, restart_indirect_group);
      shadow_before = shadow_redirects_seen;
      for (int i = 0; i < 2; i++) begin
        take_exit_once(restart_loop[12]);
        wait_cycles(300);
      end
      guest.set_exit(restart_loop[12], 1, KIND_DIRECT, restart_loop[14]);
      if (shadow_redirects_seen == shadow_before) begin
        fail("restart run: no redirect from the shadow map before its cases");
      end
    end
    for (int gap = 1; gap <= 3; gap++) begin
      restart_case($sformatf("shadow_g%0d_empty", gap), RESTART_SHADOW, gap, -1);
      restart_case($sformatf("shadow_g%0d_full1", gap), RESTART_SHADOW, gap, 1);
    end

    // The restart's own target misses while an older redirect is in flight
    for (int gap = 1; gap <= 3; gap++) begin
      restart_case($sformatf("restart_miss_g%0d_empty", gap), RESTART_MISPREDICT, gap, -1, 1'b1);
      restart_case($sformatf("restart_miss_g%0d_full1", gap), RESTART_MISPREDICT, gap, 1, 1'b1);
    end
    restart_case("restart_miss_fill_after_1_empty", RESTART_FILL_AFTER, 1, -1, 1'b1);

    // Two restarts back to back: quiet, behind a mispredict, the first one missing
    restart_case("twice_quiet", RESTART_TWICE, 0, -1);
    restart_case("twice_mispredict_g1", RESTART_TWICE, 1, -1);
    restart_case("twice_first_miss", RESTART_TWICE, 0, -1, 1'b1);

    list = "";
    foreach (restart_failed[i]) begin
      list = {list, " ", restart_failed[i]};
    end
    $display("INFO restart run: %0d cases, %0d with errors:%s", restart_cases_run, restart_failed.size(), list);
    if (restart_cases_run == 0 && restart_only != "list") begin
      fail($sformatf("no restart case named %s", restart_only));
    end
    restart_case_name = "end";
  endtask
