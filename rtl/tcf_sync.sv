// =============================================================================
// tcf_sync.sv  Two-stage synchroniser, one chain per bit
// =============================================================================

module tcf_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] last_stage;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= '0;
      last_stage  <= '0;
    end else begin
      first_stage <= data_in;
      last_stage  <= first_stage;
    end
  end

  assign data_out = last_stage;

endmodule
