// Netlist with three SLVT cells in seven, 43%, above the SLVT limit.
module slvt_heavy (a, b, clk, y);
  input a;
  input b;
  input clk;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire n5;

  NAND2xp5_ASAP7_75t_SL u1 (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u2 (.A(n1), .Y(n2));
  NOR2xp33_ASAP7_75t_SL u3 (.A(n2), .B(a), .Y(n3));
  BUFx2_ASAP7_75t_L u4 (.A(n3), .Y(n4));
  INVx1_ASAP7_75t_R u5 (.A(n4), .Y(n5));
  DFFHQNx1_ASAP7_75t_L u6 (.CLK(clk), .D(n5), .QN(y));
  TAPCELL_ASAP7_75t_L u7 ();
  BUFx2_ASAP7_75t_L u8 (.A(b), .Y());
endmodule
