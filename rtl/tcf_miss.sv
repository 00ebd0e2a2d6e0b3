// =============================================================================
// tcf_miss.sv  Outstanding misses and miss request output
// =============================================================================

module tcf_miss
  import tcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,

  // New miss from the demand pipeline
  input  logic                     allocate,
  input  logic [GUEST_BITS-1:0]    allocate_target,
  input  logic [CONTEXT_BITS-1:0]  allocate_context,
  input  logic                     allocate_redirect,
  input  logic                     allocate_chain_restart,

  // Flush or restart: every other miss becomes insert-only
  input  logic                     insert_only,

  // Fill record compare
  input  logic [GUEST_BITS-1:0]    fill_guest,
  input  logic [CONTEXT_BITS-1:0]  fill_context,
  input  logic [7:0]               fill_tag,
  output logic                     fill_match,
  output logic [1:0]               fill_slot,

  // Fill write that answers a slot
  input  logic                     answer,
  input  logic [1:0]               answer_slot,
  output logic                     answer_redirect,
  output logic                     answer_chain_restart,

  // State for the demand pipeline
  output logic                     redirect_outstanding,
  output logic [2:0]               free_count,

  // Miss request port
  input  logic                     out_enable,
  output logic                     miss_valid,
  input  logic                     miss_ready,
  output logic [GUEST_BITS-1:0]    miss_target,
  output logic [CONTEXT_BITS-1:0]  miss_context,
  output logic [7:0]               miss_tag,
  output logic                     event_miss
);

  localparam int SLOTS = MISS_SLOTS;

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]        slot_valid;
  logic [SLOTS-1:0]        slot_redirect;
  logic [SLOTS-1:0]        slot_chain_restart;
  logic [SLOTS-1:0]        slot_pending;
  logic [GUEST_BITS-1:0]   slot_target     [SLOTS];
  logic [CONTEXT_BITS-1:0] slot_context    [SLOTS];
  logic [5:0]              slot_generation [SLOTS];

  // ---------------------------------------------------------------------------
  // Duplicate check and free slot
  // ---------------------------------------------------------------------------
  // A slot answered in this cycle is no duplicate: its fill was written
  // before the new miss looked, so the new miss needs its own request.
  logic [SLOTS-1:0] duplicate;
  logic             any_duplicate;
  logic [SLOTS-1:0] free_slot;
  logic [SLOTS-1:0] first_free;
  logic             take_slot;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      duplicate[slot] = slot_valid[slot]
                     && !(answer && (answer_slot == 2'(slot)))
                     && (slot_target[slot] == allocate_target)
                     && (slot_context[slot] == allocate_context);
    end
  end

  assign any_duplicate = |duplicate;
  assign free_slot     = ~slot_valid;
  assign first_free    = free_slot & (~free_slot + SLOTS'(1));
  assign take_slot     = allocate && !any_duplicate;

  always_comb begin
    free_count = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      free_count = free_count + 3'(free_slot[slot]);
    end
  end

  assign redirect_outstanding = |(slot_redirect & slot_valid);

  // ---------------------------------------------------------------------------
  // Fill compare
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0] fill_hits;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      fill_hits[slot] = slot_valid[slot]
                     && !slot_pending[slot]
                     && (fill_tag == {slot_generation[slot], 2'(slot)})
                     && (slot_target[slot] == fill_guest)
                     && (slot_context[slot] == fill_context);
    end
  end

  assign fill_match = |fill_hits;

  always_comb begin
    fill_slot = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (fill_hits[slot]) begin
        fill_slot = 2'(slot);
      end
    end
  end

  assign answer_redirect      = answer && slot_redirect[answer_slot];
  assign answer_chain_restart = answer && slot_chain_restart[answer_slot];

  // ---------------------------------------------------------------------------
  // Output register
  // ---------------------------------------------------------------------------
  // A request is loaded only into an empty output register, so the late
  // miss_ready reaches the valid bit alone; back-to-back requests are one
  // cycle apart.
  logic             out_valid;
  logic             taken;
  logic [SLOTS-1:0] send_choice;
  logic [1:0]       send_slot;
  logic             send;

  assign taken       = miss_valid && miss_ready;
  assign send_choice = slot_pending & (~slot_pending + SLOTS'(1));
  assign send        = !out_valid && (|slot_pending);

  always_comb begin
    send_slot = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (send_choice[slot]) begin
        send_slot = 2'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (send) begin
      out_valid <= 1'b1;
    end else if (taken) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      miss_target  <= slot_target[send_slot];
      miss_context <= slot_context[send_slot];
      miss_tag     <= {slot_generation[send_slot], send_slot};
    end
  end

  assign miss_valid = out_valid && out_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_miss <= 1'b0;
    end else begin
      event_miss <= taken;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot updates
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid         <= '0;
      slot_redirect      <= '0;
      slot_chain_restart <= '0;
      slot_pending       <= '0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_generation[slot] <= '0;
      end
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (insert_only) begin
          slot_redirect[slot]      <= 1'b0;
          slot_chain_restart[slot] <= 1'b0;
        end

        if (send && (send_slot == 2'(slot))) begin
          slot_pending[slot] <= 1'b0;
        end

        if (answer && (answer_slot == 2'(slot))) begin
          slot_valid[slot]         <= 1'b0;
          slot_redirect[slot]      <= 1'b0;
          slot_chain_restart[slot] <= 1'b0;
        end

        if (allocate && duplicate[slot]) begin
          if (allocate_redirect) begin
            slot_redirect[slot] <= 1'b1;
          end
          if (allocate_chain_restart) begin
            slot_chain_restart[slot] <= 1'b1;
          end
        end

        if (take_slot && first_free[slot]) begin
          slot_valid[slot]         <= 1'b1;
          slot_redirect[slot]      <= allocate_redirect;
          slot_chain_restart[slot] <= allocate_chain_restart;
          slot_pending[slot]       <= 1'b1;
          slot_generation[slot]    <= slot_generation[slot] + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (take_slot && first_free[slot]) begin
        slot_target[slot]  <= allocate_target;
        slot_context[slot] <= allocate_context;
      end
    end
  end

endmodule
