// =============================================================================
// tcf_clock_gate.sv  Integrated clock gate cell of the kit
// =============================================================================

module tcf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // RVT gate: the approved list has no SLVT sequential cell
  ICGx1_ASAP7_75t_R u_gate (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
