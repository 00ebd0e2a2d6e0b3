// =============================================================================
// tcf_pred_queue.sv  Outstanding predictions indexed by fetch index
// =============================================================================

module tcf_pred_queue
  import tcf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_enable,

  // Entry of a block read by the chain
  input  logic                    write,
  input  logic [INDEX_BITS-1:0]   write_index,
  input  pointer_t                write_pointer,
  input  checkpoint_t             write_checkpoint,
  input  exit_use_t               write_exit,

  // Flush and resolution
  input  logic                    clear,
  input  logic                    free,
  input  logic [INDEX_BITS-1:0]   free_index,

  // Table writes of fills and invalidates
  input  write_report_t           report,

  // Entry of the resolved block and of the block after it
  input  logic [INDEX_BITS-1:0]   check_index,
  output logic                    check_valid,
  output checkpoint_t             check_checkpoint,
  output exit_use_t               check_exit,
  output logic                    next_valid,
  output pointer_t                next_pointer,
  output logic                    next_stale,

  output logic [PRED_DEPTH-1:0]   occupied
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  logic [PRED_DEPTH-1:0] entry_valid;
  logic [PRED_DEPTH-1:0] entry_stale;
  pointer_t              entry_pointer    [PRED_DEPTH];
  checkpoint_t           entry_checkpoint [PRED_DEPTH];
  exit_use_t             entry_exit       [PRED_DEPTH];

  assign occupied = entry_valid;

  // An entry is written stale when a fill writes its pointer in the cycle in
  // which the chain reads the block.
  logic write_stale;

  assign write_stale = report_hits(report, write_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      entry_stale <= '0;
    end else begin
      for (int entry = 0; entry < PRED_DEPTH; entry++) begin
        if (clear) begin
          entry_valid[entry] <= 1'b0;
          entry_stale[entry] <= 1'b0;
        end else if (write && (write_index == INDEX_BITS'(entry))) begin
          entry_valid[entry] <= 1'b1;
          entry_stale[entry] <= write_stale;
        end else if (free && (free_index == INDEX_BITS'(entry))) begin
          entry_valid[entry] <= 1'b0;
          entry_stale[entry] <= 1'b0;
        end else if (entry_valid[entry] && report_hits(report, entry_pointer[entry])) begin
          entry_stale[entry] <= 1'b1;
        end
      end
    end
  end

  // Payload behind one clock gate an entry
  for (genvar entry = 0; entry < PRED_DEPTH; entry++) begin : g_entry
    logic        entry_clk;
    logic        load;
    pointer_t    pointer_q;
    checkpoint_t checkpoint_q;
    exit_use_t   exit_q;

    assign load = write && (write_index == INDEX_BITS'(entry));

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        pointer_q    <= '0;
        checkpoint_q <= '0;
        exit_q       <= '0;
      end else begin
        pointer_q    <= write_pointer;
        checkpoint_q <= write_checkpoint;
        exit_q       <= write_exit;
      end
    end

    assign entry_pointer[entry]    = pointer_q;
    assign entry_checkpoint[entry] = checkpoint_q;
    assign entry_exit[entry]       = exit_q;
  end

  // ---------------------------------------------------------------------------
  // Read ports
  // ---------------------------------------------------------------------------
  logic [INDEX_BITS-1:0] following_index;

  assign following_index = check_index + INDEX_BITS'(1);

  assign check_valid      = entry_valid[check_index];
  assign check_checkpoint = entry_checkpoint[check_index];
  assign check_exit       = entry_exit[check_index];

  assign next_valid   = entry_valid[following_index];
  assign next_pointer = entry_pointer[following_index];
  assign next_stale   = entry_stale[following_index];

endmodule
