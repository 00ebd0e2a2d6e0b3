// =============================================================================
// tcf_pkg.sv  Shared sizes, encodings and memory word layouts
// =============================================================================

package tcf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  localparam int GUEST_BITS      = 64;
  localparam int CONTEXT_BITS    = 8;
  localparam int HOST_BITS       = 32;
  localparam int LENGTH_BITS     = 8;
  localparam int REGION_BITS     = 12;
  localparam int FETCH_ADDR_BITS = REGION_BITS + HOST_BITS;
  localparam int SEQ_BITS        = 8;
  localparam int EPOCH_BITS      = 3;
  localparam int INDEX_BITS      = 5;
  localparam int TAG_BITS        = 55;
  localparam int SET_BITS        = 8;
  localparam int WAYS            = 4;
  localparam int BANKS           = 2;
  localparam int MISS_SLOTS      = 4;
  localparam int FILL_DEPTH      = 4;
  localparam int PRED_DEPTH      = 32;
  localparam int STACK_DEPTH     = 12;
  localparam int OFFSET_BITS     = 12;

  // ---------------------------------------------------------------------------
  // Table pointer: bank, set within the bank, way
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic       bank;
    logic [7:0] set;
    logic [1:0] way;
  } pointer_t;

  localparam int POINTER_BITS = 11;

  // ---------------------------------------------------------------------------
  // Encodings
  // ---------------------------------------------------------------------------
  typedef enum logic [1:0] {
    KIND_DIRECT   = 2'd0,
    KIND_INDIRECT = 2'd1,
    KIND_CALL     = 2'd2,
    KIND_RETURN   = 2'd3
  } exit_kind_t;

  typedef enum logic [1:0] {
    SOURCE_CHAIN  = 2'd0,
    SOURCE_DEMAND = 2'd1,
    SOURCE_SHADOW = 2'd2,
    SOURCE_STACK  = 2'd3
  } fetch_source_t;

  typedef enum logic [1:0] {
    OP_INSERT          = 2'd0,
    OP_INVALIDATE_ADDR = 2'd1,
    OP_INVALIDATE_CTX  = 2'd2,
    OP_INVALIDATE_ALL  = 2'd3
  } fill_op_t;

  // ---------------------------------------------------------------------------
  // Directory word (fakeram_256x64)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                    valid;     // 63
    logic [CONTEXT_BITS-1:0] context_id; // 62:55
    logic [TAG_BITS-1:0]     tag;       // 54:0
  } dir_word_t;

  // ---------------------------------------------------------------------------
  // Data word (fakeram_256x128)
  // Loop fields sit in bits 127:96, whose macro pins lie nearest the chain.
  // ---------------------------------------------------------------------------
  typedef struct packed {
    pointer_t   pointer;    // 13:3
    logic [1:0] confidence; // 2:1
    logic       valid;      // 0
  } link_t;

  typedef struct packed {
    pointer_t pointer;      // 11:1
    logic     valid;        // 0
  } return_link_t;

  typedef struct packed {
    logic [1:0]             kind1;        // 127:126
    logic [1:0]             kind0;        // 125:124
    link_t                  link1;        // 123:110
    link_t                  link0;        // 109:96
    logic                   parity;       // 95
    logic [30:0]            spare;        // 94:64
    logic [11:0]            spare_low;    // 63:52
    return_link_t           return_link;  // 51:40
    logic [LENGTH_BITS-1:0] length;       // 39:32
    logic [HOST_BITS-1:0]   host;         // 31:0
  } data_word_t;

  // ---------------------------------------------------------------------------
  // Exit-table word (fakeram7_256x32): two entries of a 13-bit partial tag,
  // a valid bit and a 2-bit exit counter
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic [12:0] partial_tag;
    logic [1:0]  counter;
  } exit_entry_t;

  typedef struct packed {
    exit_entry_t entry1;
    exit_entry_t entry0;
  } exit_word_t;

  // ---------------------------------------------------------------------------
  // Set index: XOR fold of {context, target} into nine bits.
  // Bit 8 selects the bank, bits 7:0 the set.
  // ---------------------------------------------------------------------------
  function automatic logic [8:0] set_index(input logic [63:0] target, input logic [7:0] context_id);
    logic [71:0] key;
    logic [8:0]  fold;
    key  = {context_id, target};
    fold = '0;
    for (int chunk = 0; chunk < 8; chunk++) begin
      fold = fold ^ key[chunk*9 +: 9];
    end
    return fold;
  endfunction

  function automatic logic [TAG_BITS-1:0] guest_tag(input logic [63:0] target);
    return target[63:9];
  endfunction

  // Even parity over every data-word bit but the parity bit itself
  function automatic logic data_parity(input data_word_t word);
    logic [127:0] bits;
    bits     = word;
    bits[95] = 1'b0;
    return ^bits;
  endfunction

  // ---------------------------------------------------------------------------
  // Core sizes: path history, exit-table index and partial tag
  // ---------------------------------------------------------------------------
  localparam int HISTORY_BITS     = 13;
  localparam int EXIT_INDEX_BITS  = 11;
  localparam int EXIT_TAG_BITS    = 13;
  localparam int STACK_INDEX_BITS = 4;

  // ---------------------------------------------------------------------------
  // Resolution as held in the demand pipeline
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [GUEST_BITS-1:0]   target;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [SEQ_BITS-1:0]     seq;
    logic                    exit_taken;
    logic [1:0]              kind;
    logic                    restart;
    logic [OFFSET_BITS-1:0]  return_offset;
  } resolution_t;

  // ---------------------------------------------------------------------------
  // Checkpoint kept with each prediction: state before the block's own exit
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [HISTORY_BITS-1:0]     history;
    logic [STACK_INDEX_BITS-1:0] stack_top;
    logic [STACK_INDEX_BITS-1:0] stack_count;
    return_link_t                stack_link;
  } checkpoint_t;

  // Exit-table entry that the chain consulted for a block
  typedef struct packed {
    logic                       used;
    logic [EXIT_INDEX_BITS-1:0] index;
    logic [EXIT_TAG_BITS-1:0]   tag;
  } exit_use_t;

  // ---------------------------------------------------------------------------
  // Table write report of a fill or invalidate: one set, one bit a macro
  // (bank * 4 + way)
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic                   valid;
    logic [SET_BITS-1:0]    set;
    logic [BANKS*WAYS-1:0]  ways;
  } write_report_t;

  function automatic logic report_hits(input write_report_t report, input pointer_t pointer);
    return report.valid && (report.set == pointer.set) && report.ways[{pointer.bank, pointer.way}];
  endfunction

  // Exit-table index and partial tag of a block reached with a given history
  function automatic logic [EXIT_INDEX_BITS-1:0] exit_index(input pointer_t pointer, input logic [HISTORY_BITS-1:0] history);
    return pointer ^ history[EXIT_INDEX_BITS-1:0];
  endfunction

  function automatic logic [EXIT_TAG_BITS-1:0] exit_tag(input pointer_t pointer, input logic [HISTORY_BITS-1:0] history);
    return {history[HISTORY_BITS-1:EXIT_INDEX_BITS], pointer};
  endfunction

endpackage
