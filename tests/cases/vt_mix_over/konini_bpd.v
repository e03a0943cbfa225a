// -----------------------------------------------------------------------------
// konini_bpd.v    netlist with three SLVT cells in eight
// -----------------------------------------------------------------------------
// 37.5% SLVT, over the 25% limit. The Vt mix check must fail here.

module konini_bpd (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;
  wire n6;
  wire q;

  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n2), .B(a), .Y(n3));
  AND2x2_ASAP7_75t_L u_and (.A(n3), .B(b), .Y(n4));
  OR2x2_ASAP7_75t_L u_or (.A(n4), .B(a), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n6), .QN(q));
  INVx1_ASAP7_75t_L u_out (.A(q), .Y(y));

endmodule
