// =============================================================================
// tcf_reset_sync.sv  Two-stage reset synchroniser, synchronous output
// =============================================================================

module tcf_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  output logic reset
);

  logic first_stage;
  logic last_stage;

  // The raw reset enters only as data, because the kit has no scan flip-flop
  // with an asynchronous reset. Both stages carry the active-low level.
  always_ff @(posedge clk) begin
    first_stage <= raw_reset_n;
    last_stage  <= first_stage;
  end

  assign reset = ~last_stage;

endmodule
