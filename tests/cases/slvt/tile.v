// Tile with one SLVT cell in four
module tdr_tile (clk, a, y);
  input clk;
  input a;
  output y;
  wire n1, n2, n3;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_SL u_buf (.A(n1), .Y(n2));
  AND2x2_ASAP7_75t_L u_and (.A(n1), .B(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_R u_flop$q (.CLK(clk), .D(n3), .QN(y));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
