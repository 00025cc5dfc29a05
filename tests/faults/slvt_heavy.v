// deliberate test bug: three of the four cells are SLVT, over the 35% ceiling
module slvt_heavy (
  input  a,
  input  b,
  input  clk,
  output y
);

  wire n1;
  wire n2;
  wire n3;

  NAND2xp33_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx2_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx4f_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop (.CLK(clk), .D(n3), .QN(y));

endmodule
