// =============================================================================
// tcf_exit_table.sv  Path-history exit table and its training
// =============================================================================

module tcf_exit_table
  import tcf_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,

  // Clear after reset
  input  logic                        clear_valid,
  input  logic [7:0]                  clear_row,

  // Chain read, late in the cycle
  input  logic                        chain_active,
  input  logic                        chain_launch,
  input  logic [EXIT_INDEX_BITS-1:0]  chain_index,
  input  logic [EXIT_TAG_BITS-1:0]    chain_tag,
  output logic                        chain_hit,
  output logic                        chain_taken,

  // Training at resolution
  input  logic                        train_valid,
  input  logic [EXIT_INDEX_BITS-1:0]  train_index,
  input  logic [EXIT_TAG_BITS-1:0]    train_tag,
  input  logic                        train_exit
);

  // ---------------------------------------------------------------------------
  // Index fields
  // ---------------------------------------------------------------------------
  // Bits 9:8 choose the macro, bits 7:0 the row and bit 10 the entry of the
  // word.
  localparam int MACROS = 4;

  function automatic logic [1:0] macro_of(input logic [EXIT_INDEX_BITS-1:0] index);
    return index[9:8];
  endfunction

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [MACROS-1:0]       chip_enable;
  logic [MACROS-1:0]       write_enable;
  logic [MACROS-1:0][7:0]  address;
  logic [MACROS-1:0][31:0] write_data;
  logic [MACROS-1:0][31:0] read_data;

  for (genvar macro = 0; macro < MACROS; macro++) begin : g_macro
    tcf_sram_exit u_sram (
      .clk          (clk),
      .chip_enable  (chip_enable[macro]),
      .write_enable (write_enable[macro]),
      .address      (address[macro]),
      .write_data   (write_data[macro]),
      .read_data    (read_data[macro])
    );
  end

  // ---------------------------------------------------------------------------
  // Chain read result
  // ---------------------------------------------------------------------------
  logic                     read_valid;
  logic [1:0]               read_macro;
  logic                     read_entry;
  logic [EXIT_TAG_BITS-1:0] read_tag;
  exit_word_t               read_word;
  exit_entry_t              read_selected;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= chain_launch;
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= macro_of(chain_index);
    read_entry <= chain_index[10];
    read_tag   <= chain_tag;
  end

  assign read_word     = exit_word_t'(read_data[read_macro]);
  assign read_selected = read_entry ? read_word.entry1 : read_word.entry0;
  assign chain_hit     = read_valid && read_selected.valid && (read_selected.partial_tag == read_tag);
  assign chain_taken   = read_selected.counter[1];

  // ---------------------------------------------------------------------------
  // Training queue
  // ---------------------------------------------------------------------------
  // Training is a hint, so a request that finds the queue full is dropped.
  localparam int QUEUE_DEPTH = 2;

  logic [QUEUE_DEPTH-1:0]     queue_valid;
  logic [EXIT_INDEX_BITS-1:0] queue_index [QUEUE_DEPTH];
  logic [EXIT_TAG_BITS-1:0]   queue_tag   [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0]     queue_exit;
  logic                       queue_pop;
  logic                       queue_push;

  assign queue_push = train_valid && !(queue_valid[1] && !queue_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_valid <= '0;
    end else begin
      case ({queue_push, queue_pop})
        2'b10:   queue_valid <= {queue_valid[0], 1'b1};
        2'b01:   queue_valid <= {1'b0, queue_valid[1]};
        default: queue_valid <= queue_valid;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (queue_pop) begin
      queue_index[0] <= queue_valid[1] ? queue_index[1] : train_index;
      queue_tag[0]   <= queue_valid[1] ? queue_tag[1]   : train_tag;
      queue_exit[0]  <= queue_valid[1] ? queue_exit[1]  : train_exit;
    end else if (queue_push && !queue_valid[0]) begin
      queue_index[0] <= train_index;
      queue_tag[0]   <= train_tag;
      queue_exit[0]  <= train_exit;
    end

    if (queue_push && ((queue_valid[0] && !queue_pop) || (queue_valid[1] && queue_pop))) begin
      queue_index[1] <= train_index;
      queue_tag[1]   <= train_tag;
      queue_exit[1]  <= train_exit;
    end
  end

  // ---------------------------------------------------------------------------
  // Training engine: read, modify, write
  // ---------------------------------------------------------------------------
  // It uses a macro in a cycle where the chain does not read that macro.
  typedef enum logic [1:0] {
    TRAIN_IDLE   = 2'd0,
    TRAIN_READ   = 2'd1,
    TRAIN_MODIFY = 2'd2,
    TRAIN_WRITE  = 2'd3
  } train_state_t;

  train_state_t state;
  logic [1:0]   train_macro;
  logic [MACROS-1:0] chain_uses;
  logic         train_blocked;
  exit_word_t   old_word;
  exit_entry_t  old_entry;
  exit_entry_t  new_entry;
  exit_word_t   new_word;
  exit_word_t   write_word;

  assign train_macro = macro_of(queue_index[0]);

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      chain_uses[macro] = chain_active && (macro_of(chain_index) == 2'(macro));
    end
  end

  assign train_blocked = chain_uses[train_macro];

  assign old_word  = exit_word_t'(read_data[train_macro]);
  assign old_entry = queue_index[0][10] ? old_word.entry1 : old_word.entry0;

  // Counter moves toward the resolved exit; a new tag starts weak
  always_comb begin
    new_entry.valid       = 1'b1;
    new_entry.partial_tag = queue_tag[0];
    if (old_entry.valid && (old_entry.partial_tag == queue_tag[0])) begin
      if (queue_exit[0]) begin
        new_entry.counter = (old_entry.counter == 2'd3) ? 2'd3 : old_entry.counter + 2'd1;
      end else begin
        new_entry.counter = (old_entry.counter == 2'd0) ? 2'd0 : old_entry.counter - 2'd1;
      end
    end else begin
      new_entry.counter = queue_exit[0] ? 2'd2 : 2'd1;
    end
  end

  always_comb begin
    new_word = old_word;
    if (queue_index[0][10]) begin
      new_word.entry1 = new_entry;
    end else begin
      new_word.entry0 = new_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= TRAIN_IDLE;
    end else begin
      case (state)
        TRAIN_IDLE:   state <= queue_valid[0] ? TRAIN_READ : TRAIN_IDLE;
        TRAIN_READ:   state <= train_blocked ? TRAIN_READ : TRAIN_MODIFY;
        TRAIN_MODIFY: state <= TRAIN_WRITE;
        default:      state <= train_blocked ? TRAIN_WRITE : TRAIN_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == TRAIN_MODIFY) begin
      write_word <= new_word;
    end
  end

  assign queue_pop = (state == TRAIN_WRITE) && !train_blocked;

  // ---------------------------------------------------------------------------
  // Macro pins
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (clear_valid) begin
        chip_enable[macro]  = 1'b1;
        write_enable[macro] = 1'b1;
        address[macro]      = clear_row;
        write_data[macro]   = '0;
      end else begin
        chip_enable[macro]  = chain_uses[macro]
                           || (((state == TRAIN_READ) || (state == TRAIN_WRITE)) && (train_macro == 2'(macro)));
        write_enable[macro] = !chain_uses[macro] && (state == TRAIN_WRITE) && (train_macro == 2'(macro));
        address[macro]      = chain_uses[macro] ? chain_index[7:0] : queue_index[0][7:0];
        write_data[macro]   = write_word;
      end
    end
  end

endmodule
