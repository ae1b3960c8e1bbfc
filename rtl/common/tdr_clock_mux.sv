// Static clock select built from kit cells, switched only while both clocks are stopped
module tdr_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_R u_select_inv (
    .Y (select_n),
    .A (select)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .Y  (clk_out),
    .A1 (clk0),
    .A2 (select_n),
    .B1 (clk1),
    .B2 (select)
  );

endmodule
