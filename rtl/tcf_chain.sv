// =============================================================================
// tcf_chain.sv  Chain follower loop and exit choice
// =============================================================================

module tcf_chain
  import tcf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Data macros, all eight
  input  logic [7:0][127:0]           data_read_data,

  // Exit-table entry of the block being read
  input  logic                        exit_hit,
  input  logic                        exit_taken,

  // Return stack top
  input  logic                        stack_valid,
  input  logic                        stack_nonempty,
  input  pointer_t                    stack_pointer,

  // Registers
  input  logic [1:0]                  threshold,
  input  logic                        exit_table_enable,
  input  logic [REGION_BITS-1:0]      region,
  input  logic [EPOCH_BITS-1:0]       epoch,

  // Room for the next block
  input  logic [7:0]                  macro_free,
  input  logic                        fetch_space,
  input  logic [PRED_DEPTH-1:0]       pred_occupied,
  input  logic                        pred_free,
  input  logic [INDEX_BITS-1:0]       pred_free_index,

  // Flush and restart
  input  logic                        flush,
  input  logic                        restart_valid,
  input  pointer_t                    restart_pointer,
  input  logic                        history_restore,
  input  logic [HISTORY_BITS-1:0]     history_value,

  // Read launch, late in the cycle; active says early that a read may be
  // launched
  output logic                        active,
  output logic                        launch,
  output logic                        tight,
  output pointer_t                    launch_pointer,
  output logic [EXIT_INDEX_BITS-1:0]  launch_exit_index,
  output logic [EXIT_TAG_BITS-1:0]    launch_exit_tag,

  // Block read in this cycle
  output logic                        enq_valid,
  output logic [FETCH_ADDR_BITS-1:0]  enq_addr,
  output logic [LENGTH_BITS-1:0]      enq_length,
  output logic [SEQ_BITS-1:0]         enq_seq,
  output logic [1:0]                  enq_source,
  output logic                        enq_low_confidence,

  output logic                        issue_valid,
  output logic                        pred_write,
  output logic [INDEX_BITS-1:0]       pred_index,
  output pointer_t                    pred_pointer,
  output exit_use_t                   pred_exit,
  output logic [HISTORY_BITS-1:0]     pred_history,

  output logic                        stack_push,
  output return_link_t                stack_push_link,
  output logic                        stack_pop
);

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------
  // The read register holds the block whose data the macros show in this
  // cycle, the pending register a block that could not be launched yet.
  logic                       read_valid;
  pointer_t                   read_pointer;
  logic                       read_skip;
  logic [1:0]                 read_source;
  logic                       read_followed;
  logic [5:0]                 read_weights;
  logic [EXIT_INDEX_BITS-1:0] read_exit_index;
  logic [EXIT_TAG_BITS-1:0]   read_exit_tag;

  logic                       pending_valid;
  pointer_t                   pending_pointer;
  logic                       pending_skip;
  logic [1:0]                 pending_source;
  logic                       pending_followed;
  logic [5:0]                 pending_weights;

  logic [INDEX_BITS-1:0]      index;
  logic [HISTORY_BITS-1:0]    history;

  // ---------------------------------------------------------------------------
  // Word of the block being read
  // ---------------------------------------------------------------------------
  // One-hot macro selects are registered at the launch, one copy for the
  // loop fields and one for the rest, so that the read data passes a single
  // AND-OR and the selects see a small load.
  logic [BANKS*WAYS-1:0] loop_select;
  logic [BANKS*WAYS-1:0] block_select;
  data_word_t            loop_word;
  data_word_t            block_word;

  always_comb begin
    loop_word  = '0;
    block_word = '0;
    for (int macro = 0; macro < BANKS*WAYS; macro++) begin
      loop_word  = loop_word  | ({128{loop_select[macro]}}  & data_read_data[macro]);
      block_word = block_word | ({128{block_select[macro]}} & data_read_data[macro]);
    end
  end

  // ---------------------------------------------------------------------------
  // Exit choice
  // ---------------------------------------------------------------------------
  // An invalid link counts below every valid one. When both links are below
  // the threshold the exit-table counter decides, if its entry matches. The
  // next pointer and the stop condition are formed for both exits beside the
  // choice, which then only selects.
  logic [2:0] weight0;
  logic [2:0] weight1;
  logic       low0;
  logic       low1;
  logic       both_low;
  logic       table_decides;
  logic       exit_choice;
  pointer_t   exit_pointer [2];
  logic [1:0] exit_proceed;
  logic [1:0] exit_return;
  logic [1:0] exit_call;
  logic       is_return;
  logic       is_call;
  logic       proceed;
  pointer_t   data_pointer;

  assign weight0 = {loop_word.link0.valid, loop_word.link0.confidence};
  assign weight1 = {loop_word.link1.valid, loop_word.link1.confidence};

  function automatic logic below(input logic [2:0] weight, input logic [1:0] limit);
    return !weight[2] || (weight[1:0] < limit);
  endfunction

  assign low0 = below(weight0, threshold);
  assign low1 = below(weight1, threshold);

  assign both_low      = low0 && low1;
  assign table_decides = both_low && exit_table_enable && exit_hit;
  assign exit_choice   = table_decides ? exit_taken : (weight1 > weight0);

  always_comb begin
    for (int exit_number = 0; exit_number < 2; exit_number++) begin
      logic [1:0] kind;
      link_t      link;
      kind = (exit_number == 0) ? loop_word.kind0 : loop_word.kind1;
      link = (exit_number == 0) ? loop_word.link0 : loop_word.link1;
      exit_return[exit_number]  = kind == KIND_RETURN;
      exit_call[exit_number]    = kind == KIND_CALL;
      exit_pointer[exit_number] = exit_return[exit_number] ? stack_pointer : link.pointer;
      case (kind)
        KIND_RETURN:   exit_proceed[exit_number] = stack_valid;
        KIND_INDIRECT: exit_proceed[exit_number] = 1'b0;
        default:       exit_proceed[exit_number] = link.valid;
      endcase
    end
  end

  assign is_return    = exit_return[exit_choice];
  assign is_call      = exit_call[exit_choice];
  assign proceed      = exit_proceed[exit_choice];
  assign data_pointer = exit_pointer[exit_choice];

  // ---------------------------------------------------------------------------
  // Block in this cycle
  // ---------------------------------------------------------------------------
  // A block that finds no fetch-queue space is read again later, with no
  // effect now, because its word is gone after this cycle.
  logic                    fetch_stall;
  logic                    block_live;
  logic [HISTORY_BITS-1:0] history_next;

  assign fetch_stall  = read_valid && !read_skip && !fetch_space;
  assign block_live   = read_valid && !flush && !fetch_stall;
  assign history_next = {history[HISTORY_BITS-2:0], exit_choice};

  assign enq_valid          = block_live && !read_skip;
  assign enq_addr           = {region, block_word.host};
  assign enq_length         = block_word.length;
  assign enq_seq            = {epoch, index};
  assign enq_source         = read_source;
  // Whether the link followed was below the threshold is judged when the
  // block is issued, with the threshold of that cycle
  assign enq_low_confidence = read_followed && below(read_weights[2:0], threshold) && below(read_weights[5:3], threshold);

  assign issue_valid        = read_valid && !fetch_stall;
  assign pred_write         = block_live;
  assign pred_index         = index;
  assign pred_pointer       = read_pointer;
  assign pred_exit.used     = both_low && exit_table_enable;
  assign pred_exit.index    = read_exit_index;
  assign pred_exit.tag      = read_exit_tag;
  assign pred_history       = history;

  assign stack_push         = block_live && is_call;
  assign stack_push_link    = block_word.return_link;
  assign stack_pop          = block_live && is_return && stack_nonempty;

  // ---------------------------------------------------------------------------
  // Next block and launch
  // ---------------------------------------------------------------------------
  logic                    candidate_valid;
  pointer_t                candidate_pointer;
  logic                    candidate_skip;
  logic [1:0]              candidate_source;
  logic                    candidate_followed;
  logic [5:0]              candidate_weights;
  logic [HISTORY_BITS-1:0] candidate_history;
  logic [INDEX_BITS-1:0]   launch_index;
  logic                    queue_room;

  // Every source but the word read in this cycle comes from registers; the
  // late data pointer enters at the last multiplexer. A flush or restart of
  // this cycle reaches only the registers: the restart pointer waits in the
  // pending register for the next cycle, so the lookup's decisions stay off
  // the macro pins.
  logic                    use_data;
  logic                    redirect;
  logic                    early_valid;
  pointer_t                early_pointer;
  logic                    early_skip;
  logic [1:0]              early_source;
  logic                    early_followed;
  logic [5:0]              early_weights;

  assign use_data = read_valid && !fetch_stall;
  assign redirect = restart_valid || flush;

  always_comb begin
    if (fetch_stall) begin
      early_valid          = 1'b1;
      early_pointer        = read_pointer;
      early_skip           = 1'b0;
      early_source         = read_source;
      early_followed       = read_followed;
      early_weights        = read_weights;
    end else begin
      early_valid          = pending_valid;
      early_pointer        = pending_pointer;
      early_skip           = pending_skip;
      early_source         = pending_source;
      early_followed       = pending_followed;
      early_weights        = pending_weights;
    end
  end

  assign candidate_valid          = use_data ? proceed : early_valid;
  assign candidate_pointer        = use_data ? data_pointer : early_pointer;
  assign candidate_skip           = !use_data && early_skip;
  assign candidate_source         = use_data ? (is_return ? SOURCE_STACK : SOURCE_CHAIN) : early_source;
  assign candidate_followed       = use_data ? !is_return : early_followed;
  assign candidate_weights        = use_data ? {weight1, weight0} : early_weights;
  assign candidate_history        = use_data ? history_next : history;

  assign launch_index = block_live ? index + INDEX_BITS'(1) : index;

  // The chain waits for prediction entries, which only lookups free
  assign tight = pred_occupied[index + INDEX_BITS'(1)];

  // An entry freed in this cycle takes the block read in the next
  assign queue_room = !pred_occupied[launch_index]
                   || (pred_free && (pred_free_index == launch_index));

  // The macro is read whenever the chain has a candidate and the macro is
  // free; launch then says whether the block is used.
  assign active            = read_valid || pending_valid;
  assign launch            = !redirect && candidate_valid && queue_room && macro_free[{candidate_pointer.bank, candidate_pointer.way}];
  assign launch_pointer    = candidate_pointer;
  assign launch_exit_index = exit_index(candidate_pointer, candidate_history);
  assign launch_exit_tag   = exit_tag(candidate_pointer, candidate_history);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid    <= 1'b0;
      pending_valid <= 1'b0;
    end else begin
      read_valid    <= launch;
      pending_valid <= restart_valid || (!flush && candidate_valid && !launch);
    end
  end

  // The payload registers load every cycle; their valid bits say whether the
  // value is used. This keeps the late launch off their enables.
  always_ff @(posedge clk) begin
    loop_select         <= 8'(1) << {candidate_pointer.bank, candidate_pointer.way};
    block_select        <= 8'(1) << {candidate_pointer.bank, candidate_pointer.way};
    read_pointer        <= candidate_pointer;
    read_skip           <= candidate_skip;
    read_source         <= candidate_source;
    read_followed       <= candidate_followed;
    read_weights        <= candidate_weights;
    read_exit_index     <= launch_exit_index;
    read_exit_tag       <= launch_exit_tag;
  end

  always_ff @(posedge clk) begin
    if (restart_valid) begin
      pending_pointer        <= restart_pointer;
      pending_skip           <= 1'b1;
      pending_source         <= SOURCE_DEMAND;
      pending_followed       <= 1'b0;
      pending_weights        <= '0;
    end else begin
      pending_pointer        <= candidate_pointer;
      pending_skip           <= candidate_skip;
      pending_source         <= candidate_source;
      pending_followed       <= candidate_followed;
      pending_weights        <= candidate_weights;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      index <= '0;
    end else if (flush || restart_valid) begin
      index <= '0;
    end else if (block_live) begin
      index <= index + INDEX_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      history <= '0;
    end else if (history_restore) begin
      history <= history_value;
    end else if (block_live) begin
      history <= history_next;
    end
  end

endmodule
