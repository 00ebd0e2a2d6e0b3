// =============================================================================
// tcf_bank_arb.sv  Macro slot arbitration and macro pin multiplexers
// =============================================================================

module tcf_bank_arb
  import tcf_pkg::*;
(
  // Fill, invalidate and table clear
  input  logic [7:0]         fill_dir_enable,
  input  logic               fill_dir_write,
  input  logic [63:0]        fill_dir_word,
  input  logic [7:0]         fill_data_enable,
  input  logic               fill_data_write,
  input  logic [127:0]       fill_data_word,
  input  logic [7:0]         fill_set,
  input  logic [1:0]         fill_data_next,
  input  logic [1:0]         fill_dir_hold,
  input  logic [7:0]         fill_data_select,

  // Demand lookup: directories and, when free, the bank's data macros in
  // D1; else the data macro of the hit way in D2
  input  logic               demand_valid,
  input  logic               demand_bank,
  input  logic [7:0]         demand_set,
  output logic               demand_grant,
  output logic               demand_data_read,
  input  logic [1:0]         demand_data_possible,
  input  logic               demand_data_valid,
  input  logic [2:0]         demand_data_macro,
  input  logic [7:0]         demand_data_set,

  // Link write-back
  input  logic               writeback_valid,
  input  pointer_t           writeback_pointer,
  input  logic [127:0]       writeback_word,
  output logic               writeback_grant,

  // Return-address lookup
  input  logic               return_valid,
  input  logic               return_bank,
  input  logic [7:0]         return_set,
  output logic               return_grant,

  // Chain read, one data macro
  output logic [7:0]         chain_free,
  input  logic               chain_tight,
  input  logic               chain_active,
  input  pointer_t           chain_pointer,

  // Directory macro pins
  output logic [7:0]         dir_chip_enable,
  output logic [7:0]         dir_write_enable,
  output logic [7:0][7:0]    dir_address,
  output logic [7:0][63:0]   dir_write_data,

  // Data macro pins
  output logic [7:0]         data_chip_enable,
  output logic [7:0]         data_write_enable,
  output logic [7:0][7:0]    data_address,
  output logic [7:0][127:0]  data_write_data
);

  localparam int MACROS = BANKS * WAYS;

  // ---------------------------------------------------------------------------
  // Directories: fill, then demand lookup, then return-address lookup
  // ---------------------------------------------------------------------------
  logic [1:0] fill_dir_busy;
  logic [1:0] demand_uses;
  logic [1:0] return_uses;

  // The fill announces its directory use in a register, because a
  // context walk decides its reads late in the cycle
  assign fill_dir_busy = fill_dir_hold;

  // A lookup also waits while the one before it reads a hit way of the same
  // bank in D2, which it could not read in D1, so such reads do not chain
  // up and hold the chain out of the bank; not when the chain waits for
  // prediction entries, which only lookups free
  logic fallback_on_bank;

  assign fallback_on_bank = demand_data_valid && (demand_data_macro[2] == demand_bank);
  assign demand_grant     = demand_valid
                         && !fill_dir_busy[demand_bank]
                         && !(fallback_on_bank && (!chain_tight || fill_data_next[demand_bank]));

  assign return_grant = return_valid
                     && !fill_dir_busy[return_bank]
                     && !(demand_grant && (demand_bank == return_bank));

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      demand_uses[bank] = demand_grant && (demand_bank == bank[0]);
      return_uses[bank] = return_grant && (return_bank == bank[0]);
    end
  end

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      dir_chip_enable[macro]  = fill_dir_enable[macro] || demand_uses[macro/WAYS] || return_uses[macro/WAYS];
      dir_write_enable[macro] = fill_dir_enable[macro] && fill_dir_write;
      dir_write_data[macro]   = fill_dir_word;

      if (fill_dir_busy[macro/WAYS]) begin
        dir_address[macro] = fill_set;
      end else if (demand_uses[macro/WAYS]) begin
        dir_address[macro] = demand_set;
      end else begin
        dir_address[macro] = return_set;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data macros: fill, demand read of D2, write-back, chain, demand read of D1
  // ---------------------------------------------------------------------------
  // The D2 read of a hit way always gets its macro: its lookup was issued
  // only without a fill write on the bank in this cycle, and write-back and
  // chain give way. A write-back gives way on the whole bank of a lookup
  // that may read in D2, from registered state, so that its grant is early.
  // The D1 read of all four ways comes last and happens only when all four
  // macros are free; otherwise the lookup reads its hit way in D2. So the
  // chain never waits for a lookup in D1, and a lookup never waits for the
  // chain.
  logic [MACROS-1:0] demand_data;
  logic [MACROS-1:0] writeback_data;
  logic [MACROS-1:0] chain_data;
  logic [MACROS-1:0] early_free;
  logic [MACROS-1:0] slot_free;
  logic [2:0]        writeback_macro;
  logic [2:0]        chain_macro;

  // A lookup issued in the cycle before a fill writes data on its bank
  // reads all four ways in D1, ahead of write-back and chain, because its
  // D2 read could meet the fill write.
  logic [1:0] demand_before_fill;

  assign demand_before_fill = fill_data_next & demand_uses;

  assign writeback_macro = {writeback_pointer.bank, writeback_pointer.way};
  assign chain_macro     = {chain_pointer.bank, chain_pointer.way};

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      demand_data[macro]    = demand_data_valid && (demand_data_macro == 3'(macro));
      writeback_data[macro] = writeback_valid
                           && (writeback_macro == 3'(macro))
                           && !fill_data_enable[macro]
                           && !demand_data_possible[macro/WAYS]
                           && !demand_before_fill[macro/WAYS];
      slot_free[macro]      = !fill_data_enable[macro] && !demand_data[macro] && !writeback_data[macro];
      chain_free[macro]     = slot_free[macro] && !demand_before_fill[macro/WAYS];
      chain_data[macro]     = chain_active && chain_free[macro] && (chain_macro == 3'(macro));
      early_free[macro]     = slot_free[macro] && demand_uses[macro/WAYS];
    end
  end

  assign writeback_grant  = |writeback_data;
  // A chain read of the same set serves the D1 read of that way as well
  logic chain_same_set;

  assign chain_same_set   = chain_pointer.set == demand_set;
  assign demand_data_read = demand_grant
                         && (&(slot_free[demand_bank*WAYS +: WAYS]
                               & (~chain_data[demand_bank*WAYS +: WAYS] | {WAYS{chain_same_set}})));

  // The chain pointer arrives late, so its multiplexer is the last gate
  // before the pins.
  logic [MACROS-1:0][7:0] other_address;

  always_comb begin
    for (int macro = 0; macro < MACROS; macro++) begin
      if (fill_data_enable[macro]) begin
        other_address[macro] = fill_set;
      end else if (demand_data[macro]) begin
        other_address[macro] = demand_data_set;
      end else if (writeback_data[macro]) begin
        other_address[macro] = writeback_pointer.set;
      end else begin
        other_address[macro] = demand_set;
      end

      data_chip_enable[macro]  = fill_data_enable[macro] || demand_data[macro] || writeback_data[macro]
                              || chain_data[macro] || early_free[macro];
      data_write_enable[macro] = (fill_data_enable[macro] && fill_data_write) || writeback_data[macro];
      data_write_data[macro]   = fill_data_select[macro] ? fill_data_word : writeback_word;
      data_address[macro]      = chain_data[macro] ? chain_pointer.set : other_address[macro];
    end
  end

endmodule
