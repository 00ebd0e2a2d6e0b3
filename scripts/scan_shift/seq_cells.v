// =============================================================================
// seq_cells.v  Zero-delay scan flop and clock gate models
// =============================================================================

// The kit's own models of these cells are table primitives, which Verilator
// does not run as registers. These take the cell names and pins, and update
// with non-blocking assignments, so that a zero-delay clock tree of any depth
// gives no race between neighbours of a chain. Netlists are mapped to the
// RVT names before they are read, as every threshold voltage has the same
// function.

// -----------------------------------------------------------------------------
// Scan flops, rising edge, inverted output
// -----------------------------------------------------------------------------
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// -----------------------------------------------------------------------------
// Scan flops, falling edge, inverted output
// -----------------------------------------------------------------------------
module SDFLx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx2_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx3_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFLx4_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(negedge CLK) QN <= ~(SE ? SI : D);
endmodule

// -----------------------------------------------------------------------------
// Clock gates: enable latched while the clock is low
// -----------------------------------------------------------------------------
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg open;
  always @(*) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
