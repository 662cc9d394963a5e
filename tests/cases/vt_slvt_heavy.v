// ===========================================================================
// vt_slvt_heavy.v : netlist with too many SLVT cells
// ===========================================================================

module vt_slvt_heavy (input a, input b, output y, output z);
  wire n1;
  wire n2;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
  TAPCELL_ASAP7_75t_R u_tap ();
  FILLERxp5_ASAP7_75t_R u_fill ();
  INVx1_ASAP7_75t_L u_inv_low (.A(n2), .Y(z));
endmodule
