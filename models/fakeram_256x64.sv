// =============================================================================
// fakeram_256x64.sv  Behavioural model of the fakeram_256x64 macro
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];

  // ---------------------------------------------------------------------------
  // Whole-word write, read data from the clock edge on
  // ---------------------------------------------------------------------------
  // An unknown enable, write enable or address spoils the read data, and every
  // word too when the access may be a write, so that a four-state run shows it.
  always_ff @(posedge clk) begin
    if ((ce_in !== 1'b0) && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      if (we_in !== 1'b0) begin
        for (int row = 0; row < 256; row++) begin
          memory[row] <= 'x;
        end
      end
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
