// =============================================================================
// tcf_shadow.sv  Fully associative shadow map for indirect exits
// =============================================================================

module tcf_shadow #(
  parameter int ENTRIES = 64
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        test_enable,
  input  logic        enable,

  // Search
  input  logic        search_valid,
  input  logic [63:0] search_target,
  input  logic [7:0]  search_context,
  output logic        hit,
  output logic [31:0] hit_host,
  output logic [7:0]  hit_length,

  // Insert or update
  input  logic        insert_valid,
  input  logic [63:0] insert_target,
  input  logic [7:0]  insert_context,
  input  logic [31:0] insert_host,
  input  logic [7:0]  insert_length,

  // Update if present
  input  logic        update_valid,
  input  logic [63:0] update_target,
  input  logic [7:0]  update_context,
  input  logic [31:0] update_host,
  input  logic [7:0]  update_length,

  // Invalidate
  input  logic        invalidate_valid,
  input  logic [1:0]  invalidate_op,
  input  logic [63:0] invalidate_target,
  input  logic [7:0]  invalidate_context
);

  // ---------------------------------------------------------------------------
  // Sizes and encodings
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

  localparam int KEY_BITS     = 72;
  localparam int TARGET_BITS  = 64;
  localparam int PAYLOAD_BITS = 40;
  localparam int INDEX_BITS   = ceiling_log2(ENTRIES);
  localparam int LEAVES       = 1 << INDEX_BITS;

  localparam logic [1:0] OPERATION_UPDATE  = 2'd0;
  localparam logic [1:0] OPERATION_ADDRESS = 2'd1;
  localparam logic [1:0] OPERATION_CONTEXT = 2'd2;
  localparam logic [1:0] OPERATION_ALL     = 2'd3;

  // A tree node whose right subtree holds no entry always points left, so the
  // victim walk never leaves the entries when ENTRIES is not a power of two.
  function automatic logic [LEAVES-1:1] right_subtree_used();
    logic [LEAVES-1:1] used;
    for (int node = 1; node < LEAVES; node++) begin
      int level;
      int first_leaf;
      level = ceiling_log2(node + 1) - 1;
      first_leaf = ((2 * node + 1) - (2 << level)) << (INDEX_BITS - level - 1);
      used[node] = first_leaf < ENTRIES;
    end
    return used;
  endfunction

  localparam logic [LEAVES-1:1] RIGHT_USED = right_subtree_used();

  // ---------------------------------------------------------------------------
  // Entry storage
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0]      entry_valid;
  logic [KEY_BITS-1:0]     entry_key     [ENTRIES];
  logic [PAYLOAD_BITS-1:0] entry_payload [ENTRIES];

  // ---------------------------------------------------------------------------
  // Search: compare, one-hot select, registered result
  // ---------------------------------------------------------------------------
  logic [KEY_BITS-1:0]     search_key;
  logic [ENTRIES-1:0]      search_match;
  logic [ENTRIES-1:0]      payload_terms [PAYLOAD_BITS];
  logic [ENTRIES-1:0]      index_terms   [INDEX_BITS];
  logic [PAYLOAD_BITS-1:0] search_payload;
  logic [INDEX_BITS-1:0]   search_index;

  assign search_key = {search_context, search_target};

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      search_match[entry] = entry_valid[entry] && (entry_key[entry] == search_key);
    end
  end

  // Each output bit is one reduction over the entries, so that synthesis
  // builds a balanced AND-OR tree behind the one-hot match.
  always_comb begin
    for (int bit_index = 0; bit_index < PAYLOAD_BITS; bit_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        payload_terms[bit_index][entry] = search_match[entry] & entry_payload[entry][bit_index];
      end
      search_payload[bit_index] = |payload_terms[bit_index];
    end
  end

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        index_terms[bit_index][entry] = search_match[entry] & entry[bit_index];
      end
      search_index[bit_index] = |index_terms[bit_index];
    end
  end

  logic [INDEX_BITS-1:0] hit_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      hit <= 1'b0;
    end else begin
      hit <= search_valid && enable && (|search_match);
    end
  end

  always_ff @(posedge clk) begin
    hit_host   <= search_payload[31:0];
    hit_length <= search_payload[39:32];
    hit_index  <= search_index;
  end

  // ---------------------------------------------------------------------------
  // Write requests
  // ---------------------------------------------------------------------------
  // Fill operations and inserts share one write port, whose request register
  // is loaded in the cycle after a request arrives and served in the next.
  // A fill operation goes first. An insert that arrives with it, or that was
  // already waiting, waits, and is cancelled if the fill operation covers its
  // key, because the fill is the newer state of that translation. A waiting
  // insert is replaced by a newer one.
  logic                    write_valid;
  logic                    write_insert;
  logic [1:0]              write_kind;
  logic [KEY_BITS-1:0]     write_key;
  logic [PAYLOAD_BITS-1:0] write_payload;
  logic                    insert_waiting;
  logic [KEY_BITS-1:0]     insert_key;
  logic [PAYLOAD_BITS-1:0] insert_payload;
  logic                    insert_cancel;
  logic                    insert_live;
  logic                    fill_request;
  logic [1:0]              fill_kind;

  // Cancel a waiting insert
  logic insert_context_equal;
  logic insert_target_equal;

  assign insert_context_equal = insert_key[KEY_BITS-1:TARGET_BITS] == write_key[KEY_BITS-1:TARGET_BITS];
  assign insert_target_equal  = insert_key[TARGET_BITS-1:0] == write_key[TARGET_BITS-1:0];

  always_comb begin
    if (!write_valid || write_insert) begin
      insert_cancel = 1'b0;
    end else begin
      case (write_kind)
        OPERATION_ALL:     insert_cancel = 1'b1;
        OPERATION_CONTEXT: insert_cancel = insert_context_equal;
        default:           insert_cancel = insert_context_equal && insert_target_equal;
      endcase
    end
  end

  assign insert_live  = insert_waiting && !insert_cancel;
  assign fill_request = update_valid || invalidate_valid;

  // Invalidate wins when both arrive together; op 0 on the invalidate side
  // is taken as invalidate address.
  always_comb begin
    if (!invalidate_valid) begin
      fill_kind = OPERATION_UPDATE;
    end else if (invalidate_op == OPERATION_UPDATE) begin
      fill_kind = OPERATION_ADDRESS;
    end else begin
      fill_kind = invalidate_op;
    end
  end

  // Request register
  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= fill_request || insert_live || insert_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_request) begin
      write_insert  <= 1'b0;
      write_kind    <= fill_kind;
      write_key     <= invalidate_valid ? {invalidate_context, invalidate_target} : {update_context, update_target};
      write_payload <= {update_length, update_host};
    end else if (insert_live) begin
      write_insert  <= 1'b1;
      write_kind    <= OPERATION_UPDATE;
      write_key     <= insert_key;
      write_payload <= insert_payload;
    end else begin
      write_insert  <= 1'b1;
      write_kind    <= OPERATION_UPDATE;
      write_key     <= {insert_context, insert_target};
      write_payload <= {insert_length, insert_host};
    end
  end

  // Waiting insert
  always_ff @(posedge clk) begin
    if (reset) begin
      insert_waiting <= 1'b0;
    end else if (insert_valid) begin
      insert_waiting <= fill_request || insert_live;
    end else if (!fill_request) begin
      insert_waiting <= 1'b0;
    end else begin
      insert_waiting <= insert_live;
    end
  end

  always_ff @(posedge clk) begin
    if (insert_valid) begin
      insert_key     <= {insert_context, insert_target};
      insert_payload <= {insert_length, insert_host};
    end
  end

  // ---------------------------------------------------------------------------
  // Write port: key compare and entry choice
  // ---------------------------------------------------------------------------
  logic [ENTRIES-1:0] write_context_equal;
  logic [ENTRIES-1:0] write_match;
  logic [ENTRIES-1:0] insert_choice;
  logic [ENTRIES-1:0] entry_write;

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      write_context_equal[entry] = entry_key[entry][KEY_BITS-1:TARGET_BITS] == write_key[KEY_BITS-1:TARGET_BITS];
      write_match[entry]         = entry_valid[entry]
                                && write_context_equal[entry]
                                && (entry_key[entry][TARGET_BITS-1:0] == write_key[TARGET_BITS-1:0]);
    end
  end

  // Victim: lowest invalid entry, else the pseudo-LRU leaf
  logic [ENTRIES-1:0]    invalid_entries;
  logic [ENTRIES-1:0]    first_invalid;
  logic [ENTRIES-1:0]    invalid_index_terms [INDEX_BITS];
  logic [INDEX_BITS-1:0] invalid_index;
  logic [LEAVES-1:1]     plru_node;
  logic [INDEX_BITS-1:0] plru_victim;
  logic [ENTRIES-1:0]    plru_choice;
  logic [ENTRIES-1:0]    victim_choice;
  logic [INDEX_BITS-1:0] victim_index;

  assign invalid_entries = ~entry_valid;
  assign first_invalid   = invalid_entries & (~invalid_entries + ENTRIES'(1));

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        invalid_index_terms[bit_index][entry] = first_invalid[entry] & entry[bit_index];
      end
      invalid_index[bit_index] = |invalid_index_terms[bit_index];
    end
  end

  always_comb begin
    int node;
    node = 1;
    for (int level = 0; level < INDEX_BITS; level++) begin
      node = 2 * node + int'(plru_node[node] && RIGHT_USED[node]);
    end
    plru_victim = INDEX_BITS'(node - LEAVES);
  end

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      plru_choice[entry] = plru_victim == INDEX_BITS'(entry);
    end
  end

  assign victim_choice = (|invalid_entries) ? first_invalid : plru_choice;
  assign victim_index  = (|invalid_entries) ? invalid_index : plru_victim;
  assign insert_choice = (|write_match) ? write_match : victim_choice;

  always_comb begin
    if (!write_valid) begin
      entry_write = '0;
    end else if (write_insert) begin
      entry_write = insert_choice;
    end else begin
      case (write_kind)
        OPERATION_ALL:     entry_write = '1;
        OPERATION_CONTEXT: entry_write = entry_valid & write_context_equal;
        default:           entry_write = write_match;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Write bus, cleared during reset
  // ---------------------------------------------------------------------------
  // Every gate is open during reset, so the cleared bus resets every entry
  // without a reset term in each entry.
  logic                    bus_valid;
  logic [KEY_BITS-1:0]     bus_key;
  logic [PAYLOAD_BITS-1:0] bus_payload;

  assign bus_valid   = !reset && write_valid && (write_insert || (write_kind == OPERATION_UPDATE));
  assign bus_key     = reset ? '0 : write_key;
  assign bus_payload = reset ? '0 : write_payload;

  // ---------------------------------------------------------------------------
  // Entries, one clock gate each
  // ---------------------------------------------------------------------------
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                    entry_clk;
    logic                    valid;
    logic [KEY_BITS-1:0]     key;
    logic [PAYLOAD_BITS-1:0] payload;

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[entry] || reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      valid   <= bus_valid;
      key     <= bus_key;
      payload <= bus_payload;
    end

    assign entry_valid[entry]   = valid;
    assign entry_key[entry]     = key;
    assign entry_payload[entry] = payload;
  end

  // ---------------------------------------------------------------------------
  // Pseudo-LRU tree
  // ---------------------------------------------------------------------------
  // A node bit of 1 sends the victim walk right. An insert takes precedence
  // over the touch of a search hit in the same cycle.
  logic [ENTRIES-1:0]    match_index_terms [INDEX_BITS];
  logic [INDEX_BITS-1:0] match_index;
  logic                  insert_write;
  logic                  touch_valid;
  logic [INDEX_BITS-1:0] touch_index;

  always_comb begin
    for (int bit_index = 0; bit_index < INDEX_BITS; bit_index++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        match_index_terms[bit_index][entry] = write_match[entry] & entry[bit_index];
      end
      match_index[bit_index] = |match_index_terms[bit_index];
    end
  end

  assign insert_write = write_valid && write_insert;
  assign touch_valid  = insert_write || hit;

  always_comb begin
    if (!insert_write) begin
      touch_index = hit_index;
    end else if (|write_match) begin
      touch_index = match_index;
    end else begin
      touch_index = victim_index;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plru_node <= '0;
    end else if (touch_valid) begin
      for (int level = 0; level < INDEX_BITS; level++) begin
        plru_node[(LEAVES + int'(touch_index)) >> (INDEX_BITS - level)] <= !touch_index[INDEX_BITS - 1 - level];
      end
    end
  end

endmodule
