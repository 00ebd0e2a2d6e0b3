// =============================================================================
// tcf_return_stack.sv  Twelve-entry return stack with checkpoint restore
// =============================================================================

module tcf_return_stack
  import tcf_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         test_enable,

  // Chain push and pop
  input  logic                         push,
  input  return_link_t                 push_link,
  input  logic                         pop,

  // Restore at a flush, then the resolved exit's own push or pop
  input  logic                         restore,
  input  logic [STACK_INDEX_BITS-1:0]  restore_top,
  input  logic [STACK_INDEX_BITS-1:0]  restore_count,
  input  return_link_t                 restore_link,
  input  logic                         restore_push,
  input  return_link_t                 restore_push_link,
  input  logic [GUEST_BITS-1:0]        restore_push_guest,
  input  logic                         restore_pop,

  // Guest return address of an entry the chain pushed
  input  logic                         guest_write,
  input  logic [STACK_INDEX_BITS-1:0]  guest_index,
  input  logic [GUEST_BITS-1:0]        guest_value,

  // Pointer found by the return-address lookup
  input  logic                         pointer_write,
  input  logic [STACK_INDEX_BITS-1:0]  pointer_index,
  input  logic [GUEST_BITS-1:0]        pointer_guest,
  input  pointer_t                     pointer_value,

  // Top of stack
  output logic                         top_valid,
  output logic                         nonempty,
  output pointer_t                     top_pointer,
  output logic [STACK_INDEX_BITS-1:0]  top_index,
  output logic [STACK_INDEX_BITS-1:0]  count,
  output return_link_t                 top_link
);

  localparam int DEPTH = STACK_DEPTH;

  function automatic logic [STACK_INDEX_BITS-1:0] next_slot(input logic [STACK_INDEX_BITS-1:0] slot);
    return (slot == STACK_INDEX_BITS'(DEPTH - 1)) ? '0 : slot + STACK_INDEX_BITS'(1);
  endfunction

  function automatic logic [STACK_INDEX_BITS-1:0] previous_slot(input logic [STACK_INDEX_BITS-1:0] slot);
    return (slot == '0) ? STACK_INDEX_BITS'(DEPTH - 1) : slot - STACK_INDEX_BITS'(1);
  endfunction

  function automatic logic [STACK_INDEX_BITS-1:0] grown(input logic [STACK_INDEX_BITS-1:0] size);
    return (size == STACK_INDEX_BITS'(DEPTH)) ? size : size + STACK_INDEX_BITS'(1);
  endfunction

  function automatic logic [STACK_INDEX_BITS-1:0] shrunk(input logic [STACK_INDEX_BITS-1:0] size);
    return (size == '0) ? size : size - STACK_INDEX_BITS'(1);
  endfunction

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------
  return_link_t            entry_link        [DEPTH];
  logic [GUEST_BITS-1:0]   entry_guest       [DEPTH];
  logic [DEPTH-1:0]        entry_guest_valid;

  logic [STACK_INDEX_BITS-1:0] top_slot;

  assign top_index = top_slot;

  always_comb begin
    top_link = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      if (top_slot == STACK_INDEX_BITS'(slot)) begin
        top_link = entry_link[slot];
      end
    end
  end

  assign nonempty    = count != '0;
  assign top_valid   = nonempty && top_link.valid;
  assign top_pointer = top_link.pointer;

  // ---------------------------------------------------------------------------
  // Top and count
  // ---------------------------------------------------------------------------
  logic [STACK_INDEX_BITS-1:0] restored_top;
  logic [STACK_INDEX_BITS-1:0] restored_count;
  logic [STACK_INDEX_BITS-1:0] top_next;
  logic [STACK_INDEX_BITS-1:0] count_next;

  always_comb begin
    restored_top   = restore_top;
    restored_count = restore_count;
    if (restore_push) begin
      restored_top   = next_slot(restore_top);
      restored_count = grown(restore_count);
    end else if (restore_pop && (restore_count != '0)) begin
      restored_top   = previous_slot(restore_top);
      restored_count = shrunk(restore_count);
    end
  end

  always_comb begin
    top_next   = top_slot;
    count_next = count;
    if (restore) begin
      top_next   = restored_top;
      count_next = restored_count;
    end else if (push) begin
      top_next   = next_slot(top_slot);
      count_next = grown(count);
    end else if (pop) begin
      top_next   = previous_slot(top_slot);
      count_next = shrunk(count);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      top_slot <= '0;
      count    <= '0;
    end else begin
      top_slot <= top_next;
      count    <= count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry writes, one clock gate each
  // ---------------------------------------------------------------------------
  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                  entry_clk;
    logic                  link_write;
    return_link_t          link_value;
    logic                  guest_load;
    logic [GUEST_BITS-1:0] guest_data;
    logic                  guest_valid_data;
    logic                  found_write;
    return_link_t          link_q;
    logic [GUEST_BITS-1:0] guest_q;
    logic                  guest_valid_q;

    assign entry_link[slot]        = link_q;
    assign entry_guest[slot]       = guest_q;
    assign entry_guest_valid[slot] = guest_valid_q;

    assign found_write = pointer_write
                      && (pointer_index == STACK_INDEX_BITS'(slot))
                      && entry_guest_valid[slot]
                      && (entry_guest[slot] == pointer_guest);

    always_comb begin
      link_write       = 1'b0;
      link_value       = entry_link[slot];
      guest_load       = 1'b0;
      guest_data       = entry_guest[slot];
      guest_valid_data = entry_guest_valid[slot];

      if (restore) begin
        if (restore_push && (next_slot(restore_top) == STACK_INDEX_BITS'(slot))) begin
          link_write       = 1'b1;
          link_value       = restore_push_link;
          guest_load       = 1'b1;
          guest_data       = restore_push_guest;
          guest_valid_data = 1'b1;
        end else if (restore_top == STACK_INDEX_BITS'(slot)) begin
          link_write = 1'b1;
          link_value = restore_link;
        end
      end else if (push && (next_slot(top_slot) == STACK_INDEX_BITS'(slot))) begin
        link_write       = 1'b1;
        link_value       = push_link;
        guest_load       = 1'b1;
        guest_valid_data = 1'b0;
      end else begin
        if (found_write) begin
          link_write = 1'b1;
          link_value = '{pointer: pointer_value, valid: 1'b1};
        end
        if (guest_write && (guest_index == STACK_INDEX_BITS'(slot))) begin
          guest_load       = 1'b1;
          guest_data       = guest_value;
          guest_valid_data = 1'b1;
        end
      end
    end

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_write || guest_load || reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        link_q        <= '0;
        guest_q       <= '0;
        guest_valid_q <= 1'b0;
      end else begin
        if (link_write) begin
          link_q <= link_value;
        end
        if (guest_load) begin
          guest_q       <= guest_data;
          guest_valid_q <= guest_valid_data;
        end
      end
    end
  end

endmodule
