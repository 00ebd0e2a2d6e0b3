// =============================================================================
// slvt_heavy.v  Netlist with 2 SLVT cells of 5, for the SLVT check
// =============================================================================

module slvt_heavy (
  input  wire [3:0] a,
  output wire       y
);

  wire first;
  wire second;
  wire third;
  wire fourth;

  NAND2xp5_ASAP7_75t_SL u_first (
    .A (a[0]),
    .B (a[1]),
    .Y (first)
  );

  NOR2xp33_ASAP7_75t_R u_second (
    .A (a[2]),
    .B (a[3]),
    .Y (second)
  );

  INVx1_ASAP7_75t_SL u_third (
    .A (first),
    .Y (third)
  );

  INVx1_ASAP7_75t_L u_fourth (
    .A (second),
    .Y (fourth)
  );

  AND2x2_ASAP7_75t_R u_output (
    .A (third),
    .B (fourth),
    .Y (y)
  );

  // Physical cells count apart
  FILLER_ASAP7_75t_R u_filler ();
  TAPCELL_ASAP7_75t_L u_tap ();

endmodule
