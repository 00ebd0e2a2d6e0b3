// =============================================================================
// tcf_fill.sv  Fill buffer, credits, table writes and clear
// =============================================================================

module tcf_fill
  import tcf_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     test_enable,

  // Translator fill port
  input  logic                     fill_valid,
  input  logic [GUEST_BITS-1:0]    fill_guest,
  input  logic [CONTEXT_BITS-1:0]  fill_context,
  input  logic [HOST_BITS-1:0]     fill_host,
  input  logic [LENGTH_BITS-1:0]   fill_length,
  input  logic [3:0]               fill_kinds,
  input  logic [13:0]              fill_link0,
  input  logic [13:0]              fill_link1,
  input  logic [11:0]              fill_return_link,
  input  logic [7:0]               fill_tag,
  input  logic [1:0]               fill_op,
  input  logic                     out_enable,
  output logic                     fill_credit,

  // Table clear after reset
  output logic                     clear_busy,
  output logic [7:0]               clear_row,

  // Macro requests, one bit a macro (bank * 4 + way)
  output logic [7:0]               dir_enable,
  output logic                     dir_write,
  output logic [63:0]              dir_word,
  output logic [7:0]               data_enable,
  output logic                     data_write,
  output logic [127:0]             data_word,
  output logic [7:0]               set,
  output logic [1:0]               data_next,
  output logic [1:0]               dir_hold,
  output logic [7:0]               data_select,
  input  logic [7:0][63:0]         dir_read_data,

  // Replacement state
  output logic [8:0]               replace_set,
  input  logic [1:0]               victim_way,
  output logic                     replace_update,
  output logic [1:0]               replace_way,

  // Miss compare
  output logic [GUEST_BITS-1:0]    record_guest,
  output logic [CONTEXT_BITS-1:0]  record_context,
  output logic [7:0]               record_tag,
  input  logic                     miss_match,
  input  logic [1:0]               miss_slot,
  output logic                     answer,
  output logic [1:0]               answer_slot,

  // Table writes
  output write_report_t            report,
  output logic                     insert_write,
  output pointer_t                 insert_pointer,

  // Shadow map
  output logic                     shadow_update_valid,
  output logic [HOST_BITS-1:0]     shadow_update_host,
  output logic [LENGTH_BITS-1:0]   shadow_update_length,
  output logic                     shadow_invalidate_valid,
  output logic [1:0]               shadow_invalidate_op,

  // Status
  output logic                     event_overrun
);

  // ---------------------------------------------------------------------------
  // Record
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [GUEST_BITS-1:0]   guest;
    logic [CONTEXT_BITS-1:0] context_id;
    logic [HOST_BITS-1:0]    host;
    logic [LENGTH_BITS-1:0]  length;
    logic [3:0]              kinds;
    link_t                   link0;
    link_t                   link1;
    return_link_t            return_link;
    logic [7:0]              tag;
    logic [1:0]              op;
  } record_t;

  localparam int DEPTH = FILL_DEPTH;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------
  // The core logic leaves reset one cycle after the ports, so the reset
  // values hold for the first cycle out of reset: credit_q sends the first
  // credit in that cycle and again in the next, the count sends the other
  // two, and the translator is known to hold the first one.
  logic       credit_q;
  logic [2:0] credit_count;
  logic [2:0] credit_pending;
  logic [2:0] translator_credits;
  logic       operation_done;
  logic       record_accept;

  assign credit_pending = credit_count + 3'(operation_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_q     <= 1'b1;
      credit_count <= 3'd2;
    end else begin
      credit_q     <= credit_pending != '0;
      credit_count <= credit_pending - 3'(credit_pending != '0);
    end
  end

  assign fill_credit = credit_q && out_enable;

  // A record that arrives while the translator holds no credit is dropped
  assign record_accept = fill_valid && (translator_credits != '0);
  assign event_overrun = fill_valid && (translator_credits == '0) && out_enable;

  // The late fill_valid only picks one of two precomputed counts
  logic [2:0] credits_kept;
  logic [2:0] credits_used;

  assign credits_kept = translator_credits + 3'(fill_credit);
  assign credits_used = credits_kept - 3'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      translator_credits <= 3'd1;
    end else begin
      translator_credits <= record_accept ? credits_used : credits_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Record buffer
  // ---------------------------------------------------------------------------
  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] occupancy;
  record_t    incoming;
  record_t    buffer [DEPTH];
  record_t    record;

  assign incoming.guest       = fill_guest;
  assign incoming.context_id  = fill_context;
  assign incoming.host        = fill_host;
  assign incoming.length      = fill_length;
  assign incoming.kinds       = fill_kinds;
  assign incoming.link0       = link_t'(fill_link0);
  assign incoming.link1       = link_t'(fill_link1);
  assign incoming.return_link = return_link_t'(fill_return_link);
  assign incoming.tag         = fill_tag;
  assign incoming.op          = fill_op;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    logic    entry_clk;
    logic    load;
    record_t record_q;

    // The tail entry takes the port in every cycle while the buffer has
    // room, so the late fill_valid stays off the clock gates; a record
    // counts only when the tail moves.
    assign load = (tail == 2'(entry)) && (occupancy != 3'(DEPTH));

    tcf_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || reset),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (reset) begin
        record_q <= '0;
      end else begin
        record_q <= incoming;
      end
    end

    assign buffer[entry] = record_q;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head      <= '0;
      tail      <= '0;
      occupancy <= '0;
    end else begin
      if (record_accept) begin
        tail <= tail + 2'd1;
      end
      if (operation_done) begin
        head <= head + 2'd1;
      end
      occupancy <= occupancy + 3'(record_accept) - 3'(operation_done);
    end
  end

  assign record         = buffer[head];
  assign record_guest   = record.guest;
  assign record_context = record.context_id;
  assign record_tag     = record.tag;

  // ---------------------------------------------------------------------------
  // Operation state
  // ---------------------------------------------------------------------------
  typedef enum logic [2:0] {
    STATE_CLEAR   = 3'd0,
    STATE_IDLE    = 3'd1,
    STATE_READ    = 3'd2,
    STATE_COMPARE = 3'd3,
    STATE_WRITE   = 3'd4
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] row;
  logic [7:0] row_next;
  logic [1:0] op_code;
  logic       op_bank;
  logic [1:0] op_way;
  logic [1:0] victim;
  logic       start;
  logic [8:0] record_index;
  logic       last_row;

  assign record_index = set_index(record.guest, record.context_id);
  assign start        = (state == STATE_IDLE) && (occupancy != '0);
  assign last_row     = row == 8'hFF;
  assign clear_busy   = state == STATE_CLEAR;
  assign clear_row    = row;

  // ---------------------------------------------------------------------------
  // Directory compare
  // ---------------------------------------------------------------------------
  dir_word_t  read_word [BANKS*WAYS];
  logic [3:0] way_match;
  logic [3:0] way_invalid;
  logic [1:0] match_way;
  logic [1:0] invalid_way;
  logic [1:0] chosen_way;
  logic [7:0] context_mask;

  always_comb begin
    for (int macro = 0; macro < BANKS*WAYS; macro++) begin
      read_word[macro]    = dir_word_t'(dir_read_data[macro]);
      context_mask[macro] = read_word[macro].valid && (read_word[macro].context_id == record.context_id);
    end
    for (int way = 0; way < WAYS; way++) begin
      way_match[way]   = read_word[{op_bank, 2'(way)}].valid
                      && (read_word[{op_bank, 2'(way)}].tag == guest_tag(record.guest))
                      && (read_word[{op_bank, 2'(way)}].context_id == record.context_id);
      way_invalid[way] = !read_word[{op_bank, 2'(way)}].valid;
    end
  end

  always_comb begin
    match_way   = '0;
    invalid_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (way_match[way]) begin
        match_way = 2'(way);
      end
      if (way_invalid[way]) begin
        invalid_way = 2'(way);
      end
    end
  end

  always_comb begin
    if (|way_match) begin
      chosen_way = match_way;
    end else if (|way_invalid) begin
      chosen_way = invalid_way;
    end else begin
      chosen_way = victim;
    end
  end

  // ---------------------------------------------------------------------------
  // State machine
  // ---------------------------------------------------------------------------
  // An invalidate context reads the next row in the cycle in which it finds
  // no match in the current one, so a row without a match takes one cycle
  // and a row with a match three.
  logic context_scan;

  assign context_scan = (state == STATE_COMPARE) && (op_code == OP_INVALIDATE_CTX) && (context_mask == '0);

  always_comb begin
    operation_done = 1'b0;
    case (state)
      STATE_COMPARE: operation_done = ((op_code == OP_INVALIDATE_ADDR) && !(|way_match))
                                   || (context_scan && last_row);
      STATE_WRITE:   operation_done = (op_code == OP_INSERT) || (op_code == OP_INVALIDATE_ADDR) || last_row;
      default:       operation_done = 1'b0;
    endcase
  end

  always_comb begin
    state_next = state;
    row_next   = row;
    case (state)
      STATE_CLEAR: begin
        row_next = row + 8'd1;
        if (last_row) begin
          state_next = STATE_IDLE;
        end
      end

      STATE_IDLE: begin
        if (start) begin
          case (record.op)
            OP_INSERT,
            OP_INVALIDATE_ADDR: begin
              state_next = STATE_READ;
              row_next   = record_index[7:0];
            end
            OP_INVALIDATE_CTX: begin
              state_next = STATE_READ;
              row_next   = '0;
            end
            default: begin
              state_next = STATE_WRITE;
              row_next   = '0;
            end
          endcase
        end
      end

      STATE_READ: begin
        state_next = STATE_COMPARE;
      end

      STATE_COMPARE: begin
        if (operation_done) begin
          state_next = STATE_IDLE;
        end else if (context_scan) begin
          row_next = row + 8'd1;
        end else begin
          state_next = STATE_WRITE;
        end
      end

      default: begin
        case (op_code)
          OP_INVALIDATE_CTX: begin
            row_next   = row + 8'd1;
            state_next = last_row ? STATE_IDLE : STATE_READ;
          end
          OP_INVALIDATE_ALL: begin
            row_next   = row + 8'd1;
            state_next = last_row ? STATE_IDLE : STATE_WRITE;
          end
          default: begin
            state_next = STATE_IDLE;
          end
        endcase
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_CLEAR;
      row   <= '0;
    end else begin
      state <= state_next;
      row   <= row_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      op_code <= record.op;
      op_bank <= record_index[8];
    end
  end

  // The victim is read one cycle ahead of the compare
  always_ff @(posedge clk) begin
    if (state == STATE_READ) begin
      victim <= victim_way;
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_COMPARE) begin
      op_way      <= chosen_way;
      answer_slot <= miss_slot;
    end
  end

  // A fill answers a miss only as an insert
  always_ff @(posedge clk) begin
    if (reset) begin
      answer <= 1'b0;
    end else if (state == STATE_COMPARE) begin
      answer <= (op_code == OP_INSERT) && miss_match;
    end else if (state == STATE_WRITE) begin
      answer <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Directory ways written in the next cycle
  // ---------------------------------------------------------------------------
  // Registered, so that the write report reaches the many compares behind it
  // straight from flip-flops.
  logic       write_active;
  logic [7:0] write_ways;
  logic [7:0] write_set;
  logic [7:0] chosen_select;
  logic [7:0] match_select;

  assign chosen_select = 8'(1) << {op_bank, chosen_way};
  assign match_select  = 8'(1) << {op_bank, match_way};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_active <= 1'b0;
    end else begin
      write_active <= state_next == STATE_WRITE;
    end
  end

  always_ff @(posedge clk) begin
    write_set <= row_next;
    if (state == STATE_COMPARE) begin
      case (op_code)
        OP_INSERT:          write_ways <= chosen_select;
        OP_INVALIDATE_ADDR: write_ways <= match_select;
        default:            write_ways <= context_mask;
      endcase
    end else begin
      write_ways <= '1;
    end
  end

  // ---------------------------------------------------------------------------
  // Macro requests
  // ---------------------------------------------------------------------------
  logic [7:0] bank_ways;
  dir_word_t  new_dir;
  data_word_t new_data;
  dir_word_t  write_dir;
  data_word_t write_data;
  logic       insert_active;

  assign bank_ways     = op_bank ? 8'hF0 : 8'h0F;
  assign insert_active = write_active && (op_code == OP_INSERT);

  assign new_dir.valid      = 1'b1;
  assign new_dir.context_id = record.context_id;
  assign new_dir.tag        = guest_tag(record.guest);

  always_comb begin
    new_data             = '0;
    new_data.kind1       = record.kinds[3:2];
    new_data.kind0       = record.kinds[1:0];
    new_data.link1       = record.link1;
    new_data.link0       = record.link0;
    new_data.return_link = record.return_link;
    new_data.length      = record.length;
    new_data.host        = record.host;
    new_data.parity      = data_parity(new_data);
  end

  // Words of an insert, registered ahead of the write with their parity
  always_ff @(posedge clk) begin
    if (state == STATE_COMPARE) begin
      write_dir  <= new_dir;
      write_data <= new_data;
    end
  end

  always_comb begin
    dir_enable  = '0;
    dir_write   = 1'b0;
    dir_word    = '0;
    data_enable = '0;
    data_write  = 1'b0;
    data_word   = write_data;
    if (state == STATE_CLEAR) begin
      dir_enable  = '1;
      dir_write   = 1'b1;
      data_enable = '1;
      data_write  = 1'b1;
      data_word   = '0;
    end else if (state == STATE_READ) begin
      dir_enable = (op_code == OP_INVALIDATE_CTX) ? 8'hFF : bank_ways;
    end else if (context_scan && !last_row) begin
      dir_enable = 8'hFF;
    end else if (write_active) begin
      dir_enable = write_ways;
      dir_write  = 1'b1;
      if (insert_active) begin
        dir_word    = write_dir;
        data_enable = write_ways;
        data_write  = 1'b1;
      end
    end
  end

  assign set = context_scan ? row + 8'd1 : row;

  // Banks whose directories the fill uses in this cycle, registered for the
  // arbitration; a walk holds both banks throughout, an insert or invalidate
  // address leaves its compare cycle to lookups
  logic [1:0] hold_next;
  logic [1:0] operation_banks;
  logic [1:0] operation_code;

  assign operation_code  = start ? record.op : op_code;
  assign operation_banks = (operation_code == OP_INVALIDATE_CTX) || (operation_code == OP_INVALIDATE_ALL)
                         ? 2'b11
                         : ((start ? record_index[8] : op_bank) ? 2'b10 : 2'b01);

  always_comb begin
    case (state_next)
      STATE_CLEAR:   hold_next = 2'b11;
      STATE_IDLE:    hold_next = 2'b00;
      STATE_COMPARE: hold_next = (operation_banks == 2'b11) ? 2'b11 : 2'b00;
      default:       hold_next = operation_banks;
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dir_hold <= 2'b11;
    end else begin
      dir_hold <= hold_next;
    end
  end

  // Copy of the data write enables for the write-data multiplexers alone,
  // so that their load stays off the address select
  always_ff @(posedge clk) begin
    if (reset) begin
      data_select <= '1;
    end else if (state_next == STATE_CLEAR) begin
      data_select <= '1;
    end else if ((state == STATE_COMPARE) && (op_code == OP_INSERT)) begin
      data_select <= chosen_select;
    end else begin
      data_select <= '0;
    end
  end

  // Bank whose data macros an insert writes in the next cycle
  assign data_next = ((state == STATE_COMPARE) && (op_code == OP_INSERT)) ? (op_bank ? 2'b10 : 2'b01) : 2'b00;

  // ---------------------------------------------------------------------------
  // Write report and replacement update
  // ---------------------------------------------------------------------------
  assign report.valid = write_active;
  assign report.set   = write_set;
  assign report.ways  = write_ways;

  assign insert_write   = insert_active;
  assign insert_pointer = '{bank: op_bank, set: write_set, way: op_way};

  assign replace_set    = {op_bank, row};
  assign replace_update = insert_active;
  assign replace_way    = op_way;

  // ---------------------------------------------------------------------------
  // Shadow map, in the last cycle of each operation
  // ---------------------------------------------------------------------------
  // A lookup that read a row before its write is stale and inserts nothing,
  // but one that read it earlier may insert the old translation while a walk
  // is still going on; the shadow operation therefore follows the last write.
  assign shadow_update_valid     = insert_active;
  assign shadow_update_host      = record.host;
  assign shadow_update_length    = record.length;
  assign shadow_invalidate_valid = operation_done && (op_code != OP_INSERT);
  assign shadow_invalidate_op    = op_code;

endmodule
