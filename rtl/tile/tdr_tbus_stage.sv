// Test-bus register stage, one per tile
module tdr_tbus_stage (
  input  logic         clk,
  input  logic [287:0] tbus_in,
  output logic [287:0] tbus_out
);

  always_ff @(posedge clk) begin
    tbus_out <= tbus_in;
  end

endmodule
