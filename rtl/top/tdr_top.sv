// TSV data router top: eight tiles, with the AXI4-Lite slave, ring master, counter totals, clocks and resets in the
// spine. Every PHY and TSV port vector is sliced per tile, tile 0 lowest. The test bus and scan chains run up each
// column (tiles 0 to 3 and 4 to 7), and the configuration ring runs 0, 1, 2, 3, 7, 6, 5, 4 back to the spine.
module tdr_top (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_aresetn,
  output logic          clk_axi_out,
  input  logic          scan_clk,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [15:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [15:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,

  input  logic [63:0]   phy_wr_valid,
  output logic [63:0]   phy_wr_ready,
  input  logic [4095:0] phy_wr_data,
  input  logic [511:0]  phy_wr_dbi,
  input  logic [511:0]  phy_wr_ecc,
  input  logic [127:0]  phy_wr_bg,
  output logic [63:0]   phy_rd_valid,
  input  logic [63:0]   phy_rd_ready,
  output logic [4095:0] phy_rd_data,
  output logic [511:0]  phy_rd_dbi,
  output logic [511:0]  phy_rd_ecc,

  output logic [2559:0] tsv_dn_lane,
  output logic [31:0]   tsv_dn_valid,
  input  logic [31:0]   tsv_dn_ready,
  output logic [95:0]   tsv_dn_pc,
  output logic [63:0]   tsv_dn_beat,
  output logic [127:0]  tsv_dn_seq,
  input  logic [2559:0] tsv_up_lane,
  input  logic [31:0]   tsv_up_valid,
  output logic [31:0]   tsv_up_ready,
  input  logic [95:0]   tsv_up_pc,
  input  logic [63:0]   tsv_up_beat,
  input  logic [127:0]  tsv_up_seq,

  input  logic [575:0]  tbus_in,
  output logic [575:0]  tbus_out
);

  logic        core_clk;
  logic        clk_axi;
  logic        axi_edge_next;
  logic        joint_reset;
  logic [7:0]  tile_rst_n;
  logic        core_reset;
  logic        axi_reset;

  logic        request_valid;
  logic        request_toggle;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_data;
  logic        core_alive;
  logic        taken_toggle;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] response_data;

  logic        ring_out_valid;
  logic [47:0] ring_out_flit;
  logic [7:0]  tile_cfg_valid;
  logic [47:0] tile_cfg_flit [8];

  logic [2:0]  total_tile;
  logic [5:0]  total_counter;
  logic        total_clear;
  logic        total_add;
  logic [15:0] total_amount;
  logic [31:0] total_read_data;

  logic [287:0] tbus_west [3];
  logic [287:0] tbus_east [3];
  logic [15:0]  scan_west [3];
  logic [15:0]  scan_east [3];

  // Clocks
  tdr_clock_mux u_clock_mux (
    .clk0    (clk),
    .clk1    (scan_clk),
    .select  (test_mode),
    .clk_out (core_clk)
  );

  tdr_clock_divider u_clock_divider (
    .clk           (core_clk),
    .joint_reset   (joint_reset),
    .test_mode     (test_mode),
    .clk_axi       (clk_axi),
    .axi_edge_next (axi_edge_next)
  );

  assign clk_axi_out = clk_axi;

  // Resets
  tdr_reset_pipeline u_reset_pipeline (
    .clk         (core_clk),
    .clk_axi     (clk_axi),
    .rst_n       (rst_n),
    .axi_aresetn (axi_aresetn),
    .test_mode   (test_mode),
    .joint_reset (joint_reset),
    .tile_rst_n  (tile_rst_n),
    .core_reset  (core_reset),
    .axi_reset   (axi_reset)
  );

  // AXI4-Lite slave
  tdr_axi_slave u_axi_slave (
    .clk             (clk_axi),
    .reset           (axi_reset),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .request_valid   (request_valid),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_alive      (core_alive),
    .taken_toggle    (taken_toggle),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data)
  );

  // Ring master and sweep
  tdr_ring_master u_ring_master (
    .clk             (core_clk),
    .reset           (core_reset),
    .axi_edge_next   (axi_edge_next),
    .request_valid   (request_valid),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .core_alive      (core_alive),
    .taken_toggle    (taken_toggle),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_data   (response_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_flit   (ring_out_flit),
    .ring_in_valid   (tile_cfg_valid[4]),
    .ring_in_flit    (tile_cfg_flit[4]),
    .total_tile      (total_tile),
    .total_counter   (total_counter),
    .total_clear     (total_clear),
    .total_add       (total_add),
    .total_amount    (total_amount),
    .total_read_data (total_read_data)
  );

  // Counter totals
  tdr_counter_totals u_counter_totals (
    .clk            (core_clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .select_tile    (total_tile),
    .select_counter (total_counter),
    .clear          (total_clear),
    .add            (total_add),
    .add_amount     (total_amount),
    .read_data      (total_read_data)
  );

  // The spine's own chains are stitched in layout
  assign scan_out[35:32] = 4'h0;

  // Tile 0
  tdr_tile u_tile0 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[0]),
    .phy_wr_valid  (phy_wr_valid[7:0]),
    .phy_wr_ready  (phy_wr_ready[7:0]),
    .phy_wr_data   (phy_wr_data[511:0]),
    .phy_wr_dbi    (phy_wr_dbi[63:0]),
    .phy_wr_ecc    (phy_wr_ecc[63:0]),
    .phy_wr_bg     (phy_wr_bg[15:0]),
    .phy_rd_valid  (phy_rd_valid[7:0]),
    .phy_rd_ready  (phy_rd_ready[7:0]),
    .phy_rd_data   (phy_rd_data[511:0]),
    .phy_rd_dbi    (phy_rd_dbi[63:0]),
    .phy_rd_ecc    (phy_rd_ecc[63:0]),
    .tsv_dn_lane   (tsv_dn_lane[319:0]),
    .tsv_dn_valid  (tsv_dn_valid[3:0]),
    .tsv_dn_ready  (tsv_dn_ready[3:0]),
    .tsv_dn_pc     (tsv_dn_pc[11:0]),
    .tsv_dn_beat   (tsv_dn_beat[7:0]),
    .tsv_dn_seq    (tsv_dn_seq[15:0]),
    .tsv_up_lane   (tsv_up_lane[319:0]),
    .tsv_up_valid  (tsv_up_valid[3:0]),
    .tsv_up_ready  (tsv_up_ready[3:0]),
    .tsv_up_pc     (tsv_up_pc[11:0]),
    .tsv_up_beat   (tsv_up_beat[7:0]),
    .tsv_up_seq    (tsv_up_seq[15:0]),
    .tbus_in       (tbus_in[287:0]),
    .tbus_out      (tbus_west[0]),
    .cfg_in_valid  (ring_out_valid),
    .cfg_in_flit   (ring_out_flit),
    .cfg_out_valid (tile_cfg_valid[0]),
    .cfg_out_flit  (tile_cfg_flit[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:0]),
    .scan_out      (scan_west[0])
  );

  // Tile 1
  tdr_tile u_tile1 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[1]),
    .phy_wr_valid  (phy_wr_valid[15:8]),
    .phy_wr_ready  (phy_wr_ready[15:8]),
    .phy_wr_data   (phy_wr_data[1023:512]),
    .phy_wr_dbi    (phy_wr_dbi[127:64]),
    .phy_wr_ecc    (phy_wr_ecc[127:64]),
    .phy_wr_bg     (phy_wr_bg[31:16]),
    .phy_rd_valid  (phy_rd_valid[15:8]),
    .phy_rd_ready  (phy_rd_ready[15:8]),
    .phy_rd_data   (phy_rd_data[1023:512]),
    .phy_rd_dbi    (phy_rd_dbi[127:64]),
    .phy_rd_ecc    (phy_rd_ecc[127:64]),
    .tsv_dn_lane   (tsv_dn_lane[639:320]),
    .tsv_dn_valid  (tsv_dn_valid[7:4]),
    .tsv_dn_ready  (tsv_dn_ready[7:4]),
    .tsv_dn_pc     (tsv_dn_pc[23:12]),
    .tsv_dn_beat   (tsv_dn_beat[15:8]),
    .tsv_dn_seq    (tsv_dn_seq[31:16]),
    .tsv_up_lane   (tsv_up_lane[639:320]),
    .tsv_up_valid  (tsv_up_valid[7:4]),
    .tsv_up_ready  (tsv_up_ready[7:4]),
    .tsv_up_pc     (tsv_up_pc[23:12]),
    .tsv_up_beat   (tsv_up_beat[15:8]),
    .tsv_up_seq    (tsv_up_seq[31:16]),
    .tbus_in       (tbus_west[0]),
    .tbus_out      (tbus_west[1]),
    .cfg_in_valid  (tile_cfg_valid[0]),
    .cfg_in_flit   (tile_cfg_flit[0]),
    .cfg_out_valid (tile_cfg_valid[1]),
    .cfg_out_flit  (tile_cfg_flit[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_west[0]),
    .scan_out      (scan_west[1])
  );

  // Tile 2
  tdr_tile u_tile2 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[2]),
    .phy_wr_valid  (phy_wr_valid[23:16]),
    .phy_wr_ready  (phy_wr_ready[23:16]),
    .phy_wr_data   (phy_wr_data[1535:1024]),
    .phy_wr_dbi    (phy_wr_dbi[191:128]),
    .phy_wr_ecc    (phy_wr_ecc[191:128]),
    .phy_wr_bg     (phy_wr_bg[47:32]),
    .phy_rd_valid  (phy_rd_valid[23:16]),
    .phy_rd_ready  (phy_rd_ready[23:16]),
    .phy_rd_data   (phy_rd_data[1535:1024]),
    .phy_rd_dbi    (phy_rd_dbi[191:128]),
    .phy_rd_ecc    (phy_rd_ecc[191:128]),
    .tsv_dn_lane   (tsv_dn_lane[959:640]),
    .tsv_dn_valid  (tsv_dn_valid[11:8]),
    .tsv_dn_ready  (tsv_dn_ready[11:8]),
    .tsv_dn_pc     (tsv_dn_pc[35:24]),
    .tsv_dn_beat   (tsv_dn_beat[23:16]),
    .tsv_dn_seq    (tsv_dn_seq[47:32]),
    .tsv_up_lane   (tsv_up_lane[959:640]),
    .tsv_up_valid  (tsv_up_valid[11:8]),
    .tsv_up_ready  (tsv_up_ready[11:8]),
    .tsv_up_pc     (tsv_up_pc[35:24]),
    .tsv_up_beat   (tsv_up_beat[23:16]),
    .tsv_up_seq    (tsv_up_seq[47:32]),
    .tbus_in       (tbus_west[1]),
    .tbus_out      (tbus_west[2]),
    .cfg_in_valid  (tile_cfg_valid[1]),
    .cfg_in_flit   (tile_cfg_flit[1]),
    .cfg_out_valid (tile_cfg_valid[2]),
    .cfg_out_flit  (tile_cfg_flit[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_west[1]),
    .scan_out      (scan_west[2])
  );

  // Tile 3
  tdr_tile u_tile3 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[3]),
    .phy_wr_valid  (phy_wr_valid[31:24]),
    .phy_wr_ready  (phy_wr_ready[31:24]),
    .phy_wr_data   (phy_wr_data[2047:1536]),
    .phy_wr_dbi    (phy_wr_dbi[255:192]),
    .phy_wr_ecc    (phy_wr_ecc[255:192]),
    .phy_wr_bg     (phy_wr_bg[63:48]),
    .phy_rd_valid  (phy_rd_valid[31:24]),
    .phy_rd_ready  (phy_rd_ready[31:24]),
    .phy_rd_data   (phy_rd_data[2047:1536]),
    .phy_rd_dbi    (phy_rd_dbi[255:192]),
    .phy_rd_ecc    (phy_rd_ecc[255:192]),
    .tsv_dn_lane   (tsv_dn_lane[1279:960]),
    .tsv_dn_valid  (tsv_dn_valid[15:12]),
    .tsv_dn_ready  (tsv_dn_ready[15:12]),
    .tsv_dn_pc     (tsv_dn_pc[47:36]),
    .tsv_dn_beat   (tsv_dn_beat[31:24]),
    .tsv_dn_seq    (tsv_dn_seq[63:48]),
    .tsv_up_lane   (tsv_up_lane[1279:960]),
    .tsv_up_valid  (tsv_up_valid[15:12]),
    .tsv_up_ready  (tsv_up_ready[15:12]),
    .tsv_up_pc     (tsv_up_pc[47:36]),
    .tsv_up_beat   (tsv_up_beat[31:24]),
    .tsv_up_seq    (tsv_up_seq[63:48]),
    .tbus_in       (tbus_west[2]),
    .tbus_out      (tbus_out[287:0]),
    .cfg_in_valid  (tile_cfg_valid[2]),
    .cfg_in_flit   (tile_cfg_flit[2]),
    .cfg_out_valid (tile_cfg_valid[3]),
    .cfg_out_flit  (tile_cfg_flit[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_west[2]),
    .scan_out      (scan_out[15:0])
  );

  // Tile 4
  tdr_tile u_tile4 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[4]),
    .phy_wr_valid  (phy_wr_valid[39:32]),
    .phy_wr_ready  (phy_wr_ready[39:32]),
    .phy_wr_data   (phy_wr_data[2559:2048]),
    .phy_wr_dbi    (phy_wr_dbi[319:256]),
    .phy_wr_ecc    (phy_wr_ecc[319:256]),
    .phy_wr_bg     (phy_wr_bg[79:64]),
    .phy_rd_valid  (phy_rd_valid[39:32]),
    .phy_rd_ready  (phy_rd_ready[39:32]),
    .phy_rd_data   (phy_rd_data[2559:2048]),
    .phy_rd_dbi    (phy_rd_dbi[319:256]),
    .phy_rd_ecc    (phy_rd_ecc[319:256]),
    .tsv_dn_lane   (tsv_dn_lane[1599:1280]),
    .tsv_dn_valid  (tsv_dn_valid[19:16]),
    .tsv_dn_ready  (tsv_dn_ready[19:16]),
    .tsv_dn_pc     (tsv_dn_pc[59:48]),
    .tsv_dn_beat   (tsv_dn_beat[39:32]),
    .tsv_dn_seq    (tsv_dn_seq[79:64]),
    .tsv_up_lane   (tsv_up_lane[1599:1280]),
    .tsv_up_valid  (tsv_up_valid[19:16]),
    .tsv_up_ready  (tsv_up_ready[19:16]),
    .tsv_up_pc     (tsv_up_pc[59:48]),
    .tsv_up_beat   (tsv_up_beat[39:32]),
    .tsv_up_seq    (tsv_up_seq[79:64]),
    .tbus_in       (tbus_in[575:288]),
    .tbus_out      (tbus_east[0]),
    .cfg_in_valid  (tile_cfg_valid[5]),
    .cfg_in_flit   (tile_cfg_flit[5]),
    .cfg_out_valid (tile_cfg_valid[4]),
    .cfg_out_flit  (tile_cfg_flit[4]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[31:16]),
    .scan_out      (scan_east[0])
  );

  // Tile 5
  tdr_tile u_tile5 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[5]),
    .phy_wr_valid  (phy_wr_valid[47:40]),
    .phy_wr_ready  (phy_wr_ready[47:40]),
    .phy_wr_data   (phy_wr_data[3071:2560]),
    .phy_wr_dbi    (phy_wr_dbi[383:320]),
    .phy_wr_ecc    (phy_wr_ecc[383:320]),
    .phy_wr_bg     (phy_wr_bg[95:80]),
    .phy_rd_valid  (phy_rd_valid[47:40]),
    .phy_rd_ready  (phy_rd_ready[47:40]),
    .phy_rd_data   (phy_rd_data[3071:2560]),
    .phy_rd_dbi    (phy_rd_dbi[383:320]),
    .phy_rd_ecc    (phy_rd_ecc[383:320]),
    .tsv_dn_lane   (tsv_dn_lane[1919:1600]),
    .tsv_dn_valid  (tsv_dn_valid[23:20]),
    .tsv_dn_ready  (tsv_dn_ready[23:20]),
    .tsv_dn_pc     (tsv_dn_pc[71:60]),
    .tsv_dn_beat   (tsv_dn_beat[47:40]),
    .tsv_dn_seq    (tsv_dn_seq[95:80]),
    .tsv_up_lane   (tsv_up_lane[1919:1600]),
    .tsv_up_valid  (tsv_up_valid[23:20]),
    .tsv_up_ready  (tsv_up_ready[23:20]),
    .tsv_up_pc     (tsv_up_pc[71:60]),
    .tsv_up_beat   (tsv_up_beat[47:40]),
    .tsv_up_seq    (tsv_up_seq[95:80]),
    .tbus_in       (tbus_east[0]),
    .tbus_out      (tbus_east[1]),
    .cfg_in_valid  (tile_cfg_valid[6]),
    .cfg_in_flit   (tile_cfg_flit[6]),
    .cfg_out_valid (tile_cfg_valid[5]),
    .cfg_out_flit  (tile_cfg_flit[5]),
    .scan_en       (scan_en),
    .scan_in       (scan_east[0]),
    .scan_out      (scan_east[1])
  );

  // Tile 6
  tdr_tile u_tile6 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[6]),
    .phy_wr_valid  (phy_wr_valid[55:48]),
    .phy_wr_ready  (phy_wr_ready[55:48]),
    .phy_wr_data   (phy_wr_data[3583:3072]),
    .phy_wr_dbi    (phy_wr_dbi[447:384]),
    .phy_wr_ecc    (phy_wr_ecc[447:384]),
    .phy_wr_bg     (phy_wr_bg[111:96]),
    .phy_rd_valid  (phy_rd_valid[55:48]),
    .phy_rd_ready  (phy_rd_ready[55:48]),
    .phy_rd_data   (phy_rd_data[3583:3072]),
    .phy_rd_dbi    (phy_rd_dbi[447:384]),
    .phy_rd_ecc    (phy_rd_ecc[447:384]),
    .tsv_dn_lane   (tsv_dn_lane[2239:1920]),
    .tsv_dn_valid  (tsv_dn_valid[27:24]),
    .tsv_dn_ready  (tsv_dn_ready[27:24]),
    .tsv_dn_pc     (tsv_dn_pc[83:72]),
    .tsv_dn_beat   (tsv_dn_beat[55:48]),
    .tsv_dn_seq    (tsv_dn_seq[111:96]),
    .tsv_up_lane   (tsv_up_lane[2239:1920]),
    .tsv_up_valid  (tsv_up_valid[27:24]),
    .tsv_up_ready  (tsv_up_ready[27:24]),
    .tsv_up_pc     (tsv_up_pc[83:72]),
    .tsv_up_beat   (tsv_up_beat[55:48]),
    .tsv_up_seq    (tsv_up_seq[111:96]),
    .tbus_in       (tbus_east[1]),
    .tbus_out      (tbus_east[2]),
    .cfg_in_valid  (tile_cfg_valid[7]),
    .cfg_in_flit   (tile_cfg_flit[7]),
    .cfg_out_valid (tile_cfg_valid[6]),
    .cfg_out_flit  (tile_cfg_flit[6]),
    .scan_en       (scan_en),
    .scan_in       (scan_east[1]),
    .scan_out      (scan_east[2])
  );

  // Tile 7
  tdr_tile u_tile7 (
    .clk           (core_clk),
    .rst_n         (tile_rst_n[7]),
    .phy_wr_valid  (phy_wr_valid[63:56]),
    .phy_wr_ready  (phy_wr_ready[63:56]),
    .phy_wr_data   (phy_wr_data[4095:3584]),
    .phy_wr_dbi    (phy_wr_dbi[511:448]),
    .phy_wr_ecc    (phy_wr_ecc[511:448]),
    .phy_wr_bg     (phy_wr_bg[127:112]),
    .phy_rd_valid  (phy_rd_valid[63:56]),
    .phy_rd_ready  (phy_rd_ready[63:56]),
    .phy_rd_data   (phy_rd_data[4095:3584]),
    .phy_rd_dbi    (phy_rd_dbi[511:448]),
    .phy_rd_ecc    (phy_rd_ecc[511:448]),
    .tsv_dn_lane   (tsv_dn_lane[2559:2240]),
    .tsv_dn_valid  (tsv_dn_valid[31:28]),
    .tsv_dn_ready  (tsv_dn_ready[31:28]),
    .tsv_dn_pc     (tsv_dn_pc[95:84]),
    .tsv_dn_beat   (tsv_dn_beat[63:56]),
    .tsv_dn_seq    (tsv_dn_seq[127:112]),
    .tsv_up_lane   (tsv_up_lane[2559:2240]),
    .tsv_up_valid  (tsv_up_valid[31:28]),
    .tsv_up_ready  (tsv_up_ready[31:28]),
    .tsv_up_pc     (tsv_up_pc[95:84]),
    .tsv_up_beat   (tsv_up_beat[63:56]),
    .tsv_up_seq    (tsv_up_seq[127:112]),
    .tbus_in       (tbus_east[2]),
    .tbus_out      (tbus_out[575:288]),
    .cfg_in_valid  (tile_cfg_valid[3]),
    .cfg_in_flit   (tile_cfg_flit[3]),
    .cfg_out_valid (tile_cfg_valid[7]),
    .cfg_out_flit  (tile_cfg_flit[7]),
    .scan_en       (scan_en),
    .scan_in       (scan_east[2]),
    .scan_out      (scan_out[31:16])
  );

endmodule
