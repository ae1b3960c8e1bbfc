// Reset synchronizers and pipelines of the spine. rst_n and axi_aresetn are synchronized in their own clocks, and
// axi_aresetn once more in the core clock, where both together form the joint reset that sets the divider phase.
// The core reset reaches every tile through three registers (the tile adds its own fourth) and the ring master two
// cycles later. The AXI slave reset is held two divided cycles past the joint reset, so the slave starts only once
// the division has restarted.
module tdr_reset_pipeline (
  input  logic       clk,
  input  logic       clk_axi,
  input  logic       rst_n,
  input  logic       axi_aresetn,
  input  logic       test_mode,
  output logic       joint_reset,
  output logic [7:0] tile_rst_n,
  output logic       core_reset,
  output logic       axi_reset
);

  logic core_sync_n;
  logic axi_core_sync_n;
  logic axi_sync_n;
  logic core_release;
  logic axi_core_release;
  logic axi_release;
  logic core_stage1;
  logic core_stage2;
  logic master_stage3;
  logic master_stage4;
  logic master_stage5;
  logic [1:0] axi_hold;

  // Synchronizers
  tdr_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  tdr_sync u_axi_core_sync (
    .clk      (clk),
    .data_in  (axi_aresetn),
    .data_out (axi_core_sync_n)
  );

  tdr_sync u_axi_sync (
    .clk      (clk_axi),
    .data_in  (axi_aresetn),
    .data_out (axi_sync_n)
  );

  // Test mode holds every synchronized reset inactive
  assign core_release     = core_sync_n | test_mode;
  assign axi_core_release = axi_core_sync_n | test_mode;
  assign axi_release      = axi_sync_n | test_mode;

  assign joint_reset = ~core_release & ~axi_core_release;

  // Core reset pipeline
  // Each tile gets its own last stage so that it can be placed at the tile's reset pin.
  always_ff @(posedge clk) begin
    core_stage1 <= core_release;
    core_stage2 <= core_stage1;
    tile_rst_n  <= {8{core_stage2}};
  end

  // Ring master and sweep, one cycle after the tiles' own reset register
  always_ff @(posedge clk) begin
    master_stage3 <= core_stage2;
    master_stage4 <= master_stage3;
    master_stage5 <= master_stage4;
  end

  assign core_reset = ~master_stage5;

  // AXI slave reset, stretched past the joint reset
  // The joint reset comes from core-clock flops. Both clocks leave one root, so clk_axi samples it directly.
  always_ff @(posedge clk_axi) begin
    if (~axi_release | joint_reset) begin
      axi_hold <= 2'b11;
    end else begin
      axi_hold <= {axi_hold[0], 1'b0};
    end
  end

  assign axi_reset = axi_hold[1];

endmodule
