// Top with eight tiles and two RVT cells
module tdr_top (clk, a, y);
  input clk;
  input a;
  output [7:0] y;
  wire n1, n2;
  INVx1_ASAP7_75t_R u_inv (.A(a), .Y(n1));
  BUFx2_ASAP7_75t_R u_buf (.A(n1), .Y(n2));
  tdr_tile u_tile0 (.clk(clk), .a(n2), .y(y[0]));
  tdr_tile u_tile1 (.clk(clk), .a(n2), .y(y[1]));
  tdr_tile u_tile2 (.clk(clk), .a(n2), .y(y[2]));
  tdr_tile u_tile3 (.clk(clk), .a(n2), .y(y[3]));
  tdr_tile u_tile4 (.clk(clk), .a(n2), .y(y[4]));
  tdr_tile u_tile5 (.clk(clk), .a(n2), .y(y[5]));
  tdr_tile u_tile6 (.clk(clk), .a(n2), .y(y[6]));
  tdr_tile u_tile7 (.clk(clk), .a(n2), .y(y[7]));
endmodule
