// =============================================================================
// tcf_fetch_out.sv  Fetch output queue with registered port outputs
// =============================================================================

module tcf_fetch_out #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,

  // Blocks from the chain and the lookup pipeline
  input  logic        enq_valid,
  input  logic [43:0] enq_addr,
  input  logic [7:0]  enq_length,
  input  logic [7:0]  enq_seq,
  input  logic        enq_redirect,
  input  logic [1:0]  enq_source,
  input  logic        enq_low_confidence,
  output logic        space,
  input  logic        flush,
  input  logic        restart_taken,
  input  logic        restart_hold,

  // Host fetch port
  output logic        fetch_valid,
  input  logic        fetch_ready,
  output logic [43:0] fetch_addr,
  output logic [7:0]  fetch_length,
  output logic [7:0]  fetch_seq,
  output logic        fetch_redirect,
  output logic [1:0]  fetch_source,
  output logic        fetch_low_confidence,
  input  logic        out_enable
);

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  function automatic int ceiling_log2(input int value);
    int result;
    result = 0;
    for (int bits = 0; bits < 31; bits++) begin
      if ((1 << bits) < value) begin
        result = bits + 1;
      end
    end
    return result;
  endfunction

  localparam int BLOCK_BITS   = 64;
  localparam int POINTER_BITS = (DEPTH > 1) ? ceiling_log2(DEPTH) : 1;
  localparam int COUNT_BITS   = ceiling_log2(DEPTH + 1);

  // ---------------------------------------------------------------------------
  // Block word
  // ---------------------------------------------------------------------------
  logic [BLOCK_BITS-1:0] enq_block;

  assign enq_block = {enq_addr, enq_length, enq_seq, enq_redirect, enq_source, enq_low_confidence};

  // ---------------------------------------------------------------------------
  // Queue state
  // ---------------------------------------------------------------------------
  logic [BLOCK_BITS-1:0]   queue [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0]   count;
  logic                    out_valid;
  logic [BLOCK_BITS-1:0]   out_block;

  // ---------------------------------------------------------------------------
  // Moves of this cycle
  // ---------------------------------------------------------------------------
  // A flush empties the queue behind the output register. The block that
  // arrives with the flush then finds the queue empty and goes straight to a
  // free output register, so a redirect block is offered in the next cycle.
  // While a restart is on hold the queue is kept empty and takes no block.
  logic                  taken;
  logic                  out_free;
  logic                  clear;
  logic                  head_valid;
  logic                  pop;
  logic                  direct;
  logic                  push;
  logic [COUNT_BITS-1:0] count_next;

  assign taken      = fetch_valid && fetch_ready;
  assign out_free   = !out_valid || taken;
  assign clear      = flush || restart_hold;
  assign head_valid = !clear && (count != '0);
  assign pop        = out_free && head_valid;
  assign direct     = out_free && !head_valid && enq_valid && !restart_hold;
  assign push       = enq_valid && !direct && !restart_hold;

  always_comb begin
    if (clear) begin
      count_next = COUNT_BITS'(push);
    end else begin
      count_next = count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // ---------------------------------------------------------------------------
  // Pointers, count and space
  // ---------------------------------------------------------------------------
  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    if (32'(pointer) == DEPTH - 1) begin
      return '0;
    end else begin
      return pointer + POINTER_BITS'(1);
    end
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer  <= '0;
      write_pointer <= '0;
      count         <= '0;
      space         <= 1'b1;
    end else begin
      if (clear) begin
        read_pointer  <= '0;
        write_pointer <= push ? advance('0) : '0;
      end else begin
        if (pop) begin
          read_pointer <= advance(read_pointer);
        end
        if (push) begin
          write_pointer <= advance(write_pointer);
        end
      end
      count <= count_next;
      space <= (32'(count_next) < DEPTH) && !restart_hold;
    end
  end

  // Queue words
  logic [POINTER_BITS-1:0] push_slot;

  assign push_slot = flush ? '0 : write_pointer;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[push_slot] <= enq_block;
    end
  end

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // A block loaded on the edge that takes a restart belongs to the older
  // path and is not offered. The late port handshake reaches the valid bit
  // alone.
  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_block <= '0;
    end else if (pop) begin
      out_valid <= !restart_taken;
      out_block <= queue[read_pointer];
    end else if (direct) begin
      out_valid <= !restart_taken;
      out_block <= enq_block;
    end else if (taken) begin
      out_valid <= 1'b0;
    end
  end

  // Reset gates the offer on the edge where it takes effect
  assign fetch_valid = out_valid && out_enable;

  assign {fetch_addr, fetch_length, fetch_seq, fetch_redirect, fetch_source, fetch_low_confidence} = out_block;

endmodule
