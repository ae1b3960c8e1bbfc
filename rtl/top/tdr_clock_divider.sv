// Core clock divided by two with a clock gate, so clk_axi edges fall on clk edges
module tdr_clock_divider (
  input  logic clk,
  input  logic joint_reset,
  input  logic test_mode,
  output logic clk_axi,
  output logic axi_edge_next
);

  logic phase;
  logic gate_enable;

  // Phase flop
  // Only the joint reset sets the phase, so clk_axi keeps running through either reset alone.
  always_ff @(posedge clk) begin
    if (joint_reset) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // Gate held open in joint reset, so clk_axi equals clk and every AXI register sees edges
  assign gate_enable = phase | joint_reset;

  tdr_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (test_mode),
    .gated_clk   (clk_axi)
  );

  // Outside the joint reset clk_axi rises on the next clk edge exactly when phase is 1
  assign axi_edge_next = phase;

endmodule
