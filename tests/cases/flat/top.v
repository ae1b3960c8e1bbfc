// Two tiles of a column, the test bus and the ring running from tile 0 to tile 1 and back to the spine
module tdr_top (clk, tbus_in, tbus_out, cfg_out);
  input clk;
  input [1:0] tbus_in;
  output [1:0] tbus_out;
  output cfg_out;
  wire [1:0] tbus_hop;
  wire clk_root, ring_hop, ring_back, spine_qn;
  BUFx12_ASAP7_75t_R clk_root_buf (.A(clk), .Y(clk_root));
  DFFHQNx1_ASAP7_75t_R ring_q (.CLK(clk_root), .D(ring_back), .QN(spine_qn));
  INVx2_ASAP7_75t_R ring_inv (.A(spine_qn), .Y(cfg_out));
  tdr_tile u_tile0 (.clk(clk_root), .tbus_in(tbus_in), .tbus_out(tbus_hop), .cfg_in(spine_qn), .cfg_out(ring_hop));
  tdr_tile u_tile1 (.clk(clk_root), .tbus_in(tbus_hop), .tbus_out(tbus_out), .cfg_in(ring_hop), .cfg_out(ring_back));
endmodule
