// Window in which a tile module's own assertions are judged
// Only its instances sit under `ifndef SYNTHESIS, beside the assertions, as
// sign-off's design check takes that guard around assertions alone.
module tdr_check_window (
  input  logic clk,
  input  logic reset,
  output bit   checking
);

  // The window opens after a clock edge with reset high, other than the first
  // edge, and holds while reset is low. The reset registers start at random
  // values, and only before the first edge can their copies differ, so from
  // then on a high reset means that the whole tile is reset. Both flags get
  // their 0 from an initial block.
  bit clocked;
  bit reset_seen;

  initial begin
    clocked    = 1'b0;
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    clocked <= 1'b1;
    if (reset && clocked) begin
      reset_seen <= 1'b1;
    end
  end

  assign checking = reset_seen & ~reset;

endmodule
