// ============================================================================
// heavy.v
// A netlist with half its cells in SLVT
// ============================================================================

module swc_port (a, b, y);
  input  a;
  input  b;
  output y;

  wire n1, n2, n3;

  INVx1_ASAP7_75t_SL first (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL second (.A(n1), .B(b), .Y(n2));
  INVx1_ASAP7_75t_L third (.A(n2), .Y(n3));
  BUFx2_ASAP7_75t_R fourth (.A(n3), .Y(y));
  TAPCELL_ASAP7_75t_R tap ();
endmodule
