// Clock gate cells of the kit, whose Liberty models leave them out

module tdr_icg_model (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  reg open_latch;

  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;

  assign GCLK = CLK & open_latch;

endmodule

module ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);
  tdr_icg_model u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  tdr_icg_model u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule

module ICGx1_ASAP7_75t_SL (input CLK, input ENA, input SE, output GCLK);
  tdr_icg_model u_gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));
endmodule
