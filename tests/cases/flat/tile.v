// Two test-bus bits and one ring bit of a tile, each registered once
module tdr_tile (clk, tbus_in, tbus_out, cfg_in, cfg_out);
  input clk;
  input [1:0] tbus_in;
  output [1:0] tbus_out;
  input cfg_in;
  output cfg_out;
  wire clk_leaf, tbus_qn0, tbus_qn1, cfg_qn;
  BUFx4_ASAP7_75t_R clk_buf (.A(clk), .Y(clk_leaf));
  DFFHQNx1_ASAP7_75t_R tbus_q0 (.CLK(clk_leaf), .D(tbus_in[0]), .QN(tbus_qn0));
  DFFHQNx1_ASAP7_75t_R tbus_q1 (.CLK(clk_leaf), .D(tbus_in[1]), .QN(tbus_qn1));
  DFFHQNx1_ASAP7_75t_R cfg_q (.CLK(clk_leaf), .D(cfg_in), .QN(cfg_qn));
  INVx2_ASAP7_75t_R tbus_inv0 (.A(tbus_qn0), .Y(tbus_out[0]));
  INVx2_ASAP7_75t_R tbus_inv1 (.A(tbus_qn1), .Y(tbus_out[1]));
  INVx2_ASAP7_75t_R cfg_inv (.A(cfg_qn), .Y(cfg_out));
endmodule
