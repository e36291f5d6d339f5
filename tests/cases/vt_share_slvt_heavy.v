// ============================================================================
// vt_share_slvt_heavy.v : bad case, half of the cells are SLVT
// ============================================================================
module case_top (input a, input b, output y, output z);
  wire n1;
  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_L u2 (.A(n1), .Y(y));
  TAPCELL_ASAP7_75t_L u3 ();
  BUFx2_ASAP7_75t_SL u4 (.A(n1), .Y(z));
  INVx2_ASAP7_75t_R u5 (.A(a), .Y());
endmodule
