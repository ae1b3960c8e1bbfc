`timescale 1ns/1ps

// Four-state check that no control output of the top is unknown after each reset

module tdr_reset_xcheck_tb;

  localparam int AXI_CYCLES = 8;

  logic clk;
  logic rst_n;
  logic axi_aresetn;
  wire clk_axi_out;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  logic [63:0] phy_wr_valid;
  wire [63:0] phy_wr_ready;
  logic [4095:0] phy_wr_data;
  logic [511:0] phy_wr_dbi;
  logic [511:0] phy_wr_ecc;
  logic [127:0] phy_wr_bg;
  wire [63:0] phy_rd_valid;
  logic [63:0] phy_rd_ready;
  wire [4095:0] phy_rd_data;
  wire [511:0] phy_rd_dbi;
  wire [511:0] phy_rd_ecc;

  wire [2559:0] tsv_dn_lane;
  wire [31:0] tsv_dn_valid;
  logic [31:0] tsv_dn_ready;
  wire [95:0] tsv_dn_pc;
  wire [63:0] tsv_dn_beat;
  wire [127:0] tsv_dn_seq;
  logic [2559:0] tsv_up_lane;
  logic [31:0] tsv_up_valid;
  wire [31:0] tsv_up_ready;
  logic [95:0] tsv_up_pc;
  logic [63:0] tsv_up_beat;
  logic [127:0] tsv_up_seq;

  logic [575:0] tbus_in;
  wire [575:0] tbus_out;

  logic axi_awvalid;
  wire axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [15:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;

  tdr_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .axi_aresetn(axi_aresetn),
    .clk_axi_out(clk_axi_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .phy_wr_valid(phy_wr_valid),
    .phy_wr_ready(phy_wr_ready),
    .phy_wr_data(phy_wr_data),
    .phy_wr_dbi(phy_wr_dbi),
    .phy_wr_ecc(phy_wr_ecc),
    .phy_wr_bg(phy_wr_bg),
    .phy_rd_valid(phy_rd_valid),
    .phy_rd_ready(phy_rd_ready),
    .phy_rd_data(phy_rd_data),
    .phy_rd_dbi(phy_rd_dbi),
    .phy_rd_ecc(phy_rd_ecc),
    .tsv_dn_lane(tsv_dn_lane),
    .tsv_dn_valid(tsv_dn_valid),
    .tsv_dn_ready(tsv_dn_ready),
    .tsv_dn_pc(tsv_dn_pc),
    .tsv_dn_beat(tsv_dn_beat),
    .tsv_dn_seq(tsv_dn_seq),
    .tsv_up_lane(tsv_up_lane),
    .tsv_up_valid(tsv_up_valid),
    .tsv_up_ready(tsv_up_ready),
    .tsv_up_pc(tsv_up_pc),
    .tsv_up_beat(tsv_up_beat),
    .tsv_up_seq(tsv_up_seq),
    .tbus_in(tbus_in),
    .tbus_out(tbus_out),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp)
  );

  int failures;

  initial begin
    clk = 0;
    forever begin
      #0.445 clk = 1;
      #0.444 clk = 0;
    end
  end

  // Control outputs, looked at in both halves of two core cycles
  task automatic check_known(string when);
    repeat (2) begin
      for (int half = 0; half < 2; half++) begin
        if (half == 0)
          @(posedge clk);
        else
          @(negedge clk);
        #0.1;
        if ($isunknown({phy_wr_ready, phy_rd_valid, tsv_dn_valid, tsv_up_ready})) begin
          failures++;
          $error("%s: tile handshake output unknown (phy_wr_ready %h phy_rd_valid %h tsv_dn_valid %h tsv_up_ready %h)",
                 when, phy_wr_ready, phy_rd_valid, tsv_dn_valid, tsv_up_ready);
        end
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid, axi_bresp, axi_rresp})) begin
          failures++;
          $error("%s: AXI control output unknown (awready %b wready %b arready %b bvalid %b bresp %b rvalid %b rresp %b)",
                 when, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_bresp, axi_rvalid, axi_rresp);
        end
        if ($isunknown(clk_axi_out)) begin
          failures++;
          $error("%s: clk_axi_out unknown", when);
        end
        if ($isunknown(scan_out)) begin
          failures++;
          $error("%s: scan_out unknown (%h)", when, scan_out);
        end
      end
    end
  endtask

  initial begin
    bit skip_reset;
    failures = 0;
    skip_reset = $test$plusargs("skip_reset");
    scan_clk = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    phy_wr_valid = '0;
    phy_wr_data = '0;
    phy_wr_dbi = '0;
    phy_wr_ecc = '0;
    phy_wr_bg = '0;
    phy_rd_ready = '0;
    tsv_dn_ready = '0;
    tsv_up_lane = '0;
    tsv_up_valid = '0;
    tsv_up_pc = '0;
    tsv_up_beat = '0;
    tsv_up_seq = '0;
    tbus_in = '0;
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 0;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 0;

    // both resets from power-up, unless the bad case asks to leave them out
    rst_n = skip_reset;
    axi_aresetn = skip_reset;
    repeat (12) @(negedge clk);
    check_known("during both resets");
    repeat (8) @(negedge clk);
    rst_n = 1;
    axi_aresetn = 1;
    repeat (12) @(negedge clk);
    check_known("after both resets");

    // core reset alone, at its minimum length
    @(negedge clk);
    rst_n = 0;
    repeat (10) @(negedge clk);
    check_known("during the core reset");
    repeat (4) @(negedge clk);
    rst_n = 1;
    repeat (12) @(negedge clk);
    check_known("after the core reset");

    // AXI reset alone, eight AXI cycles
    @(negedge clk);
    axi_aresetn = 0;
    repeat (AXI_CYCLES) @(posedge clk_axi_out);
    @(negedge clk);
    axi_aresetn = 1;
    repeat (12) @(negedge clk);
    check_known("after the AXI reset");

    if (failures == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown outputs", failures);
    $finish;
  end

endmodule
