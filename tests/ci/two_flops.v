// ----------------------------------------------------------------------
// two_flops.v    Two flops, one with a bracketed name
// ----------------------------------------------------------------------

module two_flops_bank (
  input  clk,
  input  d,
  output q
);
  DFFHQNx1_ASAP7_75t_R \g_bank[1].beat_q[46]$_DFF_P_ (.CLK(clk), .D(d), .QN(q));
endmodule

module two_flops (
  input  clk,
  input  d,
  output q
);
  wire middle;

  two_flops_bank u_a (.clk(clk), .d(d), .q(middle));
  DFFHQNx1_ASAP7_75t_R \plain_q$_DFF_P_ (.CLK(clk), .D(middle), .QN(q));
endmodule
