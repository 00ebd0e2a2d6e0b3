// =============================================================================
// tcf_lookup.sv  Demand pipeline, prediction check, training, redirect
// =============================================================================

module tcf_lookup
  import tcf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,

  // Exit resolution port; out_enable is low while the port is held in reset
  input  logic                         out_enable,
  input  logic                         res_valid,
  output logic                         res_ready,
  input  logic [GUEST_BITS-1:0]        res_target,
  input  logic [CONTEXT_BITS-1:0]      res_context,
  input  logic [SEQ_BITS-1:0]          res_seq,
  input  logic                         res_exit,
  input  logic [1:0]                   res_kind,
  input  logic                         res_restart,
  input  logic [OFFSET_BITS-1:0]       res_return_offset,
  output logic                         res_confirm,
  output logic [SEQ_BITS-1:0]          res_confirm_seq,
  input  logic                         clear_busy,

  // Bank slots
  output logic                         demand_valid,
  output logic                         demand_bank,
  output logic [7:0]                   demand_set,
  input  logic                         demand_grant,
  input  logic                         demand_data_read,
  output logic [1:0]                   demand_data_possible,
  output logic                         demand_data_valid,
  output logic [2:0]                   demand_data_macro,
  output logic [7:0]                   demand_data_set,
  output logic                         writeback_valid,
  output pointer_t                     writeback_pointer,
  output logic [127:0]                 writeback_word,
  input  logic                         writeback_grant,
  output logic                         return_valid,
  output logic                         return_bank,
  output logic [7:0]                   return_set,
  input  logic                         return_grant,
  input  logic [7:0][63:0]             dir_read_data,
  input  logic [7:0][127:0]            data_read_data,

  // Shadow map
  output logic                         shadow_search_valid,
  output logic [GUEST_BITS-1:0]        shadow_search_target,
  output logic [CONTEXT_BITS-1:0]      shadow_search_context,
  input  logic                         shadow_hit,
  input  logic [HOST_BITS-1:0]         shadow_host,
  input  logic [LENGTH_BITS-1:0]       shadow_length,
  output logic                         shadow_insert_valid,
  output logic [GUEST_BITS-1:0]        shadow_insert_target,
  output logic [CONTEXT_BITS-1:0]      shadow_insert_context,
  output logic [HOST_BITS-1:0]         shadow_insert_host,
  output logic [LENGTH_BITS-1:0]       shadow_insert_length,

  // Prediction queue
  output logic [INDEX_BITS-1:0]        check_index,
  input  logic                         check_valid,
  input  checkpoint_t                  check_checkpoint,
  input  exit_use_t                    check_exit,
  input  logic                         next_valid,
  input  pointer_t                     next_pointer,
  input  logic                         next_stale,
  input  logic                         chain_block_valid,
  input  logic [INDEX_BITS-1:0]        chain_block_index,
  input  pointer_t                     chain_block_pointer,
  output logic                         pred_free,
  output logic [INDEX_BITS-1:0]        pred_free_index,

  // Misses
  output logic                         miss_allocate,
  output logic [GUEST_BITS-1:0]        miss_target,
  output logic [CONTEXT_BITS-1:0]      miss_context,
  output logic                         miss_redirect,
  output logic                         miss_chain_restart,
  output logic                         miss_insert_only,
  input  logic                         redirect_outstanding,
  input  logic [2:0]                   miss_free_count,
  input  logic                         answer_redirect,
  input  logic                         answer_chain_restart,

  // Fill writes
  input  write_report_t                report,
  input  logic                         insert_write,
  input  pointer_t                     insert_pointer,
  input  logic [127:0]                 insert_word,
  input  logic [GUEST_BITS-1:0]        insert_guest,
  input  logic [CONTEXT_BITS-1:0]      insert_context,

  // Flush and chain restart
  output logic                         flush,
  output logic [EPOCH_BITS-1:0]        epoch,
  output logic                         chain_restart,
  output pointer_t                     chain_pointer,
  output logic                         history_restore,
  output logic [HISTORY_BITS-1:0]      history_value,
  output logic                         restart_taken,
  output logic                         restart_hold,

  // Redirect block
  output logic                         redirect_valid,
  output logic [HOST_BITS-1:0]         redirect_host,
  output logic [LENGTH_BITS-1:0]       redirect_length,
  output logic [1:0]                   redirect_source,

  // Return stack
  output logic                         stack_restore,
  output logic [STACK_INDEX_BITS-1:0]  stack_restore_top,
  output logic [STACK_INDEX_BITS-1:0]  stack_restore_count,
  output return_link_t                 stack_restore_link,
  output logic                         stack_restore_push,
  output return_link_t                 stack_restore_push_link,
  output logic [GUEST_BITS-1:0]        stack_restore_push_guest,
  output logic                         stack_restore_pop,
  output logic                         stack_guest_write,
  output logic [STACK_INDEX_BITS-1:0]  stack_guest_index,
  output logic [GUEST_BITS-1:0]        stack_guest_value,
  output logic                         stack_pointer_write,
  output logic [STACK_INDEX_BITS-1:0]  stack_pointer_index,
  output logic [GUEST_BITS-1:0]        stack_pointer_guest,
  output pointer_t                     stack_pointer_value,

  // Exit-table training
  output logic                         train_valid,
  output logic [EXIT_INDEX_BITS-1:0]   train_index,
  output logic [EXIT_TAG_BITS-1:0]     train_tag,
  output logic                         train_exit,

  // Replacement touch
  output logic                         touch_valid,
  output logic [8:0]                   touch_set,
  output logic [1:0]                   touch_way,

  // Events
  output logic                         started,
  output logic                         event_parity_error,
  output logic                         event_dropped,
  output logic                         event_redirect,
  output logic                         event_shadow
);

  // ---------------------------------------------------------------------------
  // Word writes seen by the word registers
  // ---------------------------------------------------------------------------
  // Each register that holds a table word takes the newest pending write to
  // its pointer, so a write-back built from it never undoes an earlier one.
  typedef struct packed {
    logic         valid;
    pointer_t     pointer;
    logic [127:0] word;
  } word_write_t;

  function automatic logic [127:0] freshest(input pointer_t     pointer,
                                            input logic [127:0] word,
                                            input word_write_t  newest,
                                            input word_write_t  staged,
                                            input word_write_t  first,
                                            input word_write_t  second);
    if (newest.valid && (newest.pointer == pointer)) begin
      return newest.word;
    end else if (staged.valid && (staged.pointer == pointer)) begin
      return staged.word;
    end else if (first.valid && (first.pointer == pointer)) begin
      return first.word;
    end else if (second.valid && (second.pointer == pointer)) begin
      return second.word;
    end else begin
      return word;
    end
  endfunction

  function automatic logic [STACK_INDEX_BITS-1:0] stack_next_slot(input logic [STACK_INDEX_BITS-1:0] slot);
    return (slot == STACK_INDEX_BITS'(STACK_DEPTH - 1)) ? '0 : slot + STACK_INDEX_BITS'(1);
  endfunction

  word_write_t generate_write;
  word_write_t staged_write;
  word_write_t buffer_first;
  word_write_t buffer_second;

  // ---------------------------------------------------------------------------
  // Skid buffer and D0
  // ---------------------------------------------------------------------------
  // Three places in a ring: D0 is the place at the head, the other two are
  // the skid entries. Ready is registered from the occupancy after this
  // edge, so the skid entries take up a lookup that waits for its bank
  // without a gap in the transfers.
  localparam int QUEUE_DEPTH = 3;

  resolution_t incoming;
  resolution_t queue [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [1:0]  queue_count;
  logic        ready_q;
  logic        transfer;
  logic        d0_valid;
  resolution_t d0;
  logic        d0_advance;

  logic [1:0] count_next;

  assign count_next = queue_count - 2'(d0_advance) + 2'(transfer);

  function automatic logic [1:0] ring_next(input logic [1:0] place);
    return (place == 2'd2) ? 2'd0 : place + 2'd1;
  endfunction

  assign incoming.target        = res_target;
  assign incoming.context_id    = res_context;
  assign incoming.seq           = res_seq;
  assign incoming.exit_taken    = res_exit;
  assign incoming.kind          = res_kind;
  assign incoming.restart       = res_restart;
  assign incoming.return_offset = res_return_offset;

  assign res_ready = ready_q;
  assign transfer  = res_valid && ready_q && out_enable;
  assign d0_valid  = queue_count != '0;

  // D0 is a register of its own that always equals the head place, so that
  // the shadow search and the set index start straight from flip-flops. The
  // shadow map gets a copy of the key, and the set index is computed when a
  // resolution arrives, so that neither the key's load nor the hash lies
  // behind the late head select. The port data is written into the tail
  // place in every cycle in which the queue is not full, so the late
  // res_valid drives only a few flip-flops.
  logic [1:0]              head_next;
  logic [1:0]              count_after_pop;
  resolution_t             head_word;
  logic [8:0]              d0_index;
  logic [GUEST_BITS-1:0]   d0_search_target;
  logic [CONTEXT_BITS-1:0] d0_search_context;

  assign head_next       = d0_advance ? ring_next(queue_head) : queue_head;
  assign count_after_pop = queue_count - 2'(d0_advance);

  logic [8:0] incoming_index;
  logic [8:0] queue_index [QUEUE_DEPTH];
  logic [8:0] head_index;

  assign incoming_index = set_index(res_target, res_context);

  always_comb begin
    head_word  = queue[0];
    head_index = queue_index[0];
    for (int place = 1; place < QUEUE_DEPTH; place++) begin
      if (head_next == 2'(place)) begin
        head_word  = queue[place];
        head_index = queue_index[place];
      end
    end
    if (count_after_pop == '0) begin
      head_word  = incoming;
      head_index = incoming_index;
    end
  end

  always_ff @(posedge clk) begin
    d0                <= head_word;
    d0_index          <= head_index;
    d0_search_target  <= head_word.target;
    d0_search_context <= head_word.context_id;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head  <= '0;
      queue_tail  <= '0;
      queue_count <= '0;
      ready_q     <= 1'b0;
    end else begin
      queue_head <= head_next;
      if (transfer) begin
        queue_tail <= ring_next(queue_tail);
      end
      queue_count <= count_next;
      ready_q     <= (count_next != 2'(QUEUE_DEPTH)) && !clear_busy;
    end
  end

  always_ff @(posedge clk) begin
    for (int place = 0; place < QUEUE_DEPTH; place++) begin
      if ((queue_tail == 2'(place)) && (queue_count != 2'(QUEUE_DEPTH))) begin
        queue[place]       <= incoming;
        queue_index[place] <= incoming_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // D1: set index, shadow search, bank request
  // ---------------------------------------------------------------------------
  // A lookup is issued only while every lookup in flight that may still miss
  // can get a miss slot, so the stages after D1 never wait; a lookup that
  // already hit in D2 needs none. A resolution that is sure to be dropped
  // needs no bank slot: the epoch only moves forward, so one that is old now
  // is still old in D3.
  logic       d1_valid;
  logic       d2_valid;
  logic       d1_doomed;
  logic       d2_doomed;
  logic       d2_hit;
  logic [2:0] in_flight;
  logic       issue_ok;
  logic       d0_doomed;

  assign in_flight = 3'(d1_valid && !d1_doomed) + 3'(d2_valid && !d2_doomed && !d2_hit) + 3'd1;
  assign issue_ok  = miss_free_count >= in_flight;
  assign d0_doomed = !d0.restart && (!started || (d0.seq[SEQ_BITS-1:INDEX_BITS] != epoch));

  assign demand_valid = d0_valid && issue_ok && !d0_doomed;
  assign demand_bank  = d0_index[8];
  assign demand_set   = d0_index[7:0];
  assign d0_advance   = d0_valid && (d0_doomed || (issue_ok && demand_grant));

  assign shadow_search_valid   = d0_valid && (d0.kind == KIND_INDIRECT) && !d0.restart;
  assign shadow_search_target  = d0_search_target;
  assign shadow_search_context = d0_search_context;

  resolution_t d1;
  logic        d1_bank;
  logic [7:0]  d1_set;

  always_ff @(posedge clk) begin
    if (reset) begin
      d1_valid <= 1'b0;
    end else begin
      d1_valid <= d0_advance;
    end
  end

  always_ff @(posedge clk) begin
    d1        <= d0;
    d1_bank   <= d0_index[8];
    d1_set    <= d0_index[7:0];
    d1_doomed <= d0_doomed;
  end

  // ---------------------------------------------------------------------------
  // Restarts in flight
  // ---------------------------------------------------------------------------
  // A restart overrides every older redirect from its transfer on. While a
  // restart waits in the queue or D1, the decision in D3, a shadow redirect
  // and a fill neither flush nor redirect, and the fetch queue takes no
  // block, so the restart's own redirect block is the next one offered.
  logic [2:0] restart_count;
  logic [2:0] restart_count_next;

  assign restart_taken      = transfer && res_restart;
  assign restart_count_next = restart_count + 3'(restart_taken) - 3'(d1_valid && d1.restart);

  always_ff @(posedge clk) begin
    if (reset) begin
      restart_count <= '0;
      restart_hold  <= 1'b0;
    end else begin
      restart_count <= restart_count_next;
      restart_hold  <= restart_count_next != '0;
    end
  end

  // ---------------------------------------------------------------------------
  // D2: tag compare, word select, prediction read
  // ---------------------------------------------------------------------------
  dir_word_t    way_word [WAYS];
  logic [3:0]   way_hit;
  logic         lookup_hit;
  logic [1:0]   lookup_way;
  pointer_t     lookup_pointer;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_word[way] = dir_word_t'(dir_read_data[{d1_bank, 2'(way)}]);
      way_hit[way]  = way_word[way].valid
                   && (way_word[way].tag == guest_tag(d1.target))
                   && (way_word[way].context_id == d1.context_id);
    end
  end

  always_comb begin
    lookup_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_hit[way]) begin
        lookup_way = 2'(way);
      end
    end
  end

  assign lookup_hit     = |way_hit && !d1_doomed;
  assign lookup_pointer = '{bank: d1_bank, set: d1_set, way: lookup_way};

  // A lookup whose data macros were taken in D1 reads the hit way at the end
  // of D2 and has its word in D3. A lookup behind a redirecting miss only
  // looks up and uses no word, so it skips that read and leaves the macro to
  // the chain. Not while a restart is on hold, because the fill may then end
  // the miss without a flush and the lookup would decide with authority. A
  // restart in D1 is on hold itself, so it always reads its word.
  logic         d1_data_read;
  logic         d1_word_needed;
  logic [127:0] lookup_word;

  always_ff @(posedge clk) begin
    d1_data_read <= demand_data_read;
  end

  assign d1_word_needed       = !redirect_outstanding || restart_hold;
  assign demand_data_possible = (d1_valid && !d1_data_read && d1_word_needed) ? (d1_bank ? 2'b10 : 2'b01) : 2'b00;
  assign demand_data_valid    = d1_valid && lookup_hit && !d1_data_read && d1_word_needed;
  assign demand_data_macro = {d1_bank, lookup_way};
  assign demand_data_set   = d1_set;
  assign lookup_word       = freshest(lookup_pointer, data_read_data[{d1_bank, lookup_way}],
                                      generate_write, staged_write, buffer_first, buffer_second);

  // Entry of the resolved block and of the block after it. The block that the
  // chain issues in this cycle counts as issued.
  logic     chain_next_now;
  logic     read_next_valid;
  pointer_t read_next_pointer;
  logic     read_next_stale;

  assign check_index    = d1.seq[INDEX_BITS-1:0];
  assign chain_next_now = chain_block_valid && (chain_block_index == check_index + INDEX_BITS'(1));

  assign read_next_valid   = next_valid || chain_next_now;
  assign read_next_pointer = chain_next_now ? chain_block_pointer : next_pointer;
  assign read_next_stale   = chain_next_now ? report_hits(report, chain_block_pointer)
                                            : (next_stale || report_hits(report, next_pointer));

  resolution_t            d2;
  logic [127:0]           d2_read_word;
  logic                   d2_fallback;
  logic                   d2_word_read;
  pointer_t               d2_pointer;
  logic                   d2_stale;
  logic                   d2_shadow_done;
  logic                   d2_check_valid;
  checkpoint_t            d2_checkpoint;
  exit_use_t              d2_exit;
  logic                   d2_next_valid;
  pointer_t               d2_next_pointer;
  logic                   d2_next_stale;
  logic                   shadow_redirect;

  always_ff @(posedge clk) begin
    if (reset) begin
      d2_valid       <= 1'b0;
      d2_shadow_done <= 1'b0;
    end else begin
      d2_valid       <= d1_valid;
      d2_shadow_done <= shadow_redirect;
    end
  end

  always_ff @(posedge clk) begin
    d2              <= d1;
    d2_read_word    <= lookup_word;
    d2_fallback     <= demand_data_valid;
    d2_word_read    <= d1_data_read || d1_word_needed;
    d2_doomed       <= d1_doomed;
    d2_hit          <= lookup_hit;
    d2_pointer      <= lookup_pointer;
    d2_stale        <= report_hits(report, lookup_pointer);
    d2_check_valid  <= check_valid;
    d2_checkpoint   <= check_checkpoint;
    d2_exit         <= check_exit;
    d2_next_valid   <= read_next_valid;
    d2_next_pointer <= read_next_pointer;
    d2_next_stale   <= read_next_stale;
  end

  // ---------------------------------------------------------------------------
  // D3: classification
  // ---------------------------------------------------------------------------
  logic       fill_flush;
  logic       restart_now;
  logic       restart_lead;
  logic       killed;
  logic       epoch_match;
  logic       dropped;
  logic       active;
  logic       lookup_only;
  logic       authoritative;
  logic       shadow_after;
  logic       hit_fresh;
  logic       chain_next_late;
  logic       following_valid;
  pointer_t   following_pointer;
  logic       following_stale;
  logic       prediction_right;
  logic       confirm;
  logic       redirect_now;
  logic       miss_redirect_now;
  logic       flush_demand;
  logic [127:0] d2_word;
  data_word_t   d2_data;

  assign d2_word = d2_fallback ? data_read_data[{d2_pointer.bank, d2_pointer.way}] : d2_read_word;
  assign d2_data = data_word_t'(d2_word);

  // A restart overrides the redirect of a fill in the same cycle. Only the
  // last restart in flight flushes.
  assign restart_now  = d2_valid && d2.restart;
  assign restart_lead = restart_now && !restart_hold;
  assign fill_flush   = insert_write && answer_redirect && !restart_now && !restart_hold;

  assign killed        = fill_flush && !d2.restart;
  assign epoch_match   = d2.seq[SEQ_BITS-1:INDEX_BITS] == epoch;
  assign shadow_after  = d2_valid && d2_shadow_done;
  assign dropped       = d2_valid && !d2.restart && !d2_shadow_done
                      && (d2_doomed || killed || !started || !epoch_match);
  assign active        = d2_valid && !d2.restart && !d2_shadow_done
                      && !d2_doomed && !killed && started && epoch_match;
  assign lookup_only   = active && redirect_outstanding;
  assign authoritative = active && !redirect_outstanding;

  assign hit_fresh = d2_hit && !d2_stale && !report_hits(report, d2_pointer);

  // The chain block of this cycle and table writes of this cycle
  assign chain_next_late   = chain_block_valid && (chain_block_index == d2.seq[INDEX_BITS-1:0] + INDEX_BITS'(1));
  assign following_valid   = d2_next_valid || chain_next_late;
  assign following_pointer = chain_next_late ? chain_block_pointer : d2_next_pointer;
  assign following_stale   = chain_next_late ? report_hits(report, chain_block_pointer)
                                             : (d2_next_stale || report_hits(report, d2_next_pointer));

  assign prediction_right  = following_valid && (following_pointer == d2_pointer) && !following_stale;
  assign confirm           = authoritative && hit_fresh && prediction_right;
  assign redirect_now      = authoritative && !restart_hold && d2_hit && !confirm;
  assign miss_redirect_now = authoritative && !restart_hold && !d2_hit;
  assign flush_demand      = redirect_now || restart_lead;

  assign pred_free       = active;
  assign pred_free_index = d2.seq[INDEX_BITS-1:0];

  // ---------------------------------------------------------------------------
  // Shadow redirect in D2
  // ---------------------------------------------------------------------------
  // An indirect resolution that hits in the shadow map redirects one stage
  // before a table hit could. An older resolution that flushes or sends a
  // redirecting miss in this cycle cancels it.
  assign shadow_redirect = d1_valid
                        && !d1.restart
                        && !d1_doomed
                        && started
                        && (d1.seq[SEQ_BITS-1:INDEX_BITS] == epoch)
                        && !redirect_outstanding
                        && (d1.kind == KIND_INDIRECT)
                        && shadow_hit
                        && !restart_hold
                        && !flush_demand
                        && !fill_flush
                        && !miss_redirect_now;

  // ---------------------------------------------------------------------------
  // Misses
  // ---------------------------------------------------------------------------
  // After a shadow redirect the table lookup of the same resolution sends an
  // insert-only request that restarts the chain when it is written.
  assign miss_allocate      = !d2_hit && (lookup_only || authoritative || restart_now || shadow_after);
  assign miss_target        = d2.target;
  assign miss_context       = d2.context_id;
  assign miss_redirect      = miss_redirect_now || restart_lead;
  assign miss_chain_restart = shadow_after;

  // ---------------------------------------------------------------------------
  // Held source word and training
  // ---------------------------------------------------------------------------
  logic                    held_valid;
  pointer_t                held_pointer;
  logic [GUEST_BITS-1:0]   held_guest;
  logic [CONTEXT_BITS-1:0] held_context;
  logic [127:0]            held_word;
  logic [SEQ_BITS-1:0]     held_seq;
  data_word_t              held_data;
  logic                    held_match;
  logic [GUEST_BITS-1:0]   return_guest;
  logic                    trains;

  assign held_data    = data_word_t'(held_word);
  assign held_match   = held_valid && (held_seq == d2.seq) && !report_hits(report, held_pointer);
  assign return_guest = held_guest + GUEST_BITS'(d2.return_offset);
  assign trains       = authoritative || shadow_after;

  link_t      old_link;
  logic [1:0] old_kind;
  link_t      new_link;
  data_word_t trained;
  logic       train_change;
  logic       train_write;

  assign old_link = d2.exit_taken ? held_data.link1 : held_data.link0;
  assign old_kind = d2.exit_taken ? held_data.kind1 : held_data.kind0;

  // The chain takes a return exit's target from the return stack, never from
  // its link, so a return exit keeps its first pointer and every return
  // counts as a repeat. Otherwise a block with several callers would write
  // back a new pointer on each return.
  logic link_repeat;

  assign link_repeat = old_link.valid
                    && ((old_link.pointer == d2_pointer)
                        || ((old_kind == KIND_RETURN) && (d2.kind == KIND_RETURN)));

  always_comb begin
    new_link.pointer = link_repeat ? old_link.pointer : d2_pointer;
    new_link.valid   = 1'b1;
    if (link_repeat) begin
      new_link.confidence = (old_link.confidence == 2'd3) ? 2'd3 : old_link.confidence + 2'd1;
    end else begin
      new_link.confidence = 2'd1;
    end
  end

  // Parity follows the changed fields only
  always_comb begin
    trained = held_data;
    if (d2.exit_taken) begin
      trained.link1 = new_link;
      trained.kind1 = d2.kind;
    end else begin
      trained.link0 = new_link;
      trained.kind0 = d2.kind;
    end
    trained.parity = held_data.parity ^ (^old_link) ^ (^old_kind) ^ (^new_link) ^ (^d2.kind);
  end

  assign train_change = (old_link != new_link) || (old_kind != d2.kind);
  assign train_write  = trains && hit_fresh && held_match && train_change;

  // ---------------------------------------------------------------------------
  // Return-address lookup
  // ---------------------------------------------------------------------------
  // A call resolution looks up its return address in a spare directory slot
  // and writes the pointer found into the calling block's return link.
  typedef enum logic [2:0] {
    RETURN_IDLE    = 3'd0,
    RETURN_INDEX   = 3'd1,
    RETURN_REQUEST = 3'd2,
    RETURN_COMPARE = 3'd3,
    RETURN_WRITE   = 3'd4
  } return_state_t;

  return_state_t               return_state;
  pointer_t                    return_block;
  logic [127:0]                return_word;
  logic [GUEST_BITS-1:0]       return_address;
  logic [CONTEXT_BITS-1:0]     return_context;
  logic [STACK_INDEX_BITS-1:0] return_slot;
  pointer_t                    return_found;
  logic [8:0]                  return_index;
  logic                        return_start;
  logic                        return_abort;
  logic [3:0]                  return_way_hit;
  logic [1:0]                  return_way;
  dir_word_t                   return_dir [WAYS];
  data_word_t                  return_linked;
  logic                        return_change;
  logic                        return_write;

  assign return_start = (return_state == RETURN_IDLE)
                     && authoritative
                     && (d2.kind == KIND_CALL)
                     && held_match;
  assign return_abort = report_hits(report, return_block);
  // The set index of the return address gets a cycle of its own
  always_ff @(posedge clk) begin
    if (return_state == RETURN_INDEX) begin
      return_index <= set_index(return_address, return_context);
    end
  end

  assign return_valid = return_state == RETURN_REQUEST;
  assign return_bank  = return_index[8];
  assign return_set   = return_index[7:0];

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      return_dir[way]     = dir_word_t'(dir_read_data[{return_index[8], 2'(way)}]);
      return_way_hit[way] = return_dir[way].valid
                         && (return_dir[way].tag == guest_tag(return_address))
                         && (return_dir[way].context_id == return_context);
    end
  end

  always_comb begin
    return_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (return_way_hit[way]) begin
        return_way = 2'(way);
      end
    end
  end

  data_word_t   return_old;
  return_link_t return_new_link;

  assign return_old      = data_word_t'(return_word);
  assign return_new_link = '{pointer: return_found, valid: 1'b1};

  always_comb begin
    return_linked             = return_old;
    return_linked.return_link = return_new_link;
    return_linked.parity      = return_old.parity ^ (^return_old.return_link) ^ (^return_new_link);
  end

  assign return_change = return_old.return_link != return_new_link;
  assign return_write  = (return_state == RETURN_WRITE) && !train_write && return_change && !return_abort;

  always_ff @(posedge clk) begin
    if (reset) begin
      return_state <= RETURN_IDLE;
    end else begin
      case (return_state)
        RETURN_IDLE: begin
          if (return_start) begin
            return_state <= RETURN_INDEX;
          end
        end
        RETURN_INDEX: begin
          return_state <= return_abort ? RETURN_IDLE : RETURN_REQUEST;
        end
        RETURN_REQUEST: begin
          if (return_abort) begin
            return_state <= RETURN_IDLE;
          end else if (return_grant) begin
            return_state <= RETURN_COMPARE;
          end
        end
        RETURN_COMPARE: begin
          if (return_abort || !(|return_way_hit)) begin
            return_state <= RETURN_IDLE;
          end else begin
            return_state <= RETURN_WRITE;
          end
        end
        default: begin
          if (return_abort || !train_write) begin
            return_state <= RETURN_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (return_start) begin
      return_block   <= held_pointer;
      return_word    <= train_write ? trained : held_word;
      return_address <= return_guest;
      return_context <= held_context;
      return_slot    <= stack_next_slot(d2_checkpoint.stack_top);
    end else begin
      return_word <= freshest(return_block, return_word, generate_write, staged_write, buffer_first, buffer_second);
    end
  end

  always_ff @(posedge clk) begin
    if (return_state == RETURN_COMPARE) begin
      return_found <= '{bank: return_index[8], set: return_index[7:0], way: return_way};
    end
  end

  assign stack_pointer_write = (return_state == RETURN_WRITE) && !train_write && !return_abort;
  assign stack_pointer_index = return_slot;
  assign stack_pointer_guest = return_address;
  assign stack_pointer_value = return_found;

  // ---------------------------------------------------------------------------
  // Write-back path: stage register, then a two-entry buffer
  // ---------------------------------------------------------------------------
  // Training has the one write port; a return-link write waits for a cycle
  // without training. The stage register keeps the classification off the
  // buffer's inputs. A write that finds the buffer full is dropped, because
  // training is a hint. A fill of the same pointer cancels a write.
  assign generate_write.valid   = train_write || return_write;
  assign generate_write.pointer = train_write ? held_pointer : return_block;
  assign generate_write.word    = train_write ? trained : return_linked;

  always_ff @(posedge clk) begin
    if (reset) begin
      staged_write.valid <= 1'b0;
    end else begin
      staged_write.valid <= generate_write.valid && !report_hits(report, generate_write.pointer);
    end
  end

  always_ff @(posedge clk) begin
    staged_write.pointer <= generate_write.pointer;
    staged_write.word    <= generate_write.word;
  end

  logic        keep_first;
  logic        keep_second;
  logic        merge_first;
  logic        merge_second;
  logic        append;
  word_write_t first_next;
  word_write_t second_next;

  assign merge_first  = staged_write.valid && buffer_first.valid && (buffer_first.pointer == staged_write.pointer);
  assign merge_second = staged_write.valid && buffer_second.valid && (buffer_second.pointer == staged_write.pointer);

  assign keep_first  = buffer_first.valid
                    && !report_hits(report, buffer_first.pointer)
                    && (!writeback_grant || merge_first);
  assign keep_second = buffer_second.valid && !report_hits(report, buffer_second.pointer);
  assign append      = staged_write.valid
                    && !merge_first
                    && !merge_second
                    && !report_hits(report, staged_write.pointer);

  always_comb begin
    word_write_t kept_first;
    word_write_t kept_second;

    kept_first        = buffer_first;
    kept_first.valid  = keep_first;
    kept_second       = buffer_second;
    kept_second.valid = keep_second;
    if (merge_first) begin
      kept_first.word = staged_write.word;
    end
    if (merge_second) begin
      kept_second.word = staged_write.word;
    end

    first_next  = '0;
    second_next = '0;
    if (kept_first.valid) begin
      first_next = kept_first;
      if (kept_second.valid) begin
        second_next = kept_second;
      end else if (append) begin
        second_next = staged_write;
      end
    end else if (kept_second.valid) begin
      first_next = kept_second;
      if (append) begin
        second_next = staged_write;
      end
    end else if (append) begin
      first_next = staged_write;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_first.valid  <= 1'b0;
      buffer_second.valid <= 1'b0;
    end else begin
      buffer_first.valid  <= first_next.valid;
      buffer_second.valid <= second_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    buffer_first.pointer  <= first_next.pointer;
    buffer_first.word     <= first_next.word;
    buffer_second.pointer <= second_next.pointer;
    buffer_second.word    <= second_next.word;
  end

  assign writeback_valid   = buffer_first.valid;
  assign writeback_pointer = buffer_first.pointer;
  assign writeback_word    = buffer_first.word;

  // ---------------------------------------------------------------------------
  // Restore state for a flush
  // ---------------------------------------------------------------------------
  // The resolved block's checkpoint and its own exit effect: a call pushes
  // the block's return link, a return pops.
  typedef struct packed {
    logic                  empty;
    checkpoint_t           checkpoint;
    logic [1:0]            kind;
    logic                  exit_taken;
    return_link_t          push_link;
    logic [GUEST_BITS-1:0] push_guest;
  } restore_t;

  restore_t demand_restore;
  restore_t shadow_restore;
  restore_t miss_restore;
  restore_t act_restore;

  assign demand_restore.empty      = restart_now;
  assign demand_restore.checkpoint = d2_checkpoint;
  assign demand_restore.kind       = d2.kind;
  assign demand_restore.exit_taken = d2.exit_taken;
  assign demand_restore.push_link  = held_match ? held_data.return_link : '0;
  assign demand_restore.push_guest = return_guest;

  assign shadow_restore.empty      = 1'b0;
  assign shadow_restore.checkpoint = check_checkpoint;
  assign shadow_restore.kind       = d1.kind;
  assign shadow_restore.exit_taken = d1.exit_taken;
  assign shadow_restore.push_link  = '0;
  assign shadow_restore.push_guest = '0;

  always_ff @(posedge clk) begin
    if (miss_redirect_now || restart_lead) begin
      miss_restore <= demand_restore;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush actions
  // ---------------------------------------------------------------------------
  // Three sources, at most one in a cycle: a demand redirect or restart in
  // D3, the fill that answers the redirecting miss, and a shadow redirect in
  // D2. The fill cannot meet a demand redirect, since no resolution is
  // authoritative while a redirecting miss is outstanding, and either of them
  // cancels the younger shadow redirect.
  data_word_t insert_data;

  assign insert_data = data_word_t'(insert_word);
  assign flush       = flush_demand || fill_flush || shadow_redirect;

  always_comb begin
    if (flush_demand) begin
      act_restore = demand_restore;
    end else if (fill_flush) begin
      act_restore = miss_restore;
    end else begin
      act_restore = shadow_restore;
    end
  end

  always_comb begin
    redirect_valid  = 1'b0;
    redirect_host   = d2_data.host;
    redirect_length = d2_data.length;
    redirect_source = SOURCE_DEMAND;
    if (flush_demand) begin
      redirect_valid = d2_hit;
    end else if (fill_flush) begin
      redirect_valid  = 1'b1;
      redirect_host   = insert_data.host;
      redirect_length = insert_data.length;
    end else if (shadow_redirect) begin
      redirect_valid  = 1'b1;
      redirect_host   = shadow_host;
      redirect_length = shadow_length;
      redirect_source = SOURCE_SHADOW;
    end
  end

  // A stale hit redirects from the word it read and leaves the chain stopped
  always_comb begin
    chain_restart = 1'b0;
    chain_pointer = d2_pointer;
    if (flush_demand) begin
      chain_restart = hit_fresh;
    end else if (fill_flush || (insert_write && answer_chain_restart)) begin
      chain_restart = 1'b1;
      chain_pointer = insert_pointer;
    end else if (shadow_after) begin
      chain_restart = hit_fresh;
    end
  end

  // Return stack and history restore
  assign stack_restore            = flush;
  assign stack_restore_top        = act_restore.empty ? '0 : act_restore.checkpoint.stack_top;
  assign stack_restore_count      = act_restore.empty ? '0 : act_restore.checkpoint.stack_count;
  assign stack_restore_link       = act_restore.empty ? '0 : act_restore.checkpoint.stack_link;
  assign stack_restore_push       = !act_restore.empty && (act_restore.kind == KIND_CALL);
  assign stack_restore_push_link  = act_restore.push_link;
  assign stack_restore_push_guest = act_restore.push_guest;
  assign stack_restore_pop        = !act_restore.empty && (act_restore.kind == KIND_RETURN);

  assign history_restore = flush;
  assign history_value   = act_restore.empty
                         ? '0
                         : {act_restore.checkpoint.history[HISTORY_BITS-2:0], act_restore.exit_taken};

  // Every flush makes the other misses insert-only; a miss sent in the same
  // cycle keeps its own flags
  assign miss_insert_only = flush;

  // Guest return address into the entry that the chain pushed for the call
  assign stack_guest_write = authoritative && !redirect_now && (d2.kind == KIND_CALL) && held_match;
  assign stack_guest_index = stack_next_slot(d2_checkpoint.stack_top);
  assign stack_guest_value = return_guest;

  // ---------------------------------------------------------------------------
  // Epoch, started and confirm
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch   <= '0;
      started <= 1'b0;
    end else begin
      epoch <= epoch + EPOCH_BITS'(flush);
      if (restart_now) begin
        started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_confirm <= 1'b0;
    end else begin
      res_confirm <= confirm;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_confirm_seq <= '0;
    end else if (confirm) begin
      res_confirm_seq <= d2.seq;
    end
  end

  // ---------------------------------------------------------------------------
  // Held source word update
  // ---------------------------------------------------------------------------
  logic d3_load;

  assign d3_load = authoritative || restart_now || shadow_after;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (d3_load) begin
      held_valid <= hit_fresh && !restart_hold;
    end else if (fill_flush) begin
      held_valid <= 1'b1;
    end else if (report_hits(report, held_pointer)) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (d3_load) begin
      held_pointer <= d2_pointer;
      held_guest   <= d2.target;
      held_context <= d2.context_id;
      held_word    <= freshest(d2_pointer, d2_word, generate_write, staged_write, buffer_first, buffer_second);
    end else if (fill_flush) begin
      held_pointer <= insert_pointer;
      held_guest   <= insert_guest;
      held_context <= insert_context;
      held_word    <= insert_word;
    end else begin
      held_word <= freshest(held_pointer, held_word, generate_write, staged_write, buffer_first, buffer_second);
    end
  end

  // The block after a confirmed one has the next index. A demand or fill
  // flush starts the new epoch at index 0; after a shadow redirect the table
  // lookup of the same resolution loads the word of index 0.
  always_ff @(posedge clk) begin
    if (reset) begin
      held_seq <= '0;
    end else if (flush_demand || fill_flush) begin
      held_seq <= {epoch + EPOCH_BITS'(1), INDEX_BITS'(0)};
    end else if (shadow_after) begin
      held_seq <= {epoch, INDEX_BITS'(0)};
    end else if (confirm) begin
      held_seq <= {d2.seq[SEQ_BITS-1:INDEX_BITS], d2.seq[INDEX_BITS-1:0] + INDEX_BITS'(1)};
    end
  end

  // ---------------------------------------------------------------------------
  // Exit-table training, shadow insert, replacement touch
  // ---------------------------------------------------------------------------
  assign train_valid = trains && d2_check_valid && d2_exit.used;
  assign train_index = d2_exit.index;
  assign train_tag   = d2_exit.tag;
  assign train_exit  = d2.exit_taken;

  assign shadow_insert_valid   = trains && (d2.kind == KIND_INDIRECT) && hit_fresh;
  assign shadow_insert_target  = d2.target;
  assign shadow_insert_context = d2.context_id;
  assign shadow_insert_host    = d2_data.host;
  assign shadow_insert_length  = d2_data.length;

  assign touch_valid = (active || restart_now || shadow_after) && hit_fresh;
  assign touch_set   = {d2_pointer.bank, d2_pointer.set};
  assign touch_way   = d2_pointer.way;

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  // Registered, so that the counters behind them start from flip-flops
  always_ff @(posedge clk) begin
    if (reset) begin
      event_parity_error <= 1'b0;
      event_dropped      <= 1'b0;
      event_redirect     <= 1'b0;
      event_shadow       <= 1'b0;
    end else begin
      event_parity_error <= d2_valid && d2_hit && d2_word_read && (data_parity(d2_data) != d2_data.parity);
      event_dropped      <= dropped;
      event_redirect     <= redirect_valid;
      event_shadow       <= shadow_redirect;
    end
  end

endmodule
