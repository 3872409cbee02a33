// ============================================================================
// vt_share_slvt.v                 Vt fault: a netlist of SLVT cells
// ============================================================================

module vt_share_slvt (
  input  logic a,
  input  logic b,
  output logic y
);

  logic n1;
  logic n2;

  NAND2xp5_ASAP7_75t_SL u_first (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_second (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_third (.A(n2), .Y(y));

endmodule
