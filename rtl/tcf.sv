// =============================================================================
// tcf.sv  Translation-cache fetch unit, top level
// =============================================================================

module tcf
  import tcf_pkg::*;
#(
  parameter int SHADOW_ENTRIES = 80
) (
  // Clocks and resets
  input  logic        clk,
  input  logic        rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  // Exit resolution
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [63:0] res_target,
  input  logic [7:0]  res_context,
  input  logic [7:0]  res_seq,
  input  logic        res_exit,
  input  logic [1:0]  res_kind,
  input  logic        res_restart,
  input  logic [11:0] res_return_offset,
  output logic        res_confirm,
  output logic [7:0]  res_confirm_seq,

  // Host fetch
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [43:0] fetch_addr,
  output logic [7:0]  fetch_length,
  output logic [7:0]  fetch_seq,
  output logic        fetch_redirect,
  output logic [1:0]  fetch_source,
  output logic        fetch_low_confidence,

  // Translator fill
  input  logic        fill_valid,
  output logic        fill_credit,
  input  logic [63:0] fill_guest,
  input  logic [7:0]  fill_context,
  input  logic [31:0] fill_host,
  input  logic [7:0]  fill_length,
  input  logic [3:0]  fill_kinds,
  input  logic [13:0] fill_link0,
  input  logic [13:0] fill_link1,
  input  logic [11:0] fill_return_link,
  input  logic [7:0]  fill_tag,
  input  logic [1:0]  fill_op,
  input  logic [25:0] fill_reserved,

  // Miss request
  output logic        miss_valid,
  input  logic        miss_ready,
  output logic [63:0] miss_target,
  output logic [7:0]  miss_context,
  output logic [7:0]  miss_tag,

  // Register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // Scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic reset;
  logic reg_reset;
  logic handshake_reset;
  logic out_enable;

  tcf_reset_sync u_reset_sync (
    .clk         (clk),
    .raw_reset_n (rst_n),
    .reset       (reset)
  );

  tcf_reset_sync u_reg_reset_sync (
    .clk         (reg_clk),
    .raw_reset_n (reg_rst_n),
    .reset       (reg_reset)
  );

  // Register-port reset, synchronised into clk for the core half of the
  // register handshake
  tcf_reset_sync u_handshake_reset_sync (
    .clk         (clk),
    .raw_reset_n (reg_rst_n),
    .reset       (handshake_reset)
  );

  // Handshake outputs are low in the cycle in which reset takes effect. The
  // synchroniser's output drives only these gates and the register below,
  // from which the rest of the core takes its reset one cycle later, so the
  // large reset tree stays off the port paths.
  logic core_reset;

  assign out_enable = !reset;

  always_ff @(posedge clk) begin
    core_reset <= reset;
  end

  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [1:0]             threshold;
  logic                   exit_table_enable;
  logic                   shadow_enable;
  logic [REGION_BITS-1:0] region;
  logic                   event_fill_overrun;
  logic                   event_parity_error;
  logic                   clear_busy;
  logic                   started;
  logic                   event_dropped;
  logic                   event_redirect;
  logic                   event_miss;
  logic                   event_shadow;

  logic        regs_request;
  logic        regs_write;
  logic [11:0] regs_address;
  logic [11:0] regs_write_data;
  logic        regs_acknowledge;
  logic [31:0] regs_read_data;

  tcf_reg_port u_reg_port (
    .reg_clk     (reg_clk),
    .reg_reset   (reg_reset),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .request     (regs_request),
    .write       (regs_write),
    .address     (regs_address),
    .write_data  (regs_write_data),
    .acknowledge (regs_acknowledge),
    .read_data   (regs_read_data)
  );

  tcf_regs u_regs (
    .clk                (clk),
    .reset              (core_reset),
    .handshake_reset    (handshake_reset),
    .request            (regs_request),
    .write              (regs_write),
    .address            (regs_address),
    .write_data         (regs_write_data),
    .acknowledge        (regs_acknowledge),
    .read_data          (regs_read_data),
    .threshold          (threshold),
    .exit_table_enable  (exit_table_enable),
    .shadow_enable      (shadow_enable),
    .region             (region),
    .event_fill_overrun (event_fill_overrun),
    .event_parity_error (event_parity_error),
    .clear_busy         (clear_busy),
    .started            (started),
    .event_dropped      (event_dropped),
    .event_redirect     (event_redirect),
    .event_miss         (event_miss),
    .event_shadow       (event_shadow)
  );

  // ---------------------------------------------------------------------------
  // Table macros: directory and data, bank * 4 + way
  // ---------------------------------------------------------------------------
  logic [7:0]            dir_chip_enable;
  logic [7:0]            dir_write_enable;
  logic [7:0][7:0]       dir_address;
  logic [7:0][63:0]      dir_write_data;
  logic [7:0][63:0]      dir_read_data;
  logic [7:0]            data_chip_enable;
  logic [7:0]            data_write_enable;
  logic [7:0][7:0]       data_address;
  logic [7:0][127:0]     data_write_data;
  logic [7:0][127:0]     data_read_data;

  for (genvar macro = 0; macro < BANKS*WAYS; macro++) begin : g_table
    tcf_sram_dir u_dir (
      .clk          (clk),
      .chip_enable  (dir_chip_enable[macro]),
      .write_enable (dir_write_enable[macro]),
      .address      (dir_address[macro]),
      .write_data   (dir_write_data[macro]),
      .read_data    (dir_read_data[macro])
    );

    tcf_sram_data u_data (
      .clk          (clk),
      .chip_enable  (data_chip_enable[macro]),
      .write_enable (data_write_enable[macro]),
      .address      (data_address[macro]),
      .write_data   (data_write_data[macro]),
      .read_data    (data_read_data[macro])
    );
  end

  // ---------------------------------------------------------------------------
  // Fill
  // ---------------------------------------------------------------------------
  logic [7:0]              fill_dir_enable;
  logic                    fill_dir_write;
  logic [63:0]             fill_dir_word;
  logic [7:0]              fill_data_enable;
  logic                    fill_data_write;
  logic [127:0]            fill_data_word;
  logic [7:0]              fill_set;
  logic [1:0]              fill_data_next;
  logic [1:0]              fill_dir_hold;
  logic [7:0]              fill_data_select;
  logic [7:0]              clear_row;
  logic [8:0]              replace_read_set;
  logic [1:0]              victim_way;
  logic                    fill_replace_update;
  logic [1:0]              fill_replace_way;
  logic [GUEST_BITS-1:0]   record_guest;
  logic [CONTEXT_BITS-1:0] record_context;
  logic [7:0]              record_tag;
  logic                    miss_match;
  logic [1:0]              miss_slot;
  logic                    answer;
  logic [1:0]              answer_slot;
  write_report_t           report;
  logic                    insert_write;
  pointer_t                insert_pointer;
  logic                    shadow_update_valid;
  logic [HOST_BITS-1:0]    shadow_update_host;
  logic [LENGTH_BITS-1:0]  shadow_update_length;
  logic                    shadow_invalidate_valid;
  logic [1:0]              shadow_invalidate_op;

  tcf_fill u_fill (
    .clk                     (clk),
    .reset                   (core_reset),
    .test_enable             (scan_en),
    .fill_valid              (fill_valid),
    .fill_guest              (fill_guest),
    .fill_context            (fill_context),
    .fill_host               (fill_host),
    .fill_length             (fill_length),
    .fill_kinds              (fill_kinds),
    .fill_link0              (fill_link0),
    .fill_link1              (fill_link1),
    .fill_return_link        (fill_return_link),
    .fill_tag                (fill_tag),
    .fill_op                 (fill_op),
    .out_enable              (out_enable),
    .fill_credit             (fill_credit),
    .clear_busy              (clear_busy),
    .clear_row               (clear_row),
    .dir_enable              (fill_dir_enable),
    .dir_write               (fill_dir_write),
    .dir_word                (fill_dir_word),
    .data_enable             (fill_data_enable),
    .data_write              (fill_data_write),
    .data_word               (fill_data_word),
    .set                     (fill_set),
    .data_next               (fill_data_next),
    .dir_hold                (fill_dir_hold),
    .data_select             (fill_data_select),
    .dir_read_data           (dir_read_data),
    .replace_set             (replace_read_set),
    .victim_way              (victim_way),
    .replace_update          (fill_replace_update),
    .replace_way             (fill_replace_way),
    .record_guest            (record_guest),
    .record_context          (record_context),
    .record_tag              (record_tag),
    .miss_match              (miss_match),
    .miss_slot               (miss_slot),
    .answer                  (answer),
    .answer_slot             (answer_slot),
    .report                  (report),
    .insert_write            (insert_write),
    .insert_pointer          (insert_pointer),
    .shadow_update_valid     (shadow_update_valid),
    .shadow_update_host      (shadow_update_host),
    .shadow_update_length    (shadow_update_length),
    .shadow_invalidate_valid (shadow_invalidate_valid),
    .shadow_invalidate_op    (shadow_invalidate_op),
    .event_overrun           (event_fill_overrun)
  );

  // ---------------------------------------------------------------------------
  // Replacement state
  // ---------------------------------------------------------------------------
  logic       touch_valid;
  logic [8:0] touch_set;
  logic [1:0] touch_way;

  // A fill insert takes the update port before a lookup hit
  tcf_replace u_replace (
    .clk          (clk),
    .reset        (core_reset),
    .test_enable  (scan_en),
    .read_set     (replace_read_set),
    .victim_way   (victim_way),
    .update_valid (fill_replace_update || touch_valid),
    .update_set   (fill_replace_update ? replace_read_set : touch_set),
    .update_way   (fill_replace_update ? fill_replace_way : touch_way)
  );

  // ---------------------------------------------------------------------------
  // Bank arbitration
  // ---------------------------------------------------------------------------
  logic         writeback_valid;
  pointer_t     writeback_pointer;
  logic [127:0] writeback_word;
  logic         writeback_grant;
  logic         demand_valid;
  logic         demand_bank;
  logic [7:0]   demand_set;
  logic         demand_grant;
  logic         demand_data_read;
  logic [1:0]   demand_data_possible;
  logic         demand_data_valid;
  logic [2:0]   demand_data_macro;
  logic [7:0]   demand_data_set;
  logic         return_valid;
  logic         return_bank;
  logic [7:0]   return_set;
  logic         return_grant;
  logic [7:0]   chain_free;
  logic         chain_active;
  logic         chain_launch;
  logic         chain_tight;
  pointer_t     chain_launch_pointer;

  tcf_bank_arb u_bank_arb (
    .fill_dir_enable      (fill_dir_enable),
    .fill_dir_write       (fill_dir_write),
    .fill_dir_word        (fill_dir_word),
    .fill_data_enable     (fill_data_enable),
    .fill_data_write      (fill_data_write),
    .fill_data_word       (fill_data_word),
    .fill_set             (fill_set),
    .fill_data_next       (fill_data_next),
    .fill_dir_hold        (fill_dir_hold),
    .fill_data_select     (fill_data_select),
    .demand_valid         (demand_valid),
    .demand_bank          (demand_bank),
    .demand_set           (demand_set),
    .demand_grant         (demand_grant),
    .demand_data_read     (demand_data_read),
    .demand_data_possible (demand_data_possible),
    .demand_data_valid    (demand_data_valid),
    .demand_data_macro    (demand_data_macro),
    .demand_data_set      (demand_data_set),
    .writeback_valid      (writeback_valid),
    .writeback_pointer    (writeback_pointer),
    .writeback_word       (writeback_word),
    .writeback_grant      (writeback_grant),
    .return_valid         (return_valid),
    .return_bank          (return_bank),
    .return_set           (return_set),
    .return_grant         (return_grant),
    .chain_free           (chain_free),
    .chain_tight          (chain_tight),
    .chain_active         (chain_active),
    .chain_pointer        (chain_launch_pointer),
    .dir_chip_enable      (dir_chip_enable),
    .dir_write_enable     (dir_write_enable),
    .dir_address          (dir_address),
    .dir_write_data       (dir_write_data),
    .data_chip_enable     (data_chip_enable),
    .data_write_enable    (data_write_enable),
    .data_address         (data_address),
    .data_write_data      (data_write_data)
  );

  // ---------------------------------------------------------------------------
  // Shadow map
  // ---------------------------------------------------------------------------
  logic                    shadow_search_valid;
  logic [GUEST_BITS-1:0]   shadow_search_target;
  logic [CONTEXT_BITS-1:0] shadow_search_context;
  logic                    shadow_hit;
  logic [HOST_BITS-1:0]    shadow_host;
  logic [LENGTH_BITS-1:0]  shadow_length;
  logic                    shadow_insert_valid;
  logic [GUEST_BITS-1:0]   shadow_insert_target;
  logic [CONTEXT_BITS-1:0] shadow_insert_context;
  logic [HOST_BITS-1:0]    shadow_insert_host;
  logic [LENGTH_BITS-1:0]  shadow_insert_length;

  tcf_shadow #(
    .ENTRIES (SHADOW_ENTRIES)
  ) u_shadow (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .enable             (shadow_enable),
    .search_valid       (shadow_search_valid),
    .search_target      (shadow_search_target),
    .search_context     (shadow_search_context),
    .hit                (shadow_hit),
    .hit_host           (shadow_host),
    .hit_length         (shadow_length),
    .insert_valid       (shadow_insert_valid),
    .insert_target      (shadow_insert_target),
    .insert_context     (shadow_insert_context),
    .insert_host        (shadow_insert_host),
    .insert_length      (shadow_insert_length),
    .update_valid       (shadow_update_valid),
    .update_target      (record_guest),
    .update_context     (record_context),
    .update_host        (shadow_update_host),
    .update_length      (shadow_update_length),
    .invalidate_valid   (shadow_invalidate_valid),
    .invalidate_op      (shadow_invalidate_op),
    .invalidate_target  (record_guest),
    .invalidate_context (record_context)
  );

  // ---------------------------------------------------------------------------
  // Misses
  // ---------------------------------------------------------------------------
  logic                    miss_allocate;
  logic [GUEST_BITS-1:0]   miss_allocate_target;
  logic [CONTEXT_BITS-1:0] miss_allocate_context;
  logic                    miss_allocate_redirect;
  logic                    miss_allocate_chain_restart;
  logic                    miss_insert_only;
  logic                    answer_redirect;
  logic                    answer_chain_restart;
  logic                    redirect_outstanding;
  logic [2:0]              miss_free_count;

  tcf_miss u_miss (
    .clk                    (clk),
    .reset                  (core_reset),
    .allocate               (miss_allocate),
    .allocate_target        (miss_allocate_target),
    .allocate_context       (miss_allocate_context),
    .allocate_redirect      (miss_allocate_redirect),
    .allocate_chain_restart (miss_allocate_chain_restart),
    .insert_only            (miss_insert_only),
    .fill_guest             (record_guest),
    .fill_context           (record_context),
    .fill_tag               (record_tag),
    .fill_match             (miss_match),
    .fill_slot              (miss_slot),
    .answer                 (answer),
    .answer_slot            (answer_slot),
    .answer_redirect        (answer_redirect),
    .answer_chain_restart   (answer_chain_restart),
    .redirect_outstanding   (redirect_outstanding),
    .free_count             (miss_free_count),
    .out_enable             (out_enable),
    .miss_valid             (miss_valid),
    .miss_ready             (miss_ready),
    .miss_target            (miss_target),
    .miss_context           (miss_context),
    .miss_tag               (miss_tag),
    .event_miss             (event_miss)
  );

  // ---------------------------------------------------------------------------
  // Prediction queue
  // ---------------------------------------------------------------------------
  logic                    pred_write;
  logic                    chain_issue_valid;
  logic [INDEX_BITS-1:0]   pred_write_index;
  pointer_t                pred_write_pointer;
  exit_use_t               pred_write_exit;
  logic [HISTORY_BITS-1:0] pred_write_history;
  checkpoint_t             pred_write_checkpoint;
  logic                    pred_free;
  logic [INDEX_BITS-1:0]   pred_free_index;
  logic [INDEX_BITS-1:0]   check_index;
  logic                    check_valid;
  checkpoint_t             check_checkpoint;
  exit_use_t               check_exit;
  logic                    next_valid;
  pointer_t                next_pointer;
  logic                    next_stale;
  logic [PRED_DEPTH-1:0]   pred_occupied;
  logic                    flush;

  tcf_pred_queue u_pred_queue (
    .clk              (clk),
    .reset            (core_reset),
    .test_enable      (scan_en),
    .write            (pred_write),
    .write_index      (pred_write_index),
    .write_pointer    (pred_write_pointer),
    .write_checkpoint (pred_write_checkpoint),
    .write_exit       (pred_write_exit),
    .clear            (flush),
    .free             (pred_free),
    .free_index       (pred_free_index),
    .report           (report),
    .check_index      (check_index),
    .check_valid      (check_valid),
    .check_checkpoint (check_checkpoint),
    .check_exit       (check_exit),
    .next_valid       (next_valid),
    .next_pointer     (next_pointer),
    .next_stale       (next_stale),
    .occupied         (pred_occupied)
  );

  // ---------------------------------------------------------------------------
  // Return stack
  // ---------------------------------------------------------------------------
  logic                        stack_push;
  return_link_t                stack_push_link;
  logic                        stack_pop;
  logic                        stack_restore;
  logic [STACK_INDEX_BITS-1:0] stack_restore_top;
  logic [STACK_INDEX_BITS-1:0] stack_restore_count;
  return_link_t                stack_restore_link;
  logic                        stack_restore_push;
  return_link_t                stack_restore_push_link;
  logic [GUEST_BITS-1:0]       stack_restore_push_guest;
  logic                        stack_restore_pop;
  logic                        stack_guest_write;
  logic [STACK_INDEX_BITS-1:0] stack_guest_index;
  logic [GUEST_BITS-1:0]       stack_guest_value;
  logic                        stack_pointer_write;
  logic [STACK_INDEX_BITS-1:0] stack_pointer_index;
  logic [GUEST_BITS-1:0]       stack_pointer_guest;
  pointer_t                    stack_pointer_value;
  logic                        stack_top_valid;
  logic                        stack_nonempty;
  pointer_t                    stack_top_pointer;
  logic [STACK_INDEX_BITS-1:0] stack_top_index;
  logic [STACK_INDEX_BITS-1:0] stack_count;
  return_link_t                stack_top_link;

  tcf_return_stack u_return_stack (
    .clk                (clk),
    .reset              (core_reset),
    .test_enable        (scan_en),
    .push               (stack_push),
    .push_link          (stack_push_link),
    .pop                (stack_pop),
    .restore            (stack_restore),
    .restore_top        (stack_restore_top),
    .restore_count      (stack_restore_count),
    .restore_link       (stack_restore_link),
    .restore_push       (stack_restore_push),
    .restore_push_link  (stack_restore_push_link),
    .restore_push_guest (stack_restore_push_guest),
    .restore_pop        (stack_restore_pop),
    .guest_write        (stack_guest_write),
    .guest_index        (stack_guest_index),
    .guest_value        (stack_guest_value),
    .pointer_write      (stack_pointer_write),
    .pointer_index      (stack_pointer_index),
    .pointer_guest      (stack_pointer_guest),
    .pointer_value      (stack_pointer_value),
    .top_valid          (stack_top_valid),
    .nonempty           (stack_nonempty),
    .top_pointer        (stack_top_pointer),
    .top_index          (stack_top_index),
    .count              (stack_count),
    .top_link           (stack_top_link)
  );

  assign pred_write_checkpoint.history     = pred_write_history;
  assign pred_write_checkpoint.stack_top   = stack_top_index;
  assign pred_write_checkpoint.stack_count = stack_count;
  assign pred_write_checkpoint.stack_link  = stack_top_link;

  // ---------------------------------------------------------------------------
  // Exit table
  // ---------------------------------------------------------------------------
  logic [EXIT_INDEX_BITS-1:0] chain_exit_index;
  logic [EXIT_TAG_BITS-1:0]   chain_exit_tag;
  logic                       exit_hit;
  logic                       exit_taken;
  logic                       train_valid;
  logic [EXIT_INDEX_BITS-1:0] train_index;
  logic [EXIT_TAG_BITS-1:0]   train_tag;
  logic                       train_exit;

  tcf_exit_table u_exit_table (
    .clk          (clk),
    .reset        (core_reset),
    .clear_valid  (clear_busy),
    .clear_row    (clear_row),
    .chain_active (chain_active),
    .chain_launch (chain_launch),
    .chain_index  (chain_exit_index),
    .chain_tag    (chain_exit_tag),
    .chain_hit    (exit_hit),
    .chain_taken  (exit_taken),
    .train_valid  (train_valid),
    .train_index  (train_index),
    .train_tag    (train_tag),
    .train_exit   (train_exit)
  );

  // ---------------------------------------------------------------------------
  // Demand pipeline
  // ---------------------------------------------------------------------------
  logic                    res_ready_q;
  logic                    res_confirm_q;
  logic [EPOCH_BITS-1:0]   epoch;
  logic                    chain_restart;
  pointer_t                chain_restart_pointer;
  logic                    history_restore;
  logic [HISTORY_BITS-1:0] history_value;
  logic                    restart_taken;
  logic                    restart_hold;
  logic                    redirect_valid;
  logic [HOST_BITS-1:0]    redirect_host;
  logic [LENGTH_BITS-1:0]  redirect_length;
  logic [1:0]              redirect_source;

  tcf_lookup u_lookup (
    .clk                      (clk),
    .reset                    (core_reset),
    .out_enable               (out_enable),
    .res_valid                (res_valid),
    .res_ready                (res_ready_q),
    .res_target               (res_target),
    .res_context              (res_context),
    .res_seq                  (res_seq),
    .res_exit                 (res_exit),
    .res_kind                 (res_kind),
    .res_restart              (res_restart),
    .res_return_offset        (res_return_offset),
    .res_confirm              (res_confirm_q),
    .res_confirm_seq          (res_confirm_seq),
    .clear_busy               (clear_busy),
    .demand_valid             (demand_valid),
    .demand_bank              (demand_bank),
    .demand_set               (demand_set),
    .demand_grant             (demand_grant),
    .demand_data_read         (demand_data_read),
    .demand_data_possible     (demand_data_possible),
    .demand_data_valid        (demand_data_valid),
    .demand_data_macro        (demand_data_macro),
    .demand_data_set          (demand_data_set),
    .writeback_valid          (writeback_valid),
    .writeback_pointer        (writeback_pointer),
    .writeback_word           (writeback_word),
    .writeback_grant          (writeback_grant),
    .return_valid             (return_valid),
    .return_bank              (return_bank),
    .return_set               (return_set),
    .return_grant             (return_grant),
    .dir_read_data            (dir_read_data),
    .data_read_data           (data_read_data),
    .shadow_search_valid      (shadow_search_valid),
    .shadow_search_target     (shadow_search_target),
    .shadow_search_context    (shadow_search_context),
    .shadow_hit               (shadow_hit),
    .shadow_host              (shadow_host),
    .shadow_length            (shadow_length),
    .shadow_insert_valid      (shadow_insert_valid),
    .shadow_insert_target     (shadow_insert_target),
    .shadow_insert_context    (shadow_insert_context),
    .shadow_insert_host       (shadow_insert_host),
    .shadow_insert_length     (shadow_insert_length),
    .check_index              (check_index),
    .check_valid              (check_valid),
    .check_checkpoint         (check_checkpoint),
    .check_exit               (check_exit),
    .next_valid               (next_valid),
    .next_pointer             (next_pointer),
    .next_stale               (next_stale),
    .chain_block_valid        (chain_issue_valid),
    .chain_block_index        (pred_write_index),
    .chain_block_pointer      (pred_write_pointer),
    .pred_free                (pred_free),
    .pred_free_index          (pred_free_index),
    .miss_allocate            (miss_allocate),
    .miss_target              (miss_allocate_target),
    .miss_context             (miss_allocate_context),
    .miss_redirect            (miss_allocate_redirect),
    .miss_chain_restart       (miss_allocate_chain_restart),
    .miss_insert_only         (miss_insert_only),
    .redirect_outstanding     (redirect_outstanding),
    .miss_free_count          (miss_free_count),
    .answer_redirect          (answer_redirect),
    .answer_chain_restart     (answer_chain_restart),
    .report                   (report),
    .insert_write             (insert_write),
    .insert_pointer           (insert_pointer),
    .insert_word              (fill_data_word),
    .insert_guest             (record_guest),
    .insert_context           (record_context),
    .flush                    (flush),
    .epoch                    (epoch),
    .chain_restart            (chain_restart),
    .chain_pointer            (chain_restart_pointer),
    .history_restore          (history_restore),
    .history_value            (history_value),
    .restart_taken            (restart_taken),
    .restart_hold             (restart_hold),
    .redirect_valid           (redirect_valid),
    .redirect_host            (redirect_host),
    .redirect_length          (redirect_length),
    .redirect_source          (redirect_source),
    .stack_restore            (stack_restore),
    .stack_restore_top        (stack_restore_top),
    .stack_restore_count      (stack_restore_count),
    .stack_restore_link       (stack_restore_link),
    .stack_restore_push       (stack_restore_push),
    .stack_restore_push_link  (stack_restore_push_link),
    .stack_restore_push_guest (stack_restore_push_guest),
    .stack_restore_pop        (stack_restore_pop),
    .stack_guest_write        (stack_guest_write),
    .stack_guest_index        (stack_guest_index),
    .stack_guest_value        (stack_guest_value),
    .stack_pointer_write      (stack_pointer_write),
    .stack_pointer_index      (stack_pointer_index),
    .stack_pointer_guest      (stack_pointer_guest),
    .stack_pointer_value      (stack_pointer_value),
    .train_valid              (train_valid),
    .train_index              (train_index),
    .train_tag                (train_tag),
    .train_exit               (train_exit),
    .touch_valid              (touch_valid),
    .touch_set                (touch_set),
    .touch_way                (touch_way),
    .started                  (started),
    .event_parity_error       (event_parity_error),
    .event_dropped            (event_dropped),
    .event_redirect           (event_redirect),
    .event_shadow             (event_shadow)
  );

  assign res_ready   = res_ready_q && out_enable;
  assign res_confirm = res_confirm_q && out_enable;

  // ---------------------------------------------------------------------------
  // Chain follower
  // ---------------------------------------------------------------------------
  logic                       chain_enq_valid;
  logic [FETCH_ADDR_BITS-1:0] chain_enq_addr;
  logic [LENGTH_BITS-1:0]     chain_enq_length;
  logic [SEQ_BITS-1:0]        chain_enq_seq;
  logic [1:0]                 chain_enq_source;
  logic                       chain_enq_low_confidence;
  logic                       fetch_space;

  tcf_chain u_chain (
    .clk                (clk),
    .reset              (core_reset),
    .data_read_data     (data_read_data),
    .exit_hit           (exit_hit),
    .exit_taken         (exit_taken),
    .stack_valid        (stack_top_valid),
    .stack_nonempty     (stack_nonempty),
    .stack_pointer      (stack_top_pointer),
    .threshold          (threshold),
    .exit_table_enable  (exit_table_enable),
    .region             (region),
    .epoch              (epoch),
    .macro_free         (chain_free),
    .fetch_space        (fetch_space),
    .pred_occupied      (pred_occupied),
    .pred_free          (pred_free),
    .pred_free_index    (pred_free_index),
    .flush              (flush),
    .restart_valid      (chain_restart),
    .restart_pointer    (chain_restart_pointer),
    .history_restore    (history_restore),
    .history_value      (history_value),
    .active             (chain_active),
    .launch             (chain_launch),
    .tight              (chain_tight),
    .launch_pointer     (chain_launch_pointer),
    .launch_exit_index  (chain_exit_index),
    .launch_exit_tag    (chain_exit_tag),
    .enq_valid          (chain_enq_valid),
    .enq_addr           (chain_enq_addr),
    .enq_length         (chain_enq_length),
    .enq_seq            (chain_enq_seq),
    .enq_source         (chain_enq_source),
    .enq_low_confidence (chain_enq_low_confidence),
    .issue_valid        (chain_issue_valid),
    .pred_write         (pred_write),
    .pred_index         (pred_write_index),
    .pred_pointer       (pred_write_pointer),
    .pred_exit          (pred_write_exit),
    .pred_history       (pred_write_history),
    .stack_push         (stack_push),
    .stack_push_link    (stack_push_link),
    .stack_pop          (stack_pop)
  );

  // ---------------------------------------------------------------------------
  // Fetch output
  // ---------------------------------------------------------------------------
  // The redirect block of a flush takes the queue's input before the chain,
  // whose block in that cycle is discarded.
  logic                       enq_valid;
  logic [FETCH_ADDR_BITS-1:0] enq_addr;
  logic [LENGTH_BITS-1:0]     enq_length;
  logic [SEQ_BITS-1:0]        enq_seq;
  logic [1:0]                 enq_source;
  logic                       enq_low_confidence;

  assign enq_valid          = redirect_valid || chain_enq_valid;
  assign enq_addr           = redirect_valid ? {region, redirect_host} : chain_enq_addr;
  assign enq_length         = redirect_valid ? redirect_length : chain_enq_length;
  assign enq_seq            = redirect_valid ? {epoch + EPOCH_BITS'(1), INDEX_BITS'(0)} : chain_enq_seq;
  assign enq_source         = redirect_valid ? redirect_source : chain_enq_source;
  assign enq_low_confidence = !redirect_valid && chain_enq_low_confidence;

  tcf_fetch_out #(
    .DEPTH (4)
  ) u_fetch_out (
    .clk                  (clk),
    .reset                (core_reset),
    .enq_valid            (enq_valid),
    .enq_addr             (enq_addr),
    .enq_length           (enq_length),
    .enq_seq              (enq_seq),
    .enq_redirect         (redirect_valid),
    .enq_source           (enq_source),
    .enq_low_confidence   (enq_low_confidence),
    .space                (fetch_space),
    .flush                (flush),
    .restart_taken        (restart_taken),
    .restart_hold         (restart_hold),
    .fetch_valid          (fetch_valid),
    .fetch_ready          (fetch_ready),
    .fetch_addr           (fetch_addr),
    .fetch_length         (fetch_length),
    .fetch_seq            (fetch_seq),
    .fetch_redirect       (fetch_redirect),
    .fetch_source         (fetch_source),
    .fetch_low_confidence (fetch_low_confidence),
    .out_enable           (out_enable)
  );

endmodule
