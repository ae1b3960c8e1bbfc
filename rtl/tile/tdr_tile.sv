// Router tile: eight PCs, four via arrays and one test-bus stage.
// Write beats pass W1 and W2 in a per-PC port, then W3 to W5 in the array
// that the steering table names. Read beats pass R1 and R2 in an array, then
// R3 to R5 in the port of the PC that they are tagged with. Every stage holds
// two beats, so every ready is registered, and tdr_tile_ctrl holds the
// configuration that the stages use.
module tdr_tile #(
  parameter int REMAP_REACH = 4
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [7:0]    phy_wr_valid,
  output logic [7:0]    phy_wr_ready,
  input  logic [511:0]  phy_wr_data,
  input  logic [63:0]   phy_wr_dbi,
  input  logic [63:0]   phy_wr_ecc,
  input  logic [15:0]   phy_wr_bg,

  output logic [7:0]    phy_rd_valid,
  input  logic [7:0]    phy_rd_ready,
  output logic [511:0]  phy_rd_data,
  output logic [63:0]   phy_rd_dbi,
  output logic [63:0]   phy_rd_ecc,

  output logic [319:0]  tsv_dn_lane,
  output logic [3:0]    tsv_dn_valid,
  input  logic [3:0]    tsv_dn_ready,
  output logic [11:0]   tsv_dn_pc,
  output logic [7:0]    tsv_dn_beat,
  output logic [15:0]   tsv_dn_seq,

  input  logic [319:0]  tsv_up_lane,
  input  logic [3:0]    tsv_up_valid,
  output logic [3:0]    tsv_up_ready,
  input  logic [11:0]   tsv_up_pc,
  input  logic [7:0]    tsv_up_beat,
  input  logic [15:0]   tsv_up_seq,

  input  logic [287:0]  tbus_in,
  output logic [287:0]  tbus_out,

  input  logic          cfg_in_valid,
  input  logic [47:0]   cfg_in_flit,
  output logic          cfg_out_valid,
  output logic [47:0]   cfg_out_flit,

  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // Tile reset registers
  // Copies of one reset register, each placed by the logic or the ports that it
  // serves. The port copies (west per PC, east per array, one for the ring)
  // gate nothing but the valid and ready outputs, and they hold rst_n itself,
  // the polarity that the output gate takes, so every such output is low from
  // the first cycle of the tile's reset. Synthesis keeps equal registers apart.
  logic       reset;
  logic       ring_reset;
  logic [3:0] west_reset;
  logic [3:0] east_reset;
  logic [7:0] west_port_run;
  logic [3:0] east_port_run;
  logic       ring_port_run;

  always_ff @(posedge clk) begin
    reset         <= ~rst_n;
    ring_reset    <= ~rst_n;
    west_reset    <= {4{~rst_n}};
    east_reset    <= {4{~rst_n}};
    west_port_run <= {8{rst_n}};
    east_port_run <= {4{rst_n}};
    ring_port_run <= rst_n;
  end

  // Scan chains are stitched after placement.
  assign scan_out = 16'd0;

  // Test bus
  tdr_tbus_stage u_tbus (
    .clk      (clk),
    .tbus_in  (tbus_in),
    .tbus_out (tbus_out)
  );

  // Control and configuration
  logic                enable;
  logic                flush;
  logic [7:0]          dbi_wr_enable;
  logic [7:0]          dbi_rd_enable;
  logic [63:0]         steer;
  logic [4*80*4-1:0]   dn_shift;
  logic [4*80-1:0]     dn_unused;
  logic [4*72*4-1:0]   up_shift;
  logic [4*8*7-1:0]    spare_tsv;
  logic                datapath_drained;
  logic [3:0]          frame_error;
  logic [31:0]         spare_hit;
  logic [7:0]          dropped_beats;

  tdr_tile_ctrl #(
    .REMAP_REACH (REMAP_REACH)
  ) u_ctrl (
    .clk              (clk),
    .reset            (ring_reset),
    .port_run         (ring_port_run),
    .scan_en          (scan_en),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_flit      (cfg_in_flit),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_flit     (cfg_out_flit),
    .enable           (enable),
    .flush            (flush),
    .dbi_wr_enable    (dbi_wr_enable),
    .dbi_rd_enable    (dbi_rd_enable),
    .steer            (steer),
    .dn_shift         (dn_shift),
    .dn_unused        (dn_unused),
    .up_shift         (up_shift),
    .spare_tsv        (spare_tsv),
    .datapath_drained (datapath_drained),
    .frame_error      (frame_error),
    .spare_hit        (spare_hit),
    .dropped_beats    (dropped_beats)
  );

  // The cycle in which enable first reads 0 is the one in which a disable
  // takes effect at the up ports.
  logic enable_last;
  logic enable_falling;

  always_ff @(posedge clk) begin
    if (reset) begin
      enable_last <= 1'b1;
    end else begin
      enable_last <= enable;
    end
  end

  assign enable_falling = enable_last & ~enable;

  // Write ports, W1 and W2
  logic [8*4-1:0]  wr_request;
  logic [7:0]      wr_ready;
  logic [8*78-1:0] wr_beats;
  logic [8*4-1:0]  wr_retiring;
  logic [15:0]     dn_retired_seq;
  logic [15:0]     dn_release_seq;
  logic [7:0]      wr_idle;
  logic [8*3-1:0]  wr_drops;

  for (genvar p = 0; p < 8; p++) begin : g_wr
    tdr_wr_port u_wr_port (
      .clk         (clk),
      .reset       (west_reset[p/2]),
      .port_run    (west_port_run[p]),
      .scan_en     (scan_en),
      .enable      (enable),
      .flush       (flush),
      .dbi_enable  (dbi_wr_enable[p]),
      .steer       (steer[8*p +: 8]),
      .phy_valid   (phy_wr_valid[p]),
      .phy_ready   (phy_wr_ready[p]),
      .phy_data    (phy_wr_data[64*p +: 64]),
      .phy_dbi     (phy_wr_dbi[8*p +: 8]),
      .phy_ecc     (phy_wr_ecc[8*p +: 8]),
      .phy_bg      (phy_wr_bg[2*p +: 2]),
      .out_request (wr_request[4*p +: 4]),
      .out_ready   (wr_ready[p]),
      .out_lanes   (wr_beats[78*p +: 72]),
      .out_beat    (wr_beats[78*p+72 +: 2]),
      .out_seq     (wr_beats[78*p+74 +: 4]),
      .retiring    (wr_retiring[4*p +: 4]),
      .retired_seq (dn_retired_seq),
      .release_seq (dn_release_seq),
      .idle        (wr_idle[p]),
      .drop_count  (wr_drops[3*p +: 3])
    );
  end

  // Down arrays, W3 to W5
  logic [4*8-1:0] dn_request;
  logic [4*8-1:0] dn_take;
  logic [3:0]     dn_idle;
  logic [4*3-1:0] dn_drops;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int p = 0; p < 8; p++) begin
        dn_request[8*a+p] = wr_request[4*p+a];
      end
    end
    for (int p = 0; p < 8; p++) begin
      wr_ready[p] = 1'b0;
      for (int a = 0; a < 4; a++) begin
        wr_ready[p] = wr_ready[p] | dn_take[8*a+p];
      end
    end
  end

  // Words that left the tile
  // The last beat of each word taken at a TSV port is registered here, at the
  // east edge, so tsv_dn_ready loads one flop. The word's PC is held one-hot
  // beside it, and its seq twice: dn_release_seq feeds only the compares that
  // end a write port's wait, which the arbiters read late in the cycle. The
  // write ports clear the word's number a cycle later and allow for that lag.
  logic [3:0]     dn_retired;
  logic [4*8-1:0] dn_retired_pc;

  always_ff @(posedge clk) begin
    for (int a = 0; a < 4; a++) begin
      if (east_reset[a]) begin
        dn_retired[a] <= 1'b0;
      end else begin
        dn_retired[a] <= tsv_dn_valid[a] & tsv_dn_ready[a] & (tsv_dn_beat[2*a +: 2] == 2'd3);
      end
      dn_retired_pc[8*a +: 8] <= 8'd1 << tsv_dn_pc[3*a +: 3];
    end
    dn_retired_seq <= tsv_dn_seq;
    dn_release_seq <= tsv_dn_seq;
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 4; a++) begin
        wr_retiring[4*p+a] = dn_retired[a] & dn_retired_pc[8*a+p];
      end
    end
  end

  for (genvar a = 0; a < 4; a++) begin : g_dn
    tdr_dn_array #(
      .REMAP_REACH (REMAP_REACH)
    ) u_dn_array (
      .clk        (clk),
      .reset      (east_reset[a]),
      .port_run   (east_port_run[a]),
      .scan_en    (scan_en),
      .flush      (flush),
      .request    (dn_request[8*a +: 8]),
      .beats      (wr_beats),
      .take       (dn_take[8*a +: 8]),
      .shift      (dn_shift[320*a +: 320]),
      .unused     (dn_unused[80*a +: 80]),
      .tsv_valid  (tsv_dn_valid[a]),
      .tsv_ready  (tsv_dn_ready[a]),
      .tsv_lane   (tsv_dn_lane[80*a +: 80]),
      .tsv_pc     (tsv_dn_pc[3*a +: 3]),
      .tsv_beat   (tsv_dn_beat[2*a +: 2]),
      .tsv_seq    (tsv_dn_seq[4*a +: 4]),
      .idle       (dn_idle[a]),
      .drop_count (dn_drops[3*a +: 3])
    );
  end

  // Up arrays, R1 and R2
  logic [3:0]      up_valid;
  logic [3:0]      up_ready;
  logic [4*72-1:0] up_lanes;
  logic [4*2-1:0]  up_beat;
  logic [4*8-1:0]  up_pc;
  logic [4*4-1:0]  up_seq;
  logic [3:0]      up_idle;
  logic [4*3-1:0]  up_drops;

  for (genvar a = 0; a < 4; a++) begin : g_up
    tdr_up_array #(
      .REMAP_REACH (REMAP_REACH)
    ) u_up_array (
      .clk            (clk),
      .reset          (east_reset[a]),
      .port_run       (east_port_run[a]),
      .scan_en        (scan_en),
      .enable         (enable),
      .enable_falling (enable_falling),
      .flush          (flush),
      .tsv_valid      (tsv_up_valid[a]),
      .tsv_ready      (tsv_up_ready[a]),
      .tsv_lane       (tsv_up_lane[80*a +: 80]),
      .tsv_pc         (tsv_up_pc[3*a +: 3]),
      .tsv_beat       (tsv_up_beat[2*a +: 2]),
      .tsv_seq        (tsv_up_seq[4*a +: 4]),
      .shift          (up_shift[288*a +: 288]),
      .spare_tsv      (spare_tsv[56*a +: 56]),
      .out_valid      (up_valid[a]),
      .out_ready      (up_ready[a]),
      .out_lanes      (up_lanes[72*a +: 72]),
      .out_beat       (up_beat[2*a +: 2]),
      .out_pc         (up_pc[8*a +: 8]),
      .out_seq        (up_seq[4*a +: 4]),
      .frame_error    (frame_error[a]),
      .spare_hit      (spare_hit[8*a +: 8]),
      .idle           (up_idle[a]),
      .drop_count     (up_drops[3*a +: 3])
    );
  end

  // Read ports, R3 to R5
  logic [8*4-1:0] rd_take;
  logic [8*4-1:0] rd_match;
  logic [7:0]     rd_idle;
  logic [8*3-1:0] rd_drops;

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      for (int a = 0; a < 4; a++) begin
        rd_match[4*p+a] = up_pc[8*a+p];
      end
    end
    for (int a = 0; a < 4; a++) begin
      up_ready[a] = 1'b0;
      for (int p = 0; p < 8; p++) begin
        up_ready[a] = up_ready[a] | rd_take[4*p+a];
      end
    end
  end

`ifndef SYNTHESIS
  // Checks
  bit checking;

  tdr_check_window u_check_window (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  // Each array head goes to at most one read port
  for (genvar a = 0; a < 4; a++) begin : g_take_check
    logic [7:0] takers;

    for (genvar p = 0; p < 8; p++) begin : g_taker
      assign takers[p] = rd_take[4*p+a];
    end

    assert property (@(posedge clk) checking |-> $onehot0(takers));
  end
`endif

  for (genvar p = 0; p < 8; p++) begin : g_rd
    tdr_rd_port u_rd_port (
      .clk        (clk),
      .reset      (west_reset[p/2]),
      .port_run   (west_port_run[p]),
      .scan_en    (scan_en),
      .flush      (flush),
      .dbi_enable (dbi_rd_enable[p]),
      .head_valid (up_valid),
      .head_match (rd_match[4*p +: 4]),
      .head_beat  (up_beat),
      .head_seq   (up_seq),
      .head_lanes (up_lanes),
      .take       (rd_take[4*p +: 4]),
      .phy_valid  (phy_rd_valid[p]),
      .phy_ready  (phy_rd_ready[p]),
      .phy_data   (phy_rd_data[64*p +: 64]),
      .phy_dbi    (phy_rd_dbi[8*p +: 8]),
      .phy_ecc    (phy_rd_ecc[8*p +: 8]),
      .idle       (rd_idle[p]),
      .drop_count (rd_drops[3*p +: 3])
    );
  end

  // Drain status
  assign datapath_drained = (&wr_idle) & (&dn_idle) & (&up_idle) & (&rd_idle);

  // Dropped beats, one cycle behind the per-unit counts
  logic [7:0] drop_total;

  always_comb begin
    drop_total = 8'd0;
    for (int p = 0; p < 8; p++) begin
      drop_total = drop_total + 8'(wr_drops[3*p +: 3]) + 8'(rd_drops[3*p +: 3]);
    end
    for (int a = 0; a < 4; a++) begin
      drop_total = drop_total + 8'(dn_drops[3*a +: 3]) + 8'(up_drops[3*a +: 3]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_beats <= 8'd0;
    end else begin
      dropped_beats <= drop_total;
    end
  end

endmodule
