// =============================================================================
// scan_shift_tb.sv  Shift through every scan chain of the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // ---------------------------------------------------------------------------
  // Clocks and scan ports
  // ---------------------------------------------------------------------------
  logic        clk     = 1'b0;
  logic        reg_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // Functional inputs stay low, resets stay released
  tcf dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .reg_clk   (reg_clk),
    .reg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Register state of every scan flop, in the order of probes.txt
  // ---------------------------------------------------------------------------
  `include "scan_probes.svh"

  // ---------------------------------------------------------------------------
  // Run settings
  // ---------------------------------------------------------------------------
  logic [15:0] pattern [0:65535];
  string       pattern_file;
  int          cycles;
  int          snap_first;
  int          snap_count;

  // ---------------------------------------------------------------------------
  // Shift: scan_in changes and scan_out is sampled at the falling edge
  // ---------------------------------------------------------------------------
  // Both clocks run at the shift period of 10 ns, rising together.
  initial begin
    if (!$value$plusargs("pattern=%s", pattern_file)) $fatal(1, "no +pattern");
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles");
    if (!$value$plusargs("snap_first=%d", snap_first)) $fatal(1, "no +snap_first");
    if (!$value$plusargs("snap_count=%d", snap_count)) $fatal(1, "no +snap_count");
    if (cycles > 65536) $fatal(1, "more than 65536 cycles");
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    scan_in = pattern[0];

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      clk     = 1'b1;
      reg_clk = 1'b1;
      #5;
      clk     = 1'b0;
      reg_clk = 1'b0;
      $display("OUT %0d %h", cycle, scan_out);

      // One display call takes at most 8192 bits in the open simulator, so
      // the state goes out in words of 4096
      if (cycle >= snap_first && cycle < snap_first + snap_count) begin
        for (int word = 0; word < WORDS; word++) begin
          $display("STATE %0d %0d %h", cycle, word, state[word * 4096 +: 4096]);
        end
      end

      if (cycle + 1 < cycles) begin
        scan_in = pattern[cycle + 1];
      end
    end

    $display("SHIFT DONE");
    $finish;
  end

endmodule
