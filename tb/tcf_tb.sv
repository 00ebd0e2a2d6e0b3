// =============================================================================
// tcf_tb.sv  Closed-loop testbench of the fetch unit
// =============================================================================

`timescale 1ns/1ps

module tcf_tb;

  import tcf_pkg::*;
  import tcf_model::*;

  // ===========================================================================
  // Clocks
  // ===========================================================================
  logic clk     = 1'b0;
  logic reg_clk = 1'b0;
  real  period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The register clock starts out of phase so that its edges seldom meet clk's
  initial begin
    #1.3;
    forever begin
      #2.5;
      reg_clk = ~reg_clk;
    end
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================
  logic        rst_n;
  logic        reg_rst_n;
  logic        res_valid;
  logic        res_ready;
  logic [63:0] res_target;
  logic [7:0]  res_context;
  logic [7:0]  res_seq;
  logic        res_exit;
  logic [1:0]  res_kind;
  logic        res_restart;
  logic [11:0] res_return_offset;
  logic        res_confirm;
  logic [7:0]  res_confirm_seq;
  logic        fetch_valid;
  logic        fetch_ready;
  logic [43:0] fetch_addr;
  logic [7:0]  fetch_length;
  logic [7:0]  fetch_seq;
  logic        fetch_redirect;
  logic [1:0]  fetch_source;
  logic        fetch_low_confidence;
  logic        fill_valid;
  logic        fill_credit;
  logic [63:0] fill_guest;
  logic [7:0]  fill_context;
  logic [31:0] fill_host;
  logic [7:0]  fill_length;
  logic [3:0]  fill_kinds;
  logic [13:0] fill_link0;
  logic [13:0] fill_link1;
  logic [11:0] fill_return_link;
  logic [7:0]  fill_tag;
  logic [1:0]  fill_op;
  logic [25:0] fill_reserved;
  logic        miss_valid;
  logic        miss_ready;
  logic [63:0] miss_target;
  logic [7:0]  miss_context;
  logic [7:0]  miss_tag;
  logic        reg_req;
  logic        reg_write;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  tcf dut (.*);

  // ===========================================================================
  // Run settings
  // ===========================================================================
  string            test_name;
  longint unsigned  seed;
  tcf_random        rng;
  tcf_program       guest;
  tcf_translations  translations;

  // Back end
  int   backend_latency     = 6;     // cycles from fetch transfer to run
  int   backend_run_percent = 100;   // chance to run a block in a cycle
  int   resolution_gap_percent = 0;  // chance to leave res_valid low
  bit   backend_lazy        = 1'b0;  // run old-epoch blocks instead of discarding them
  bit   backend_hold        = 1'b0;  // run nothing
  int   wrong_targets [$];           // targets of the next wrong-path resolutions
  int   stale_per_redirect  = 0;     // old-epoch resolutions sent after each redirect block
  int   stale_after_reset   = 0;     // resolutions before the restart after a core reset
  int   fetch_ready_percent = 100;
  int   hold_before_block   = -1;    // hold the back end when this block is next to run
  int   restart_after_block = -1;    // restart right behind the resolution of this block
  int   restart_delay       = 1;
  int   restart_target      = -1;
  int   restart_countdown   = -1;
  int   restart_gap_block   = -1;    // block whose resolution the next restart is timed against
  int   restart_gap         = -1;
  int   pause_after_block   = -1;    // hold the back end for pause_cycles after this block's resolution
  int   pause_cycles        = 0;
  int   pause_left          = 0;
  int   fetch_stall_left    = 0;

  // Translator
  int   answer_delay_min    = 8;
  int   answer_delay_max    = 30;
  int   duplicate_percent   = 0;
  int   miss_ready_percent  = 100;
  bit   answers_held        = 1'b0;

  // Watchdog
  bit     traffic_on        = 1'b0;
  int     watchdog_cycles   = 3000;
  longint edge_limit        = 400000;

  // ===========================================================================
  // Records of the engine
  // ===========================================================================
  typedef struct {
    int              seq;
    longint unsigned target;
    int              context_value;
    int              exit_taken;
    int              kind;
    bit              restart;
    int              return_offset;
    int              block;
    int              position;
    bit              measure;
    longint          transfer_edge;
    bit              dropped;
    bit              live;        // certainly not dropped
    bit              confirmed;
  } resolution_t;

  typedef struct {
    int              seq;
    longint unsigned host;
    int              region;
    int              length;
    bit              redirect;
    int              source;
    bit              low_confidence;
    int              version;
    int              block;
    longint          offer_edge;
    longint          take_edge;
    longint          cause_edge;
    bit              committed;
    int              position;
  } fetched_t;

  localparam int RECORD_INSERT  = 0;
  localparam int RECORD_INV     = 1;
  localparam int RECORD_INV_CTX = 2;
  localparam int RECORD_INV_ALL = 3;

  typedef struct {
    int     op;
    int     block;
    int     version;
    bit     new_version;
    int     context_value;
    int     tag;
    bit     answer;
    bit     overrun;
    bit     foreign;
    longint due;
  } record_t;

  typedef struct {
    longint unsigned target;
    int              context_value;
    int              tag;
    longint          offer_edge;
    bit              answered;
  } miss_t;

  // ===========================================================================
  // Engine state
  // ===========================================================================
  longint      edge_number = 0;
  bit          bench_enabled = 1'b0;

  // Core reset model, from the specification's two-stage synchroniser
  bit          reset_stage1 = 1'b1;
  bit          reset_stage2 = 1'b1;
  bit          core_low = 1'b0;
  bit          core_low_next = 1'b0;
  bit          core_was_low = 1'b0;
  longint      first_free_edge = -1;
  int          startup_pulses  = 4;
  longint      reset_effect_edge = -1;
  int          core_resets = 0;
  bit          core_reset_seen = 1'b0;

  // Register-port reset model
  bit          reg_stage1 = 1'b1;
  bit          reg_stage2 = 1'b1;
  bit          reg_low = 1'b0;

  // Back end
  fetched_t    fetch_queue [$];
  fetched_t    epoch_blocks [$];
  resolution_t resolution_queue [$];
  resolution_t resolution_offer;
  bit          offer_valid = 1'b0;
  resolution_t resolution_log [$];
  bit          backend_in_reset = 1'b1;
  bit          awaiting_restart = 1'b0;
  int          restart_block = 0;
  int          current_epoch = -1;
  int          speculative_position = 0;
  bit          speculative_wrong = 1'b0;
  int          committed_position = 0;
  bit          pending_commit = 1'b0;
  int          pending_commit_seq = 0;
  longint      pending_commit_edge = 0;
  longint      last_commit_edge = 0;
  longint      commits = 0;
  int          stale_to_send = 0;

  // Fetch observation
  bit          fetch_pending = 1'b0;
  fetched_t    fetch_offer;
  bit          seen_redirect = 1'b0;
  int          last_fetch_epoch = 0;
  int          last_fetch_index = 0;
  int          last_fetch_block = 0;
  int          last_redirect_epoch = 0;
  longint      last_redirect_edge = 0;
  longint      last_cause_edge = 0;
  longint      last_stall_edge = -100;
  longint      last_fill_edge = -100;
  longint      last_not_ready_edge = -100;
  longint      last_credit_edge = 0;
  int          epoch_offered = 0;
  int          epoch_resolved = 0;

  // Miss observation
  bit          miss_pending = 1'b0;
  miss_t       open_misses [$];
  longint      last_miss_edge = -100;

  // Translator
  bit          translator_in_reset = 1'b1;
  int          credits = 0;
  int          in_flight = 0;
  record_t     answer_queue [$];
  record_t     own_queue [$];
  record_t     fill_current;
  bit          fill_driven = 1'b0;
  bit          overrun_request = 1'b0;

  // Counters that bound the register values, cleared by a core reset
  longint      count_resolutions = 0;
  longint      count_dropped = 0;
  longint      count_live = 0;
  longint      count_redirects = 0;
  longint      count_redirect_blocks = 0;
  longint      count_misses = 0;
  longint      count_shadow = 0;
  longint      event_edges [$];
  bit          restart_seen = 1'b0;
  longint      first_ready_edge = -1;
  longint      first_fill_edge = -1;
  longint      restart_latency = -1;

  // Register values over time (-1 stands for either value)
  longint      control_edges [$];
  int          control_values [$];
  longint      region_edges [$];
  int          region_values [$];
  longint      overrun_edges [$];
  int          overrun_values [$];
  longint      busy_edges [$];
  int          busy_values [$];
  longint      started_edges [$];
  int          started_values [$];
  int          region_now = 0;
  bit          clear_pending = 1'b0;

  // Measurements
  bit          measuring = 1'b0;
  longint      measure_edges = 0;
  longint      measure_resolutions = 0;
  longint      measure_chain = 0;
  longint      measure_blocks = 0;
  longint      measure_redirects = 0;
  bit          measuring_latency = 1'b0;
  int          latency_worst = -1;
  int          latency_samples = 0;
  int          demand_latency_min = 1000;
  int          demand_latency_max = -1;
  int          shadow_latency_min = 1000;
  int          shadow_latency_max = -1;
  int          shadow_redirects_seen = 0;
  int          demand_redirects_seen = 0;
  longint      source_count [4] = '{0, 0, 0, 0};
  longint      low_confidence_count = 0;
  longint      offers_total = 0;
  int          miss_count_for [longint unsigned];
  longint      answer_seen_edge [int];
  int          redirects_to [int];
  longint      count_confirms = 0;
  longint      ready_low_edges = 0;
  bit          foreign_request = 1'b0;
  int          foreign_block = 0;
  int          foreign_tag = 0;
  int          foreign_context = 0;
  int          preset_link0 [int];   // initial link of exit 0 in a block's inserts, else none
  int          preset_link1 [int];   // initial link of exit 1 in a block's inserts, else none

  // ===========================================================================
  // Utility functions
  // ===========================================================================
  function automatic int epoch_of(int seq);
    return (seq >> 5) & 7;
  endfunction

  function automatic int index_of(int seq);
    return seq & 31;
  endfunction

  function automatic void log_value(ref longint edges [$], ref int values [$], input longint edge_at, input int value);
    edges.push_back(edge_at);
    values.push_back(value);
    while (edges.size() > 64) begin
      void'(edges.pop_front());
      void'(values.pop_front());
    end
  endfunction

  // The value read was in effect somewhere in [from_edge, to_edge]
  function automatic bit value_allowed(ref longint edges [$], ref int values [$], input longint from_edge,
                                       input longint to_edge, input int value);
    int     in_effect;
    longint effect_edge;
    in_effect   = -2;
    effect_edge = -1000000;
    foreach (edges[i]) begin
      if (edges[i] <= from_edge && edges[i] >= effect_edge) begin
        in_effect   = values[i];
        effect_edge = edges[i];
      end
    end
    if (in_effect == -1 || in_effect == value) begin
      return 1'b1;
    end
    foreach (edges[i]) begin
      if (edges[i] > from_edge && edges[i] <= to_edge && (values[i] == -1 || values[i] == value)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Some CONTROL value in effect in [from_edge, to_edge] has the shadow map enabled
  function automatic bit shadow_may_be_on(longint from_edge, longint to_edge);
    for (int value = 8; value < 16; value++) begin
      if (value_allowed(control_edges, control_values, from_edge, to_edge, value)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit threshold_may_be_above_zero(longint from_edge, longint to_edge);
    for (int value = 0; value < 16; value++) begin
      if ((value & 3) != 0 && value_allowed(control_edges, control_values, from_edge, to_edge, value)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int recent_events(longint before_edge);
    int count;
    count = 0;
    foreach (event_edges[i]) begin
      if (event_edges[i] > before_edge - 16) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic void note_event();
    event_edges.push_back(edge_number);
    while (event_edges.size() > 0 && event_edges[0] < edge_number - 64) begin
      void'(event_edges.pop_front());
    end
  endfunction

  // ===========================================================================
  // Translator model
  // ===========================================================================
  function automatic void translator_reset();
    translator_in_reset = 1'b1;
    credits   = 0;
    in_flight = 0;
    answer_queue.delete();
    own_queue.delete();
    open_misses.delete();
  endfunction

  function automatic void schedule_insert(int block, int delay = 0);
    record_t record;
    record = '{op: RECORD_INSERT, block: block, version: -1, new_version: 1'b0, context_value: 0,
               tag: rng.range(0, 255), answer: 1'b0, overrun: 1'b0, foreign: 1'b0, due: edge_number + delay};
    own_queue.push_back(record);
  endfunction

  function automatic void schedule_update(int block, int delay = 0);
    record_t record;
    record = '{op: RECORD_INSERT, block: block, version: -1, new_version: 1'b1, context_value: 0,
               tag: rng.range(0, 255), answer: 1'b0, overrun: 1'b0, foreign: 1'b0, due: edge_number + delay};
    own_queue.push_back(record);
  endfunction

  function automatic void schedule_invalidate(int op, int block, int context_value, int delay = 0);
    record_t record;
    record = '{op: op, block: block, version: -1, new_version: 1'b0, context_value: context_value,
               tag: rng.range(0, 255), answer: 1'b0, overrun: 1'b0, foreign: 1'b0, due: edge_number + delay};
    own_queue.push_back(record);
  endfunction

  function automatic void schedule_answer(int block, int tag, int delay);
    record_t record;
    record = '{op: RECORD_INSERT, block: block, version: -1, new_version: 1'b0, context_value: 0,
               tag: tag, answer: 1'b1, overrun: 1'b0, foreign: 1'b0, due: edge_number + delay};
    answer_queue.push_back(record);
  endfunction

  function automatic void insert_all();
    for (int block = 0; block < guest.block_count; block++) begin
      schedule_insert(block);
    end
  endfunction

  // Pick the next record and drive it for one cycle
  function automatic void translator_step();
    int chosen;
    fill_driven = 1'b0;
    if (translator_in_reset) begin
      return;
    end
    if (overrun_request && credits == 0) begin
      overrun_request = 1'b0;
      fill_current = '{op: RECORD_INSERT, block: rng.range(0, guest.block_count - 1), version: -1,
                       new_version: 1'b0, context_value: 0, tag: rng.range(0, 255), answer: 1'b0,
                       overrun: 1'b1, foreign: 1'b0, due: edge_number};
      fill_driven = 1'b1;
      return;
    end
    if (credits == 0) begin
      return;
    end
    if (foreign_request) begin
      foreign_request = 1'b0;
      fill_current = '{op: RECORD_INSERT, block: foreign_block, version: -1, new_version: 1'b0,
                       context_value: foreign_context, tag: foreign_tag, answer: 1'b0, overrun: 1'b1, foreign: 1'b1,
                       due: edge_number};
      credits--;
      fill_driven = 1'b1;
      return;
    end
    chosen = -1;
    if (!answers_held) begin
      foreach (answer_queue[i]) begin
        if (chosen < 0 && answer_queue[i].due <= edge_number) begin
          chosen = i;
        end
      end
    end
    if (chosen >= 0) begin
      fill_current = answer_queue[chosen];
      answer_queue.delete(chosen);
    end else if (own_queue.size() > 0 && own_queue[0].due <= edge_number) begin
      fill_current = own_queue.pop_front();
    end else begin
      return;
    end
    if (fill_current.op == RECORD_INSERT) begin
      if (fill_current.new_version) begin
        fill_current.version = translations.new_version(fill_current.block);
      end else begin
        fill_current.version = translations.current_version(fill_current.block);
      end
    end
    credits--;
    fill_driven = 1'b1;
  endfunction

  // The record driven last cycle is seen by the block at this edge
  function automatic void on_fill_seen();
    record_t record;
    record = fill_current;
    last_fill_edge = edge_number;
    note_event();
    // A record seen after rst_n fell is lost with the reset, and so is its credit
    if (translator_in_reset) begin
      return;
    end
    if (first_fill_edge < 0 && first_free_edge > reset_effect_edge) begin
      first_fill_edge = edge_number;
    end
    if (record.foreign) begin
      in_flight++;
      return;
    end
    if (record.overrun) begin
      log_value(overrun_edges, overrun_values, edge_number, -1);
      log_value(overrun_edges, overrun_values, edge_number + 6, 1);
      return;
    end
    in_flight++;

    // A walk of all 256 sets gets its own allowance in the fill watchdog, after
    // the walks queued before it
    if (record.op == RECORD_INV_CTX || record.op == RECORD_INV_ALL) begin
      if (last_credit_edge < edge_number) begin
        last_credit_edge = edge_number;
      end
      last_credit_edge = last_credit_edge + 800;
    end
    case (record.op)
      RECORD_INSERT:  translations.sent_insert(record.version, edge_number);
      RECORD_INV:     translations.sent_invalidate_block(record.block, edge_number);
      RECORD_INV_CTX: translations.sent_invalidate_context(record.context_value, edge_number);
      default:        translations.sent_invalidate_all(edge_number);
    endcase
    if (record.answer) begin
      answer_seen_edge[record.block] = edge_number;
      foreach (open_misses[i]) begin
        if (open_misses[i].tag == record.tag && !open_misses[i].answered) begin
          open_misses[i].answered = 1'b1;
        end
      end
      while (open_misses.size() > 0 && open_misses[0].answered) begin
        void'(open_misses.pop_front());
      end
    end
  endfunction

  function automatic void on_credit();
    // The translator's end is reset with rst_n, so pulses of the last cycles before the block's own reset are lost
    if (translator_in_reset) begin
      return;
    end
    if (startup_pulses < 4) begin
      if (edge_number != first_free_edge + startup_pulses) begin
        fail($sformatf("start-up credit %0d at edge %0d, expected in cycle %0d out of reset",
                       startup_pulses, edge_number, startup_pulses + 1));
      end
      startup_pulses++;
      credits++;
      return;
    end
    if (in_flight == 0) begin
      fail("fill_credit with no record outstanding");
      return;
    end
    in_flight--;
    credits++;
    last_credit_edge = edge_number;
    if (in_flight == 0) begin
      translations.all_complete(edge_number);
    end
  endfunction

  // ===========================================================================
  // Back end model
  // ===========================================================================
  function automatic void backend_reset();
    backend_in_reset = 1'b1;
    fetch_queue.delete();
    epoch_blocks.delete();
    resolution_queue.delete();
    awaiting_restart = 1'b0;
    pending_commit   = 1'b0;
    current_epoch    = -1;
  endfunction

  function automatic resolution_t make_resolution(int block, int seq);
    resolution_t resolution;
    resolution = '{seq: seq, target: 0, context_value: 0, exit_taken: 0, kind: 0, restart: 1'b0,
                   return_offset: rng.range(0, 4095), block: block, position: -1, measure: 1'b0,
                   transfer_edge: 0, dropped: 1'b0, live: 1'b0, confirmed: 1'b0};
    return resolution;
  endfunction

  // Resolution of a block that the guest really runs at `position`
  function automatic resolution_t correct_resolution(int block, int seq, int position);
    resolution_t resolution;
    path_entry_t entry;
    entry      = guest.at(position);
    resolution = make_resolution(block, seq);
    resolution.target        = guest.address[entry.target];
    resolution.context_value = guest.context_id[entry.target];
    resolution.exit_taken    = entry.exit_taken;
    resolution.kind          = entry.kind;
    resolution.position      = position;
    resolution.measure       = (entry.exit_taken == 1) && (guest.policy[block] == POLICY_PERIOD);
    if (entry.kind == KIND_CALL) begin
      resolution.return_offset = entry.return_offset;
    end
    return resolution;
  endfunction

  // Resolution of a block off the guest's path: any of its own exits
  function automatic resolution_t wrong_resolution(int block, int seq);
    resolution_t resolution;
    int          exit_index;
    int          kind;
    int          target;
    resolution = make_resolution(block, seq);
    exit_index = rng.range(0, 1);
    kind       = guest.exit_kind(block, exit_index);
    target     = (exit_index == 0) ? guest.target0[block] : guest.target1[block];
    if (kind == KIND_INDIRECT) begin
      target = guest.pick_group((exit_index == 0) ? guest.group0[block] : guest.group1[block], 1'b0);
    end else if (kind == KIND_RETURN) begin
      target = rng.range(0, guest.block_count - 1);
    end
    if (wrong_targets.size() > 0) begin
      target     = wrong_targets.pop_front();
      kind       = KIND_DIRECT;
      exit_index = 0;
    end
    resolution.target        = guest.address[target];
    resolution.context_value = guest.context_id[target];
    resolution.exit_taken    = exit_index;
    resolution.kind          = kind;
    return resolution;
  endfunction

  function automatic resolution_t restart_resolution(int block);
    resolution_t resolution;
    resolution = make_resolution(block, rng.range(0, 255));
    resolution.target        = guest.address[block];
    resolution.context_value = guest.context_id[block];
    resolution.restart       = 1'b1;
    resolution.kind          = KIND_DIRECT;
    return resolution;
  endfunction

  // Redirect the back end itself to `block`; the path goes on from there
  function automatic void send_restart(int block, bit new_path, bit keep_queue = 1'b0);
    if (new_path) begin
      guest.jump(committed_position, block);
    end
    fetch_queue.delete();
    epoch_blocks.delete();
    if (!keep_queue) begin
      resolution_queue.delete();
    end
    pending_commit   = 1'b0;
    awaiting_restart = 1'b1;
    restart_block    = block;
    resolution_queue.push_back(restart_resolution(block));
  endfunction

  function automatic void commit_block(int slot, longint resolution_edge);
    fetched_t    block_record;
    path_entry_t entry;
    block_record = epoch_blocks[slot];
    if (slot > 0 && !epoch_blocks[slot - 1].committed) begin
      fail($sformatf("commit of seq %02h before its predecessor", block_record.seq));
    end
    entry = guest.at(committed_position);
    if (block_record.block != entry.block) begin
      fail($sformatf("committed path diverges at position %0d: expected guest %h, got guest %h (seq %02h, host %h)",
                     committed_position, guest.address[entry.block], guest.address[block_record.block],
                     block_record.seq, block_record.host));
    end
    if (!translations.usable(block_record.version, resolution_edge)) begin
      fail($sformatf("committed block at host %h is a translation removed or written before the core reset (version %0d, generation %0d of %0d, removed at edge %0d, resolution at edge %0d, seq %02h)",
                     block_record.host, block_record.version, translations.version_reset_gen[block_record.version],
                     translations.reset_gen, translations.version_retire_done[block_record.version], resolution_edge,
                     block_record.seq));
    end
    if (!block_record.redirect && translations.rewritten_between(block_record.block, block_record.offer_edge, resolution_edge)) begin
      fail($sformatf("seq %02h confirmed although its entry was rewritten after it was read", block_record.seq));
    end
    epoch_blocks[slot].committed = 1'b1;
    committed_position++;
    commits++;
    last_commit_edge = edge_number;
  endfunction

  // A redirect block is committed when it runs; any other block when res_confirm
  // arrives for its predecessor's resolution. Both go through commit_block.
  function automatic void run_block(fetched_t block_record);
    resolution_t resolution;
    path_entry_t entry;
    int          slot;
    if (awaiting_restart) begin
      if (block_record.redirect && block_record.block == restart_block) begin
        awaiting_restart = 1'b0;
      end else begin
        return;
      end
    end
    if (block_record.redirect) begin
      if (pending_commit) begin
        fail($sformatf("block seq %02h was confirmed but never delivered", pending_commit_seq));
        pending_commit = 1'b0;
      end
      current_epoch = epoch_of(block_record.seq);
      epoch_blocks.delete();
      speculative_position = committed_position;
      speculative_wrong    = 1'b0;
      block_record.position = speculative_position;
      epoch_blocks.push_back(block_record);
      commit_block(0, block_record.cause_edge);
      resolution = correct_resolution(block_record.block, block_record.seq, speculative_position);
      speculative_position++;
      resolution_queue.push_back(resolution);
      for (int i = 0; i < stale_per_redirect; i++) begin
        resolution = wrong_resolution(rng.range(0, guest.block_count - 1), 0);
        resolution.seq = (((block_record.seq >> 5) + rng.range(1, 7)) % 8) * 32 + rng.range(0, 31);
        resolution_queue.push_front(resolution);
      end
      return;
    end
    if (epoch_of(block_record.seq) != current_epoch) begin
      resolution_queue.push_back(wrong_resolution(block_record.block, block_record.seq));
      return;
    end
    entry = guest.at(speculative_position);
    if (!speculative_wrong && block_record.block == entry.block) begin
      block_record.position = speculative_position;
      resolution = correct_resolution(block_record.block, block_record.seq, speculative_position);
      speculative_position++;
    end else begin
      speculative_wrong = 1'b1;
      resolution = wrong_resolution(block_record.block, block_record.seq);
    end
    epoch_blocks.push_back(block_record);
    slot = epoch_blocks.size() - 1;
    resolution_queue.push_back(resolution);
    if (pause_after_block >= 0 && block_record.block == pause_after_block && resolution.position >= 0) begin
      pause_after_block = -1;
      pause_left        = pause_cycles;
    end
    if (restart_after_block >= 0 && block_record.block == restart_after_block && resolution.position >= 0) begin
      restart_after_block = -1;
      restart_countdown   = restart_delay - 1;
    end
    if (pending_commit && pending_commit_seq == block_record.seq) begin
      pending_commit = 1'b0;
      commit_block(slot, pending_commit_edge);
    end
  endfunction

  function automatic void backend_step();
    if (restart_countdown == 0) begin
      restart_countdown = -1;
      send_restart(restart_target, 1'b1, 1'b1);
    end else if (restart_countdown > 0) begin
      restart_countdown--;
    end
    if (backend_in_reset || backend_hold) begin
      return;
    end
    if (pause_left > 0) begin
      pause_left--;
      return;
    end
    if (hold_before_block >= 0 && fetch_queue.size() > 0 && fetch_queue[0].block == hold_before_block &&
        !awaiting_restart) begin
      hold_before_block = -1;
      backend_hold      = 1'b1;
      return;
    end
    if (resolution_queue.size() >= 2) begin
      return;
    end
    if (fetch_queue.size() == 0) begin
      return;
    end
    if (edge_number < fetch_queue[0].take_edge + backend_latency) begin
      return;
    end
    if (!rng.chance(backend_run_percent)) begin
      return;
    end
    run_block(fetch_queue.pop_front());

    // Keep the last committed block and those after it
    while (epoch_blocks.size() > 1 && epoch_blocks[0].committed && epoch_blocks[1].committed) begin
      void'(epoch_blocks.pop_front());
    end
  endfunction

  // ===========================================================================
  // Resolution port
  // ===========================================================================
  function automatic int find_resolution(int seq);
    for (int i = resolution_log.size() - 1; i >= 0; i--) begin
      if (!resolution_log[i].restart && resolution_log[i].seq == seq) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic void mark_live(int slot);
    if (!resolution_log[slot].live) begin
      resolution_log[slot].live = 1'b1;
      count_live++;
    end
  endfunction

  function automatic void on_resolution_transfer();
    resolution_t resolution;
    resolution = resolution_offer;
    resolution.transfer_edge = edge_number;
    offer_valid = 1'b0;
    count_resolutions++;
    note_event();
    if (resolution.restart && restart_gap_block >= 0) begin
      restart_gap = -1;
      for (int i = resolution_log.size() - 1; i >= 0 && restart_gap < 0; i--) begin
        if (resolution_log[i].block == restart_gap_block && resolution_log[i].position >= 0 && !resolution_log[i].restart) begin
          restart_gap = int'(edge_number - resolution_log[i].transfer_edge);
        end
      end
      restart_gap_block = -1;
    end
    if (resolution.restart && !restart_seen && stale_after_reset == 0 && edge_number != first_ready_edge) begin
      fail($sformatf("restart after reset transferred at edge %0d, res_ready first high at %0d", edge_number,
                     first_ready_edge));
    end
    if (resolution.restart) begin
      restart_seen = 1'b1;
      resolution.live = 1'b1;
      count_live++;
      log_value(started_edges, started_values, edge_number, -1);
      log_value(started_edges, started_values, edge_number + 8, 1);
    end else if (!restart_seen) begin
      resolution.dropped = 1'b1;
    end else if (seen_redirect && epoch_of(resolution.seq) != last_redirect_epoch) begin
      resolution.dropped = 1'b1;
    end
    if (resolution.dropped) begin
      count_dropped++;
    end
    if (resolution.seq >= 0 && epoch_of(resolution.seq) == last_redirect_epoch && !resolution.restart) begin
      epoch_resolved++;
    end
    if (measuring) begin
      measure_resolutions++;
    end
    resolution_log.push_back(resolution);
    while (resolution_log.size() > 3000) begin
      void'(resolution_log.pop_front());
    end
  endfunction

  function automatic void on_confirm(int seq);
    int slot;
    int found;
    slot = find_resolution(seq);
    if (slot < 0) begin
      fail($sformatf("res_confirm for seq %02h, which no resolution carried", seq));
      return;
    end
    if (resolution_log[slot].dropped) begin
      fail($sformatf("res_confirm for seq %02h, a resolution that must be dropped", seq));
      return;
    end
    if (resolution_log[slot].confirmed) begin
      fail($sformatf("second res_confirm for seq %02h", seq));
      return;
    end
    resolution_log[slot].confirmed = 1'b1;
    count_confirms++;
    mark_live(slot);
    if (backend_in_reset || awaiting_restart) begin
      return;
    end
    if (epoch_of(seq) != current_epoch) begin
      fail($sformatf("res_confirm for seq %02h of an epoch the back end has left", seq));
      return;
    end
    found = -1;
    foreach (epoch_blocks[i]) begin
      if (epoch_blocks[i].committed) begin
        found = i;
      end
    end
    if (found < 0 || epoch_blocks[found].seq != seq) begin
      fail($sformatf("res_confirm for seq %02h, but the last committed block is seq %02h", seq,
                     (found < 0) ? -1 : epoch_blocks[found].seq));
      return;
    end
    if (found + 1 < epoch_blocks.size()) begin
      commit_block(found + 1, resolution_log[slot].transfer_edge);
    end else begin
      if (pending_commit) begin
        fail("two confirms wait for undelivered blocks");
      end
      pending_commit      = 1'b1;
      pending_commit_seq  = (seq & 8'hE0) | ((seq + 1) & 31);
      pending_commit_edge = resolution_log[slot].transfer_edge;
    end
  endfunction

  // ===========================================================================
  // Fetch port
  // ===========================================================================
  // Earliest resolution since the last redirect that targets the block
  function automatic int find_cause(int block, bit indirect_only, output int candidates);
    int first;
    first      = -1;
    candidates = 0;
    for (int i = resolution_log.size() - 1; i >= 0 && resolution_log[i].transfer_edge > last_cause_edge; i--) begin
      if (resolution_log[i].transfer_edge < edge_number &&
          !resolution_log[i].dropped && resolution_log[i].target == guest.address[block] &&
          resolution_log[i].context_value == guest.context_id[block] &&
          (!indirect_only || resolution_log[i].kind == KIND_INDIRECT)) begin
        candidates++;
        first = i;
      end
    end
    return first;
  endfunction

  // No resolution transferred in the six cycles before `edge_at` and none held back
  function automatic bit pipeline_empty_before(longint edge_at);
    if (last_not_ready_edge >= edge_at - 6) begin
      return 1'b0;
    end
    for (int i = resolution_log.size() - 1; i >= 0 && resolution_log[i].transfer_edge >= edge_at - 6; i--) begin
      if (resolution_log[i].transfer_edge < edge_at) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void on_fetch_offer();
    fetched_t offer;
    int       epoch;
    int       index;
    int       cause;
    int       candidates;
    int       latency;
    offer.seq            = fetch_seq;
    offer.host           = fetch_addr[31:0];
    offer.region         = fetch_addr[43:32];
    offer.length         = fetch_length;
    offer.redirect       = fetch_redirect;
    offer.source         = fetch_source;
    offer.low_confidence = fetch_low_confidence;
    offer.offer_edge     = edge_number;
    offer.take_edge      = -1;
    offer.cause_edge     = edge_number;
    offer.committed      = 1'b0;
    offer.position       = -1;
    offer.version        = translations.version_of_host(offer.host);
    offer.block          = (offer.version >= 0) ? translations.version_block[offer.version] : 0;
    epoch = epoch_of(offer.seq);
    index = index_of(offer.seq);
    offers_total++;
    source_count[offer.source]++;
    if (offer.low_confidence) begin
      low_confidence_count++;
    end

    // Host address and length
    if (offer.version < 0) begin
      fail($sformatf("fetch_addr %h holds a host offset that no translation has", fetch_addr));
      offer.block = 0;
    end else if (offer.length != translations.version_length[offer.version]) begin
      fail($sformatf("fetch_length %0d at host %h, translation has %0d", offer.length, offer.host,
                     translations.version_length[offer.version]));
    end
    if (!value_allowed(region_edges, region_values, edge_number - 100, edge_number, offer.region)) begin
      fail($sformatf("fetch_addr region %h, register REGION holds %h", offer.region, region_now));
    end

    // Low confidence needs a followed link and a threshold above 0
    if (offer.low_confidence && offer.redirect) begin
      fail("redirect block with fetch_low_confidence set");
    end
    if (offer.low_confidence && !threshold_may_be_above_zero(edge_number - 100, edge_number)) begin
      fail("fetch_low_confidence set while the CONTROL threshold is 0");
    end

    // Sequence numbers and sources
    if (offer.redirect) begin
      if (index != 0) begin
        fail($sformatf("redirect block with index %0d", index));
      end
      if (seen_redirect && epoch == last_redirect_epoch) begin
        fail($sformatf("redirect block without a new epoch (seq %02h)", offer.seq));
      end
      if (offer.source != SOURCE_DEMAND && offer.source != SOURCE_SHADOW) begin
        fail($sformatf("redirect block with fetch_source %0d", offer.source));
      end
      count_redirects += (epoch - last_redirect_epoch + 8) % 8;
      count_redirect_blocks++;
      if (redirects_to.exists(offer.block)) begin
        redirects_to[offer.block]++;
      end else begin
        redirects_to[offer.block] = 1;
      end
      if (offer.source == SOURCE_SHADOW) begin
        count_shadow++;
        shadow_redirects_seen++;
      end else begin
        demand_redirects_seen++;
      end
      if (measuring) begin
        measure_redirects++;
      end

      // Cause and demand-hit latency
      cause = find_cause(offer.block, offer.source == SOURCE_SHADOW, candidates);
      if (cause < 0) begin
        fail($sformatf("redirect block to guest %h with no resolution that targets it",
                       guest.address[offer.block]));
      end else begin
        if (candidates == 1) begin
          mark_live(cause);
        end
        offer.cause_edge = resolution_log[cause].transfer_edge;
        last_cause_edge  = offer.cause_edge;
        latency = int'(edge_number - offer.cause_edge);
        if (offer.source == SOURCE_SHADOW && resolution_log[cause].kind != KIND_INDIRECT) begin
          fail("shadow-map redirect caused by a resolution that is not indirect");
        end
        if (offer.source == SOURCE_SHADOW && !shadow_may_be_on(offer.cause_edge - 4, edge_number)) begin
          fail("shadow-map redirect while CONTROL disables the shadow map");
        end

        if (resolution_log[cause].restart && !seen_redirect) begin
          $display("INFO first redirect after reset %0d cycles after the restart (target written before it: %0d)",
                   latency, translations.certainly_present(offer.block, offer.cause_edge));
        end

        // Uncontended case: fetch queue drained, no record in the fill buffer, no older redirect in flight
        if (last_fill_edge < offer.cause_edge - 4 && last_stall_edge < offer.cause_edge &&
            last_redirect_edge < offer.cause_edge) begin
          if (offer.source == SOURCE_SHADOW) begin
            if (latency < shadow_latency_min) shadow_latency_min = latency;
            if (latency > shadow_latency_max) shadow_latency_max = latency;
          end else if (translations.certainly_present(offer.block, offer.cause_edge)) begin
            if (latency > 6 && ((resolution_log[cause].measure && measuring_latency) ||
                                (candidates == 1 && open_misses.size() == 0 && last_miss_edge < offer.cause_edge - 8 &&
                                 pipeline_empty_before(offer.cause_edge)))) begin
              fail($sformatf("demand hit redirect offered %0d cycles after its resolution (seq %02h), limit 6",
                             latency, resolution_log[cause].seq));
            end
            if (latency < demand_latency_min) demand_latency_min = latency;
            if (latency > demand_latency_max) demand_latency_max = latency;
            if (resolution_log[cause].measure && measuring_latency) begin
              latency_samples++;
              if (latency > latency_worst) latency_worst = latency;
            end
          end
        end
      end
      seen_redirect       = 1'b1;
      last_redirect_epoch = epoch;
      last_redirect_edge  = edge_number;
      epoch_offered        = 0;
      epoch_resolved      = 0;
    end else begin
      if (!seen_redirect) begin
        fail("block offered before any redirect since reset");
      end else if (epoch != last_fetch_epoch || index != ((last_fetch_index + 1) % 32)) begin
        fail($sformatf("seq %02h follows seq %0d:%0d", offer.seq, last_fetch_epoch, last_fetch_index));
      end
      if (offer.source != SOURCE_CHAIN && offer.source != SOURCE_STACK) begin
        fail($sformatf("chained block with fetch_source %0d", offer.source));
      end
      if (offer.source == SOURCE_STACK && !guest.has_return(last_fetch_block)) begin
        fail("return-stack block after a block without a return exit");
      end
    end
    epoch_offered++;
    if (epoch_offered - epoch_resolved > 33) begin
      fail($sformatf("%0d blocks outstanding in one epoch", epoch_offered - epoch_resolved));
    end
    last_fetch_epoch = epoch;
    last_fetch_index = index;
    last_fetch_block = offer.block;
    fetch_offer      = offer;
  endfunction

  function automatic void on_fetch_take();
    fetched_t taken;
    taken = fetch_offer;
    taken.take_edge = edge_number;
    if (measuring) begin
      measure_blocks++;
      if (taken.source == SOURCE_CHAIN) begin
        measure_chain++;
      end
    end
    if (backend_in_reset) begin
      return;
    end
    if (taken.redirect && !backend_lazy) begin
      fetch_queue.delete();
    end
    fetch_queue.push_back(taken);
  endfunction

  // ===========================================================================
  // Miss port
  // ===========================================================================
  function automatic void on_miss_offer();
    int found;
    int candidates;
    int block;
    int open_count;
    // Earliest recent resolution that may have sent it, so that the absence check is safe
    found      = -1;
    candidates = 0;
    for (int i = resolution_log.size() - 1; i >= 0 && resolution_log[i].transfer_edge > edge_number - 3000; i--) begin
      if (!resolution_log[i].dropped && resolution_log[i].target == miss_target &&
          resolution_log[i].context_value == miss_context && resolution_log[i].transfer_edge < edge_number) begin
        found = i;
        candidates++;
      end
    end
    block = guest.find(miss_target, miss_context);
    if (found < 0) begin
      found = -1;
      for (int i = resolution_log.size() - 1; i >= 0; i--) begin
        if (found < 0 && resolution_log[i].target == miss_target && resolution_log[i].context_value == miss_context) begin
          found = i;
        end
      end
      fail($sformatf("miss request for %h:%0d, which no live resolution targets (last: edge %0d seq %02h dropped %0d)",
                     miss_target, miss_context, (found >= 0) ? resolution_log[found].transfer_edge : -1,
                     (found >= 0) ? resolution_log[found].seq : -1, (found >= 0) ? resolution_log[found].dropped : 0));
      found = -1;
    end else begin
      if (candidates == 1) begin
        mark_live(found);
      end
      if (block >= 0 && translations.certainly_present(block, resolution_log[found].transfer_edge)) begin
        fail($sformatf("miss request for %h, which was in the table (resolution seq %02h at edge %0d, version %0d written at edge %0d)",
                       miss_target, resolution_log[found].seq, resolution_log[found].transfer_edge,
                       translations.block_version[block], translations.version_insert_done[translations.block_version[block]]));
      end
    end
    open_count = 1;
    foreach (open_misses[i]) begin
      if (!open_misses[i].answered) begin
        open_count++;
        if (open_misses[i].target == miss_target && open_misses[i].context_value == miss_context) begin
          fail($sformatf("second miss request for %h while the first is outstanding", miss_target));
        end
        if (open_misses[i].tag == miss_tag) begin
          fail($sformatf("miss tag %02h reused while outstanding", miss_tag));
        end
      end
    end
    if (open_count > 4) begin
      fail("more than four misses outstanding");
    end
    last_miss_edge = edge_number;
    if (miss_count_for.exists(miss_target)) begin
      miss_count_for[miss_target]++;
    end else begin
      miss_count_for[miss_target] = 1;
    end
  endfunction

  function automatic void on_miss_transfer();
    miss_t miss;
    int    block;
    count_misses++;
    if (translator_in_reset) begin
      return;
    end
    miss = '{target: miss_target, context_value: miss_context, tag: miss_tag, offer_edge: edge_number,
             answered: 1'b0};
    open_misses.push_back(miss);
    block = guest.find(miss_target, miss_context);
    if (block < 0) begin
      fail($sformatf("miss request for %h:%0d, not a guest block", miss_target, miss_context));
      return;
    end
    schedule_answer(block, miss_tag, rng.range(answer_delay_min, answer_delay_max));
    if (rng.chance(duplicate_percent)) begin
      schedule_answer(block, (miss_tag + 8'h40) & 255, rng.range(answer_delay_min, answer_delay_max + 20));
    end
  endfunction

  // ===========================================================================
  // Core reset events
  // ===========================================================================
  function automatic void on_reset_effect();
    reset_effect_edge = edge_number;
    core_resets++;
    translations.core_reset();
    count_resolutions = 0;
    count_dropped     = 0;
    count_live        = 0;
    count_redirects   = 0;
    count_redirect_blocks = 0;
    count_misses      = 0;
    count_shadow      = 0;
    restart_seen      = 1'b0;
    seen_redirect     = 1'b0;
    last_redirect_epoch = 0;
    last_redirect_edge  = edge_number;
    resolution_log.delete();
    open_misses.delete();
    startup_pulses    = 0;
    first_fill_edge   = -1;
    log_value(control_edges, control_values, edge_number, 'hE);
    log_value(region_edges, region_values, edge_number, 0);
    log_value(overrun_edges, overrun_values, edge_number, 0);
    log_value(started_edges, started_values, edge_number, 0);
    log_value(busy_edges, busy_values, edge_number, -1);
    region_now    = 0;
    clear_pending = 1'b1;
  endfunction

  // ===========================================================================
  // Edge engine
  // ===========================================================================
  logic        drive_fetch_ready;
  logic        drive_miss_ready;

  // The engine reads every port as it was before the edge and drives the inputs
  // with nonblocking assignments, so it behaves like one more register stage.
  always @(posedge clk) begin
    edge_number++;
    now_edge = edge_number;

    // Reset models, values before this edge
    core_low      = !reset_stage2;
    core_low_next = !reset_stage1;
    reset_stage2  = reset_stage1;
    reset_stage1  = rst_n;
    reg_low       = !reg_stage2;

    // Nothing is judged before the first reset has acted
    if (bench_enabled && core_low && !core_was_low) begin
      core_reset_seen = 1'b1;
    end

    if (bench_enabled && core_reset_seen) begin
      if (core_low && !core_was_low) begin
        on_reset_effect();
      end
      if (!core_low && core_was_low) begin
        first_free_edge = edge_number;
        log_value(busy_edges, busy_values, edge_number, 1);
      end
      core_was_low = core_low;
      if (clear_pending && !core_low && res_ready) begin
        first_ready_edge = edge_number;
        if (edge_number - first_free_edge < 256 || edge_number - first_free_edge > 272) begin
          fail($sformatf("res_ready rose %0d cycles after the core left reset; the directory clear takes 256",
                         edge_number - first_free_edge));
        end
        clear_pending = 1'b0;
        log_value(busy_edges, busy_values, edge_number - 12, -1);
        log_value(busy_edges, busy_values, edge_number, 0);
      end
      if (!core_low && startup_pulses < 4 && edge_number == first_free_edge + startup_pulses && !fill_credit) begin
        fail($sformatf("no fill_credit pulse in cycle %0d out of reset", startup_pulses + 1));
        startup_pulses++;
      end

      // Back end leaves reset with rst_n and offers its restart at once
      if (!rst_n && !backend_in_reset) begin
        backend_reset();
      end
      if (rst_n && backend_in_reset) begin
        backend_in_reset = 1'b0;
        send_restart(guest.at(committed_position).block, 1'b0);
        for (int i = 0; i < stale_after_reset; i++) begin
          resolution_queue.push_front(wrong_resolution(rng.range(0, guest.block_count - 1), rng.range(0, 255)));
        end
      end

      // Observe this edge
      if (fill_credit === 1'b1) begin
        on_credit();
      end
      if (fill_valid) begin
        on_fill_seen();
      end
      if (res_valid && res_ready === 1'b1) begin
        on_resolution_transfer();
      end
      if (res_valid && res_ready === 1'b0 && !core_low && !clear_pending) begin
        ready_low_edges++;
      end
      if (res_ready !== 1'b1) begin
        last_not_ready_edge = edge_number;
      end
      if (res_confirm === 1'b1 && !core_low) begin
        on_confirm(res_confirm_seq);
      end
      if (fetch_valid === 1'b1 && !fetch_pending) begin
        on_fetch_offer();
      end
      if (fetch_valid === 1'b1 && fetch_ready) begin
        on_fetch_take();
        fetch_pending = 1'b0;
      end else begin
        fetch_pending = (fetch_valid === 1'b1);
      end
      if (!fetch_ready) begin
        last_stall_edge = edge_number;
      end
      if (miss_valid === 1'b1 && !miss_pending) begin
        on_miss_offer();
      end
      if (miss_valid === 1'b1 && miss_ready) begin
        on_miss_transfer();
        miss_pending = 1'b0;
      end else begin
        miss_pending = (miss_valid === 1'b1);
      end
      if (core_low) begin
        fetch_pending = 1'b0;
        miss_pending  = 1'b0;
      end
      if (measuring) begin
        measure_edges++;
      end

      // Step the models
      backend_step();
      translator_step();

      // Resolution offer: held until taken
      if (!offer_valid && !backend_in_reset && resolution_queue.size() > 0 && !rng.chance(resolution_gap_percent)) begin
        resolution_offer = resolution_queue.pop_front();
        offer_valid      = 1'b1;
      end
      if (backend_in_reset) begin
        offer_valid = 1'b0;
      end

      // Fetch ready
      if (fetch_stall_left > 0) begin
        fetch_stall_left--;
        drive_fetch_ready = 1'b0;
      end else begin
        drive_fetch_ready = rng.chance(fetch_ready_percent);
      end
      drive_miss_ready = rng.chance(miss_ready_percent);

      if (in_flight > 0) begin
        last_fill_edge = edge_number;
      end

      // Watchdogs: commits, and fill records that wait for a bank slot
      if ((in_flight == 0 || core_low) && last_credit_edge < edge_number) begin
        last_credit_edge = edge_number;
      end
      if (edge_number - last_credit_edge > 600) begin
        fail("no fill record completed for 600 cycles while records were outstanding");
        last_credit_edge = edge_number;
      end
      if (traffic_on && edge_number - last_commit_edge > watchdog_cycles) begin
        fail($sformatf("watchdog: no commit for %0d cycles", watchdog_cycles));
        last_commit_edge = edge_number;
      end
    end

    // Drive the inputs for the next edge
    res_valid         <= offer_valid;
    res_target        <= resolution_offer.target;
    res_context       <= resolution_offer.context_value[7:0];
    res_seq           <= resolution_offer.seq[7:0];
    res_exit          <= resolution_offer.exit_taken[0];
    res_kind          <= resolution_offer.kind[1:0];
    res_restart       <= resolution_offer.restart;
    res_return_offset <= resolution_offer.return_offset[11:0];
    fetch_ready       <= drive_fetch_ready;
    miss_ready        <= drive_miss_ready;
    fill_valid        <= fill_driven;
    if (fill_driven) begin
      fill_guest       <= guest.address[fill_current.block];
      fill_context     <= guest.context_id[fill_current.block][7:0];
      fill_host        <= (fill_current.op == RECORD_INSERT && !fill_current.overrun) ?
                          translations.version_host[fill_current.version][31:0] : rng.next();
      fill_length      <= guest.length[fill_current.block][7:0];
      fill_kinds       <= guest.kinds_word(fill_current.block);
      fill_link0       <= preset_link0.exists(fill_current.block) ? preset_link0[fill_current.block][13:0] : 14'd0;
      fill_link1       <= preset_link1.exists(fill_current.block) ? preset_link1[fill_current.block][13:0] : 14'd0;
      fill_return_link <= 12'd0;
      fill_tag         <= fill_current.tag[7:0];
      fill_op          <= fill_current.op[1:0];
      fill_reserved    <= rng.next();
      if (fill_current.op == RECORD_INV_CTX) begin
        fill_context <= fill_current.context_value[7:0];
      end
      if (fill_current.overrun) begin
        fill_host <= 32'hFFF0_0000 | rng.range(0, 65535);
      end
      if (fill_current.foreign) begin
        fill_context <= fill_current.context_value[7:0];
      end
    end
  end

  // Port trace for debugging, from edge +trace=N on
  longint trace_from = -1;
  longint trace_length = 200;
  initial begin
    void'($value$plusargs("trace_length=%d", trace_length));
    if (!$value$plusargs("trace=%d", trace_from)) begin
      trace_from = -1;
    end
  end

  always @(posedge clk) begin
    if (trace_from >= 0 && edge_number >= trace_from && edge_number < trace_from + trace_length) begin
      $display("TRACE %0d rv%0d rr%0d seq%02h tgt%h rs%0d | cf%0d %02h | fv%0d fr%0d seq%02h a%h src%0d rd%0d lc%0d | mv%0d mr%0d %h t%02h | fl%0d cr%0d %h t%02h op%0d",
               edge_number, res_valid, res_ready, res_seq, res_target[15:0], res_restart, res_confirm, res_confirm_seq,
               fetch_valid, fetch_ready, fetch_seq, fetch_addr[15:0], fetch_source, fetch_redirect, fetch_low_confidence,
               miss_valid, miss_ready, miss_target[15:0], miss_tag, fill_valid, fill_credit, fill_guest[15:0], fill_tag,
               fill_op);
    end
  end

  // Register-port reset model; its checks start once the port has been reset
  bit reg_checks_on = 1'b0;

  always @(posedge reg_clk) begin
    reg_stage2 <= reg_stage1;
    reg_stage1 <= reg_rst_n;
    if (!reg_stage2) begin
      reg_checks_on <= 1'b1;
    end
  end

  // ===========================================================================
  // Port assertions
  // ===========================================================================
  tcf_port_checks u_checks (
    .clk                 (clk),
    .reg_clk             (reg_clk),
    .enabled             (bench_enabled && edge_number > 3),
    .core_low            (!reset_stage2 || (edge_number <= 3)),
    .core_low_next       (!reset_stage1 || !rst_n),
    .reg_enabled         (bench_enabled && reg_checks_on),
    .reg_low             (!reg_stage2),
    .reg_leaving         (!reg_rst_n || !reg_stage1),
    .res_valid           (res_valid),
    .res_ready           (res_ready),
    .res_payload         ({res_target, res_context, res_seq, res_exit, res_kind, res_restart, res_return_offset}),
    .res_confirm         (res_confirm),
    .fetch_valid         (fetch_valid),
    .fetch_ready         (fetch_ready),
    .fetch_payload       ({fetch_addr, fetch_length, fetch_seq, fetch_redirect, fetch_source, fetch_low_confidence}),
    .miss_valid          (miss_valid),
    .miss_ready          (miss_ready),
    .miss_payload        ({miss_target, miss_context, miss_tag}),
    .fill_credit         (fill_credit),
    .reg_req             (reg_req),
    .reg_ack             (reg_ack),
    .reg_rdata           (reg_rdata),
    .reg_request_payload ({reg_write, reg_addr, reg_wdata})
  );

  `include "tcf_tb_registers.svh"
  `include "tcf_tb_tests.svh"
  `include "tcf_tb_restart.svh"

endmodule
