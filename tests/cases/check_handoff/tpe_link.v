// ============================================================================
// tpe_link.v : bad case, a cell that no library has
// ============================================================================
module tpe (core_clk, in_tkeep, ev_tvalid);
  input core_clk;
  input [1:0] in_tkeep;
  output ev_tvalid;

  wire captured;
  wire held;

  DFFHQNx1_ASAP7_75t_R ingress (.CLK(core_clk), .D(in_tkeep[0]), .QN(captured));
  AND2x9_ASAP7_75t_R join (.A(captured), .B(in_tkeep[1]), .Y(held));
  DFFHQNx1_ASAP7_75t_R egress (.CLK(core_clk), .D(held), .QN(ev_tvalid));
endmodule
