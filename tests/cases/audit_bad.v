// =============================================================================
// audit_bad.v  Netlist holding one removed cell, for the audit
// =============================================================================

module audit_bad (
  input  wire [4:0] a,
  input  wire       b,
  output wire       y,
  output wire       z
);

  wire partial;

  // Approved cell
  NAND2xp5_ASAP7_75t_R u_keep (
    .A (a[0]),
    .B (b),
    .Y (partial)
  );

  // Removed cell, drive 0.2
  NAND5xp2_ASAP7_75t_R u_removed (
    .A (a[0]),
    .B (a[1]),
    .C (a[2]),
    .D (a[3]),
    .E (a[4]),
    .Y (y)
  );

  INVx1_ASAP7_75t_R u_invert (
    .A (partial),
    .Y (z)
  );

endmodule
