// =============================================================================
// tcf_model.sv  Reference model of guest path and translations
// =============================================================================

package tcf_model;

  import tcf_pkg::*;

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  int     error_count = 0;
  longint now_edge    = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) begin
      $display("BENCH FAIL: edge %0d: %s", now_edge, message);
    end
  endfunction

  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  // ---------------------------------------------------------------------------
  // Pseudo-random numbers, the same in every simulator
  // ---------------------------------------------------------------------------
  class tcf_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = (seed + 64'd1) * 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) begin
        state = 64'd1;
      end
      void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    // Inclusive range
    function int range(int low, int high);
      longint unsigned span;
      span = longint'(high - low + 1);
      return low + int'(next() % span);
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Guest program and its path
  // ---------------------------------------------------------------------------
  localparam int MAX_BLOCKS    = 2048;
  localparam int POLICY_FIXED  = 0;   // always exit `policy_parameter`
  localparam int POLICY_PERIOD = 1;   // exit 1 on every policy_parameter-th visit
  localparam int POLICY_RANDOM = 2;   // exit 1 with policy_parameter percent
  localparam int POLICY_DEPTH  = 3;   // exit 0 while the call depth is below policy_parameter
  localparam int POLICY_CYCLE  = 4;   // exit 1 on visits whose count modulo 8 is in policy_parameter's bit mask

  typedef struct packed {
    int block;
    int exit_taken;
    int kind;
    int target;
    int return_offset;
  } path_entry_t;

  class tcf_program;
    tcf_random       rng;

    // Blocks
    int              block_count;
    longint unsigned address      [MAX_BLOCKS];
    int              context_id   [MAX_BLOCKS];
    int              length       [MAX_BLOCKS];
    int              kind0        [MAX_BLOCKS];
    int              kind1        [MAX_BLOCKS];
    int              target0      [MAX_BLOCKS];
    int              target1      [MAX_BLOCKS];
    int              group0       [MAX_BLOCKS];
    int              group1       [MAX_BLOCKS];
    int              continuation [MAX_BLOCKS];
    int              policy       [MAX_BLOCKS];
    int              policy_parameter    [MAX_BLOCKS];
    int              visits       [MAX_BLOCKS];
    int              by_address   [longint unsigned];

    // Indirect target groups, stored flat
    int              group_member [$];
    int              group_start  [$];
    int              group_size   [$];
    int              group_next   [$];
    bit              group_random [$];

    // Path state at the end of the generated path
    path_entry_t     path         [$];
    int              current;
    int              call_stack   [$];
    int              return_fallback;

    function new(longint unsigned seed);
      rng             = new(seed ^ 64'h5A5A_0F0F_1234_8765);
      block_count     = 0;
      current         = 0;
      return_fallback = 0;
    endfunction

    // -------------------------------------------------------------------------
    // Construction
    // -------------------------------------------------------------------------
    function automatic int fold_index(longint unsigned guest, int context_value);
      return int'(set_index(guest, context_value[7:0]));
    endfunction

    function int add_at(longint unsigned guest, int context_value, int block_length);
      int id;
      id = block_count;
      if (id >= MAX_BLOCKS) begin
        fail("guest: too many blocks");
        return 0;
      end
      if (by_address.exists(guest)) begin
        fail($sformatf("guest: address %h used twice", guest));
      end
      block_count++;
      address[id]      = guest;
      context_id[id]   = context_value;
      length[id]       = block_length;
      kind0[id]        = KIND_DIRECT;
      kind1[id]        = KIND_DIRECT;
      target0[id]      = id;
      target1[id]      = id;
      group0[id]       = -1;
      group1[id]       = -1;
      continuation[id] = -1;
      policy[id]       = POLICY_FIXED;
      policy_parameter[id]    = 0;
      visits[id]       = 0;
      by_address[guest] = id;
      return id;
    endfunction

    // Address whose set index is `index` (bank in bit 8); -1 picks one in `bank`
    function longint unsigned address_for(int index, int bank, int context_value);
      longint unsigned guest;
      int              wanted;
      int              rest;
      wanted = (index >= 0) ? index : (bank * 256 + rng.range(0, 255));
      guest  = 0;
      while (guest == 0 || by_address.exists(guest)) begin
        guest = 64'h0000_7000_0000_0000 | (longint'(rng.range(1, 1 << 30)) << 12) | (longint'(rng.range(0, 7)) << 9);
        rest  = fold_index(guest, context_value);
        guest = guest | longint'((rest ^ wanted) & 511);
      end
      return guest;
    endfunction

    function int add_block(int bank, int index, int context_value = 1, int block_length = 0);
      int block_length_used;
      block_length_used = (block_length > 0) ? block_length : rng.range(1, 200);
      return add_at(address_for(index, bank, context_value), context_value, block_length_used);
    endfunction

    // Caller block placed below its continuation so that the return offset fits 12 bits
    function int add_caller(int continuation_block, int bank, int index);
      longint unsigned candidate;
      int              offset;
      int              tries;
      int              found;
      found = 0;
      tries = 0;
      candidate = 0;
      while (!found && tries < 100000) begin
        offset    = rng.range(16, 4080);
        candidate = address[continuation_block] - longint'(offset);
        tries++;
        found = 1;
        if (by_address.exists(candidate)) begin
          found = 0;
        end else if (index >= 0 && fold_index(candidate, context_id[continuation_block]) != index) begin
          found = 0;
        end else if (index < 0 && bank >= 0 && fold_index(candidate, context_id[continuation_block]) / 256 != bank) begin
          found = 0;
        end
      end
      if (!found) begin
        fail("program: no caller address found");
      end
      return add_at(candidate, context_id[continuation_block], rng.range(1, 200));
    endfunction

    function void set_exit(int block, int exit_index, int kind, int target);
      if (exit_index == 0) begin
        kind0[block]   = kind;
        target0[block] = target;
      end else begin
        kind1[block]   = kind;
        target1[block] = target;
      end
    endfunction

    function void set_call(int block, int exit_index, int callee, int continuation_block);
      set_exit(block, exit_index, KIND_CALL, callee);
      continuation[block] = continuation_block;
      if (address[continuation_block] - address[block] >= 64'd4096 || address[continuation_block] <= address[block]) begin
        fail("guest: continuation out of reach of the return offset");
      end
    endfunction

    function int add_group(int members[$], bit random_choice);
      int id;
      id = group_start.size();
      group_start.push_back(group_member.size());
      group_size.push_back(members.size());
      group_next.push_back(0);
      group_random.push_back(random_choice);
      foreach (members[i]) begin
        group_member.push_back(members[i]);
      end
      return id;
    endfunction

    function void set_indirect(int block, int exit_index, int group);
      if (exit_index == 0) begin
        kind0[block]  = KIND_INDIRECT;
        group0[block] = group;
      end else begin
        kind1[block]  = KIND_INDIRECT;
        group1[block] = group;
      end
    endfunction

    function void set_policy(int block, int policy_value, int parameter_value);
      policy[block]    = policy_value;
      policy_parameter[block] = parameter_value;
    endfunction

    function int exit_kind(int block, int exit_index);
      return (exit_index == 0) ? kind0[block] : kind1[block];
    endfunction

    function int kinds_word(int block);
      return (kind1[block] << 2) | kind0[block];
    endfunction

    function bit has_return(int block);
      return kind0[block] == KIND_RETURN || kind1[block] == KIND_RETURN;
    endfunction

    function int find(longint unsigned guest, int context_value);
      if (!by_address.exists(guest)) begin
        return -1;
      end
      if (context_id[by_address[guest]] != context_value) begin
        return -1;
      end
      return by_address[guest];
    endfunction

    function int pick_group(int group, bit advance);
      int chosen;
      if (group_random[group]) begin
        chosen = group_member[group_start[group] + rng.range(0, group_size[group] - 1)];
      end else begin
        chosen = group_member[group_start[group] + group_next[group]];
        if (advance) begin
          group_next[group] = (group_next[group] + 1) % group_size[group];
        end
      end
      return chosen;
    endfunction

    // -------------------------------------------------------------------------
    // Path generation
    // -------------------------------------------------------------------------
    function int choose_exit(int block);
      int count;
      count = visits[block];
      case (policy[block])
        POLICY_FIXED:  return policy_parameter[block];
        POLICY_PERIOD: return (policy_parameter[block] > 0 && (count % policy_parameter[block]) == policy_parameter[block] - 1) ? 1 : 0;
        POLICY_RANDOM: return rng.chance(policy_parameter[block]) ? 1 : 0;
        POLICY_DEPTH:  return (call_stack.size() < policy_parameter[block]) ? 0 : 1;
        POLICY_CYCLE:  return ((policy_parameter[block] >> (count % 8)) & 1) ? 1 : 0;
        default:       return 0;
      endcase
    endfunction

    function path_entry_t step();
      path_entry_t entry;
      int          block;
      int          exit_index;
      int          kind;
      int          target;
      int          group;
      block      = current;
      exit_index = choose_exit(block);
      visits[block]++;
      kind       = exit_kind(block, exit_index);
      group      = (exit_index == 0) ? group0[block] : group1[block];
      target     = (exit_index == 0) ? target0[block] : target1[block];
      entry.return_offset = 0;
      case (kind)
        KIND_INDIRECT: target = pick_group(group, 1'b1);
        KIND_CALL: begin
          call_stack.push_back(continuation[block]);
          entry.return_offset = int'(address[continuation[block]] - address[block]);
        end
        KIND_RETURN: begin
          if (call_stack.size() > 0) begin
            target = call_stack.pop_back();
          end else begin
            target = return_fallback;
          end
        end
        default: ;
      endcase
      entry.block      = block;
      entry.exit_taken = exit_index;
      entry.kind       = kind;
      entry.target     = target;
      current          = target;
      return entry;
    endfunction

    function path_entry_t at(int position);
      while (path.size() <= position) begin
        path.push_back(step());
      end
      return path[position];
    endfunction

    // Interrupt: the path continues at `block` from `position` on
    function void jump(int position, int block);
      while (path.size() > position) begin
        void'(path.pop_back());
      end
      current = block;
      call_stack.delete();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Translations kept by the translator, with the history that the
  // scoreboard needs to judge table contents from the ports
  // ---------------------------------------------------------------------------
  localparam int TOUCHES = 4;

  class tcf_translations;
    tcf_program      guest;

    // Versions of translations
    int              version_block       [$];
    longint unsigned version_host        [$];
    int              version_length      [$];
    int              version_reset_gen   [$];   // generation of its last insert, -1 none
    longint          version_insert_done [$];   // edge its last insert was complete, NEVER if not yet
    longint          version_retire_sent [$];
    longint          version_retire_done [$];
    int              host_version        [longint unsigned];
    int              block_version       [MAX_BLOCKS];
    longint unsigned next_host;

    // Records that wrote a block's entry: send edge and completion edge
    longint          touch_sent [MAX_BLOCKS][TOUCHES];
    longint          touch_done [MAX_BLOCKS][TOUCHES];
    int              touch_next [MAX_BLOCKS];

    // Table occupancy, for judging whether a target is certainly present
    int              set_distinct [512];
    bit              block_counted [MAX_BLOCKS];

    // Records sent and not yet known complete
    int              open_versions [$];
    int              open_retires  [$];
    int              open_touch_block [$];
    int              open_touch_slot  [$];
    int              reset_gen;

    function new(tcf_program program_handle);
      guest   = program_handle;
      next_host = 64'h0001_0000;
      reset_gen = 0;
      for (int block = 0; block < MAX_BLOCKS; block++) begin
        block_version[block] = -1;
        touch_next[block]    = 0;
        block_counted[block] = 1'b0;
        for (int slot = 0; slot < TOUCHES; slot++) begin
          touch_sent[block][slot] = NEVER;
          touch_done[block][slot] = NEVER;
        end
      end
      for (int set = 0; set < 512; set++) begin
        set_distinct[set] = 0;
      end
    endfunction

    function int new_version(int block);
      int id;
      id = version_block.size();
      version_block.push_back(block);
      version_host.push_back(next_host);
      version_length.push_back(guest.length[block]);
      version_reset_gen.push_back(-1);
      version_insert_done.push_back(NEVER);
      version_retire_sent.push_back(NEVER);
      version_retire_done.push_back(NEVER);
      host_version[next_host] = id;
      next_host = next_host + 64'd1 + longint'(guest.rng.range(0, 40));
      block_version[block] = id;
      return id;
    endfunction

    function int current_version(int block);
      if (block_version[block] < 0) begin
        return new_version(block);
      end
      return block_version[block];
    endfunction

    function int version_of_host(longint unsigned host);
      if (!host_version.exists(host)) begin
        return -1;
      end
      return host_version[host];
    endfunction

    function void touch(int block, longint edge_now);
      int slot;
      slot = touch_next[block];
      touch_next[block] = (slot + 1) % TOUCHES;
      touch_sent[block][slot] = edge_now;
      touch_done[block][slot] = NEVER;
      open_touch_block.push_back(block);
      open_touch_slot.push_back(slot);
    endfunction

    function void retire(int version, longint edge_now);
      if (version_retire_sent[version] == NEVER) begin
        version_retire_sent[version] = edge_now;
        open_retires.push_back(version);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Record events, at the edge where fill_valid is seen
    // -------------------------------------------------------------------------
    function void sent_insert(int version, longint edge_now);
      int block;
      int set;
      int old;
      block = version_block[version];
      old   = block_version[block];
      if (old >= 0 && old != version) begin
        retire(old, edge_now);
      end
      block_version[block]       = version;
      version_reset_gen[version] = reset_gen;
      version_insert_done[version] = NEVER;
      open_versions.push_back(version);
      touch(block, edge_now);
      set = guest.fold_index(guest.address[block], guest.context_id[block]);
      if (!block_counted[block]) begin
        block_counted[block] = 1'b1;
        set_distinct[set]++;
      end
    endfunction

    function void sent_invalidate_block(int block, longint edge_now);
      if (block_version[block] >= 0) begin
        retire(block_version[block], edge_now);
      end
      block_version[block] = -1;
      touch(block, edge_now);
    endfunction

    function void sent_invalidate_context(int context_value, longint edge_now);
      for (int block = 0; block < guest.block_count; block++) begin
        if (guest.context_id[block] == context_value) begin
          sent_invalidate_block(block, edge_now);
        end
      end
    endfunction

    function void sent_invalidate_all(longint edge_now);
      for (int block = 0; block < guest.block_count; block++) begin
        sent_invalidate_block(block, edge_now);
      end
    endfunction

    // Credits may come back in any order, so a record is known to be complete
    // only once no credit is outstanding
    function void all_complete(longint edge_now);
      foreach (open_versions[i]) begin
        if (version_reset_gen[open_versions[i]] == reset_gen) begin
          version_insert_done[open_versions[i]] = edge_now;
        end
      end
      foreach (open_retires[i]) begin
        version_retire_done[open_retires[i]] = edge_now;
      end
      foreach (open_touch_block[i]) begin
        if (touch_sent[open_touch_block[i]][open_touch_slot[i]] != NEVER) begin
          touch_done[open_touch_block[i]][open_touch_slot[i]] = edge_now;
        end
      end
      open_versions.delete();
      open_retires.delete();
      open_touch_block.delete();
      open_touch_slot.delete();
    endfunction

    // Core reset: the table is cleared and records in flight are lost
    function void core_reset();
      reset_gen++;
      open_versions.delete();
      open_retires.delete();
      open_touch_block.delete();
      open_touch_slot.delete();
      for (int block = 0; block < MAX_BLOCKS; block++) begin
        block_counted[block] = 1'b0;
      end
      for (int set = 0; set < 512; set++) begin
        set_distinct[set] = 0;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Questions of the scoreboard
    // -------------------------------------------------------------------------
    // The version was written since the last core reset and was not certainly
    // removed before `edge_seen`
    function bit usable(int version, longint edge_seen);
      if (version_reset_gen[version] != reset_gen) begin
        return 1'b0;
      end
      if (version_retire_done[version] < edge_seen) begin
        return 1'b0;
      end
      return 1'b1;
    endfunction

    // A record certainly rewrote the block's entry after `read_edge` and
    // before `resolution_edge`
    function bit rewritten_between(int block, longint read_edge, longint resolution_edge);
      for (int slot = 0; slot < TOUCHES; slot++) begin
        if (touch_sent[block][slot] != NEVER && touch_sent[block][slot] > read_edge &&
            touch_done[block][slot] < resolution_edge) begin
          return 1'b1;
        end
      end
      return 1'b0;
    endfunction

    // The block is certainly in the table at `edge_seen`
    function bit certainly_present(int block, longint edge_seen);
      int version;
      int set;
      version = block_version[block];
      if (version < 0) begin
        return 1'b0;
      end
      if (version_reset_gen[version] != reset_gen || version_insert_done[version] >= edge_seen) begin
        return 1'b0;
      end
      if (version_retire_sent[version] != NEVER) begin
        return 1'b0;
      end
      set = guest.fold_index(guest.address[block], guest.context_id[block]);
      return set_distinct[set] <= 4;
    endfunction
  endclass

endpackage
