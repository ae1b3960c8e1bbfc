`timescale 1ns/1ps

// Self-checking testbench of the router top

module tdr_tb;
  import tdr_model::*;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;

  // tile registers
  localparam int R_CTRL = 'h000;
  localparam int R_STATUS = 'h001;
  localparam int R_ERROR = 'h002;
  localparam int R_DBI_EN = 'h003;
  localparam int R_STEER0 = 'h004;
  localparam int R_STEER1 = 'h005;
  localparam int R_MASK = 'h010;
  localparam int R_SPARE_COUNT = 'h040;
  localparam int R_SPARE_TSV = 'h060;
  localparam int R_FLUSH_COUNT = 'h080;

  // top registers
  localparam bit [15:0] A_ID = 16'h0000;
  localparam bit [15:0] A_TOP_STATUS = 16'h0004;
  localparam bit [15:0] A_SWEEP_CTRL = 16'h0008;
  localparam bit [31:0] ID_VALUE = 32'h7D70_0001;

  localparam int TBUS_WIDTH = 576;
  localparam int TBUS_STAGES = 4;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int AXI_RESET_CYCLES = 8;
  localparam real SCAN_PERIOD_NS = 10.0;
  localparam int AXI_TIMEOUT = 4000;
  localparam int SWEEP_ROUND_CYCLES = 6000;

  // host and far-side behaviour
  localparam int HOST_OFF = 0;
  localparam int HOST_STREAM = 1;
  localparam int HOST_RANDOM = 2;
  localparam int GEN_OFF = 0;
  localparam int GEN_WORKLOAD = 1;
  localparam int GEN_RANDOM = 2;
  localparam int FILL_RANDOM = 0;
  localparam int FILL_ZERO = 1;
  localparam int FILL_ONES = 2;

  // Ports

  logic clk;
  logic rst_n;
  logic axi_aresetn;
  wire clk_axi_out;
  logic scan_clk;
  logic test_mode;
  logic scan_en;
  logic [35:0] scan_in;
  wire [35:0] scan_out;

  logic [PCS-1:0] phy_wr_valid;
  wire [PCS-1:0] phy_wr_ready;
  logic [64*PCS-1:0] phy_wr_data;
  logic [8*PCS-1:0] phy_wr_dbi;
  logic [8*PCS-1:0] phy_wr_ecc;
  logic [2*PCS-1:0] phy_wr_bg;
  wire [PCS-1:0] phy_rd_valid;
  logic [PCS-1:0] phy_rd_ready;
  wire [64*PCS-1:0] phy_rd_data;
  wire [8*PCS-1:0] phy_rd_dbi;
  wire [8*PCS-1:0] phy_rd_ecc;

  wire [TSVS*ARRAYS-1:0] tsv_dn_lane;
  wire [ARRAYS-1:0] tsv_dn_valid;
  logic [ARRAYS-1:0] tsv_dn_ready;
  wire [3*ARRAYS-1:0] tsv_dn_pc;
  wire [2*ARRAYS-1:0] tsv_dn_beat;
  wire [4*ARRAYS-1:0] tsv_dn_seq;
  logic [TSVS*ARRAYS-1:0] tsv_up_lane;
  logic [ARRAYS-1:0] tsv_up_valid;
  wire [ARRAYS-1:0] tsv_up_ready;
  logic [3*ARRAYS-1:0] tsv_up_pc;
  logic [2*ARRAYS-1:0] tsv_up_beat;
  logic [4*ARRAYS-1:0] tsv_up_seq;

  logic [TBUS_WIDTH-1:0] tbus_in;
  wire [TBUS_WIDTH-1:0] tbus_out;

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

  // Run control

  router_model model;
  string test_name;
  int seed;
  int errors;
  int cycle;
  int watchdog_cycles;
  real period_ns;
  bit exact_latency;
  bit check_fairness;
  bit garbage_when_idle;
  bit clk_stopped;
  int clock_check_from;

  function automatic void fail(string port, string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s t=%0.3f ns cycle %0d %s: %s", test_name, $realtime, cycle, port, message);
    if (errors == 40) begin
      $display("BENCH FAIL %s: stopping after %0d failures", test_name, errors);
      $finish;
    end
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d failures", test_name, errors);
    $finish;
  endtask

  function automatic int chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // Host, far side and reset state

  int wr_mode[PCS];
  int wr_valid_pct[PCS];
  int wr_words_left[PCS];
  int wr_pause_beat[PCS];
  int wr_bg[PCS];
  int wr_seq_base[PCS];
  int host_beat[PCS];
  bit wr_taken[PCS];
  int rd_ready_pct[PCS];
  int rd_budget[PCS];
  bit rd_toggle[PCS];
  int dn_ready_pct[ARRAYS];

  up_word up_fifo[ARRAYS][$];
  up_word up_now[ARRAYS];
  int up_placed_map[ARRAYS];
  int up_beat[ARRAYS];
  bit up_taken[ARRAYS];
  int up_valid_pct[ARRAYS];
  int up_stop_beat[ARRAYS];
  int up_beat0_since[ARRAYS];
  int spare_fill[ARRAYS];
  int stuck_tsv[ARRAYS];
  int up_raised[PCS];
  int up_gen[TILES];
  int up_gen_pct[TILES];
  int up_turn[ARRAYS];
  bit tbus_toggle;

  // local PC of each word that started on each TSV down port
  int dn_order[ARRAYS][$];

  // port history for the sender rules
  bit dn_prev_valid[ARRAYS];
  bit dn_prev_taken[ARRAYS];
  bit [TSVS+9-1:0] dn_prev_payload[ARRAYS];
  bit rd_prev_valid[PCS];
  bit rd_prev_taken[PCS];
  phy_beat_t rd_prev_payload[PCS];
  logic [TBUS_WIDTH-1:0] tbus_history[TBUS_STAGES];
  int tbus_checked_from;

  // configuration timing per tile
  bit enable_pending[TILES];
  int mask_written_at[TILES];
  int disable_issued[TILES];
  int disabled_at[TILES];
  int quiet_since[TILES];
  int flush_request[TILES];

  // reset control, driven at clk falling edges
  int core_reset_req;
  int core_left;
  int axi_reset_req;
  int axi_left;
  int axi_release_cycle;
  int core_reset_at;
  int core_release_at;
  int axi_reset_edge;
  int axi_release_edge;
  int axi_edges;
  int both_changed_at;
  bit both_low;
  realtime axi_edge_time;
  bit axi_full_rate;

  // throughput counters
  longint dn_beats;
  longint rd_beats;
  longint wr_beats;
  longint up_beats;

  // Clock

  initial begin
    real high;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    high = $floor(period_ns * 500.0) / 1000.0;
    clk = 0;
    forever begin
      #(period_ns - high) clk = !clk_stopped;
      #(high) clk = 0;
    end
  end

  // Window helpers

  function automatic bit core_low_window();
    return core_reset_at >= 0 && cycle >= core_reset_at + 8 &&
           (core_release_at < 0 || cycle <= core_release_at + 4);
  endfunction

  function automatic bit core_judged();
    return !(core_reset_at >= 0 && cycle >= core_reset_at &&
             (core_release_at < 0 || cycle <= core_release_at + 4));
  endfunction

  function automatic bit axi_low_window();
    return axi_reset_edge >= 0 && axi_edges >= axi_reset_edge + 3 &&
           (axi_release_edge < 0 || axi_edges <= axi_release_edge);
  endfunction

  function automatic bit axi_judged();
    return !(axi_reset_edge >= 0 && axi_edges >= axi_reset_edge &&
             (axi_release_edge < 0 || axi_edges <= axi_release_edge + 1));
  endfunction

  function automatic bit tile_disabled(int k);
    return !model.tile[k].enable && !enable_pending[k];
  endfunction

  // 1 when nothing of tile k is inside a word or held, 0 when something is, -1 when an up
  // word raised while the disable was on its way may or may not be owed
  function automatic int tile_quiet(int k);
    int result;
    result = 1;
    if (model.in_flight(k) != 0)
      return 0;
    for (int p = k * TILE_PCS; p < (k + 1) * TILE_PCS; p++)
      if (model.wr_beat[p] != 0 || model.rd_beat[p] != 0 || model.zero_fill[p] != 0)
        return 0;
    for (int a = k * TILE_ARRAYS; a < (k + 1) * TILE_ARRAYS; a++) begin
      if (up_now[a] != null && up_beat[a] != 0)
        return 0;
      if (up_now[a] != null && tsv_up_valid[a] && tile_disabled(k)) begin
        if (up_beat0_since[a] <= disable_issued[k])
          return 0;
        if (up_beat0_since[a] <= disabled_at[k])
          result = -1;
      end
    end
    return result;
  endfunction

  // Host and far side after a reset or flush

  task automatic clear_host_pc(int p);
    host_beat[p] = 0;
    wr_taken[p] = 0;
    phy_wr_valid[p] = 0;
    rd_prev_valid[p] = 0;
    rd_prev_taken[p] = 0;
    up_raised[p] = 0;
  endtask

  task automatic clear_far_array(int a);
    up_fifo[a].delete();
    up_now[a] = null;
    up_beat[a] = 0;
    up_taken[a] = 0;
    tsv_up_valid[a] = 0;
    dn_prev_valid[a] = 0;
    dn_prev_taken[a] = 0;
  endtask

  task automatic clear_sides();
    for (int p = 0; p < PCS; p++)
      clear_host_pc(p);
    for (int a = 0; a < ARRAYS; a++)
      clear_far_array(a);
    for (int k = 0; k < TILES; k++) begin
      enable_pending[k] = 0;
      disable_issued[k] = 0;
      disabled_at[k] = 0;
      quiet_since[k] = -1;
      flush_request[k] = 0;
    end
  endtask

  // Core-side monitor

  always @(posedge clk) begin
    cycle++;
    sample_core();
  end

  task automatic sample_core();
    bit judge;
    judge = core_judged();

    // ports low while the tiles are in reset
    if (core_low_window()) begin
      if (phy_wr_ready != '0)
        fail("phy_wr_ready", $sformatf("high during core reset: %h", phy_wr_ready));
      if (phy_rd_valid != '0)
        fail("phy_rd_valid", $sformatf("high during core reset: %h", phy_rd_valid));
      if (tsv_dn_valid != '0)
        fail("tsv_dn_valid", $sformatf("high during core reset: %h", tsv_dn_valid));
      if (tsv_up_ready != '0)
        fail("tsv_up_ready", $sformatf("high during core reset: %h", tsv_up_ready));
    end

    // PHY write ports
    for (int p = 0; p < PCS; p++) begin
      wr_taken[p] = phy_wr_valid[p] && phy_wr_ready[p];
      if (wr_taken[p]) begin
        int k;
        k = p / TILE_PCS;
        if (host_beat[p] == 0) begin
          if (tile_disabled(k) && cycle > disabled_at[k])
            fail($sformatf("phy_wr PC %0d", p), "beat 0 taken while the tile is disabled");
          if (wr_words_left[p] > 0)
            wr_words_left[p]--;
        end
        void'(model.wr_taken(p, phy_wr_bg[2*p +: 2], phy_wr_data[64*p +: 64], phy_wr_dbi[8*p +: 8],
                             phy_wr_ecc[8*p +: 8], cycle));
        host_beat[p] = (host_beat[p] + 1) % 4;
        wr_beats++;
      end
    end

    // TSV down ports
    for (int a = 0; a < ARRAYS; a++) begin
      int k;
      bit taken;
      bit [TSVS+9-1:0] payload;
      k = a / TILE_ARRAYS;
      taken = tsv_dn_valid[a] && tsv_dn_ready[a];
      if (!tsv_dn_ready[a])
        model.dn_stalls[a]++;
      payload = {tsv_dn_seq[4*a +: 4], tsv_dn_beat[2*a +: 2], tsv_dn_pc[3*a +: 3], tsv_dn_lane[TSVS*a +: TSVS]};
      if (!judge) begin
        dn_prev_valid[a] = 0;
        continue;
      end
      if (tsv_dn_valid[a]) begin
        if (!dn_prev_valid[a] || dn_prev_taken[a]) begin
          string fault;
          bit starting;
          starting = model.dn_current[a] == null;
          fault = model.dn_offered(a, tsv_dn_pc[3*a +: 3], tsv_dn_beat[2*a +: 2], tsv_dn_seq[4*a +: 4],
                                   tsv_dn_lane[TSVS*a +: TSVS], cycle, check_fairness);
          if (fault == "" && starting)
            dn_order[a].push_back(tsv_dn_pc[3*a +: 3]);
          if (fault != "")
            fail($sformatf("tsv_dn array %0d", a), fault);
          else if (exact_latency && model.dn_current[a] != null) begin
            down_word w;
            w = model.dn_current[a];
            if (cycle - w.taken_at[model.dn_beat[a]] != PIPE_CYCLES)
              fail($sformatf("tsv_dn array %0d", a), $sformatf("latency %0d cycles without contention, expected %0d",
                   cycle - w.taken_at[model.dn_beat[a]], PIPE_CYCLES));
          end
        end else if (payload != dn_prev_payload[a])
          fail($sformatf("tsv_dn array %0d", a), $sformatf("payload changed before the beat was taken: %h, was %h",
               payload, dn_prev_payload[a]));
        if (taken) begin
          model.dn_taken(a, cycle);
          dn_beats++;
        end
      end else if (dn_prev_valid[a] && !dn_prev_taken[a] && !model.flush_pending[k])
        fail($sformatf("tsv_dn array %0d", a), "valid fell before the beat was taken");
      dn_prev_valid[a] = tsv_dn_valid[a];
      dn_prev_taken[a] = taken;
      dn_prev_payload[a] = payload;
    end

    // TSV up ports
    for (int a = 0; a < ARRAYS; a++) begin
      up_taken[a] = tsv_up_valid[a] && tsv_up_ready[a];
      if (up_taken[a] && up_now[a] != null) begin
        int k;
        k = a / TILE_ARRAYS;
        if (up_beat[a] == 0 && tile_disabled(k) && cycle > disabled_at[k] && up_beat0_since[a] > disabled_at[k])
          fail($sformatf("tsv_up array %0d", a), "beat 0 of a word raised after the disable was taken");
        model.up_taken(up_now[a], up_beat[a], tsv_up_lane[TSVS*a +: TSVS], cycle);
        up_beats++;
        up_beat[a]++;
        if (up_beat[a] == 4) begin
          up_beat[a] = 0;
          up_now[a] = null;
        end
      end
    end

    // PHY read ports
    for (int p = 0; p < PCS; p++) begin
      int k;
      bit taken;
      phy_beat_t beat;
      k = p / TILE_PCS;
      taken = phy_rd_valid[p] && phy_rd_ready[p];
      beat = '{data: phy_rd_data[64*p +: 64], dbi: phy_rd_dbi[8*p +: 8], ecc: phy_rd_ecc[8*p +: 8]};
      if (!judge) begin
        rd_prev_valid[p] = 0;
        continue;
      end
      if (phy_rd_valid[p]) begin
        if (!rd_prev_valid[p] || rd_prev_taken[p]) begin
          string fault;
          fault = model.rd_offered(p, beat, cycle);
          if (fault != "")
            fail($sformatf("phy_rd PC %0d", p), fault);
          else if (exact_latency && model.rd_queue[p].size() != 0) begin
            up_word w;
            w = model.rd_queue[p][0];
            if (cycle - w.taken_at[model.rd_beat[p]] != PIPE_CYCLES)
              fail($sformatf("phy_rd PC %0d", p), $sformatf("latency %0d cycles without contention, expected %0d",
                   cycle - w.taken_at[model.rd_beat[p]], PIPE_CYCLES));
          end
        end else if (beat != rd_prev_payload[p] && !model.flush_pending[k])
          fail($sformatf("phy_rd PC %0d", p), $sformatf("payload changed before the beat was taken: %h, was %h",
               beat, rd_prev_payload[p]));
        if (taken) begin
          model.rd_taken(p, beat);
          rd_beats++;
          if (rd_budget[p] > 0)
            rd_budget[p]--;
        end
      end else if (rd_prev_valid[p] && !rd_prev_taken[p] && !model.flush_pending[k])
        fail($sformatf("phy_rd PC %0d", p), "valid fell before the beat was taken");
      rd_prev_valid[p] = phy_rd_valid[p];
      rd_prev_taken[p] = taken;
      rd_prev_payload[p] = beat;
    end

    for (int p = 0; p < PCS; p++)
      model.update_waiting(p, cycle);

    // test bus, which ignores every reset
    if (cycle >= tbus_checked_from && tbus_out !== tbus_history[TBUS_STAGES-1])
      fail("tbus_out", $sformatf("differs from tbus_in %0d cycles earlier in bits %h", TBUS_STAGES,
           tbus_out ^ tbus_history[TBUS_STAGES-1]));
    for (int s = TBUS_STAGES - 1; s > 0; s--)
      tbus_history[s] = tbus_history[s-1];
    tbus_history[0] = tbus_in;

    for (int k = 0; k < TILES; k++)
      if (tile_quiet(k) != 1)
        quiet_since[k] = -1;
      else if (quiet_since[k] < 0)
        quiet_since[k] = cycle;
  endtask

  // Core-side drivers, at the falling edge

  always @(negedge clk) begin
    reset_control();
    for (int k = 0; k < TILES; k++)
      if (flush_request[k] != 0)
        apply_flush(k);
    if (!rst_n) begin
      phy_wr_valid = '0;
      phy_rd_ready = '0;
      tsv_dn_ready = '0;
      tsv_up_valid = '0;
    end else begin
      drive_host_writes();
      drive_host_reads();
      drive_far_down();
      generate_up_words();
      drive_far_up();
    end
    drive_tbus();
    check_axi_clock_running();
  end

  task automatic reset_control();
    bit both;
    if (core_reset_req > 0) begin
      rst_n = 0;
      core_left = core_reset_req;
      core_reset_req = 0;
      core_reset_at = cycle + 1;
      core_release_at = -1;
      model.core_reset();
      clear_sides();
    end else if (!rst_n && core_left > 0) begin
      core_left--;
      if (core_left == 0) begin
        rst_n = 1;
        core_release_at = cycle + 1;
      end
    end
    if (axi_reset_req > 0) begin
      axi_aresetn = 0;
      axi_left = axi_reset_req;
      axi_reset_req = 0;
      axi_reset_edge = axi_edges + 1;
      axi_release_edge = -1;
      axi_master_reset();
    end else if (!axi_aresetn && axi_left <= 0 && (axi_release_cycle < 0 || cycle >= axi_release_cycle)) begin
      axi_aresetn = 1;
      axi_release_cycle = -1;
      axi_release_edge = axi_edges + 1;
      axi_present();
    end
    both = !rst_n && !axi_aresetn;
    if (both != both_low) begin
      both_low = both;
      both_changed_at = cycle;
    end
  endtask

  task automatic drive_host_writes();
    for (int p = 0; p < PCS; p++) begin
      int b;
      if (phy_wr_valid[p] && !wr_taken[p])
        continue;
      b = host_beat[p];
      phy_wr_valid[p] = 0;
      if (wr_mode[p] == HOST_OFF || (b == 0 && wr_words_left[p] == 0) || wr_pause_beat[p] == b ||
          (wr_mode[p] == HOST_RANDOM && !chance(wr_valid_pct[p]))) begin
        if (garbage_when_idle) begin
          phy_wr_data[64*p +: 64] = {$urandom(), $urandom()};
          phy_wr_bg[2*p +: 2] = 2'($urandom());
        end
        continue;
      end
      phy_wr_valid[p] = 1;
      phy_wr_data[64*p +: 64] = {$urandom(), $urandom()};
      phy_wr_dbi[8*p +: 8] = 8'($urandom());
      phy_wr_ecc[8*p +: 8] = 8'($urandom());
      if (b == 0 && wr_seq_base[p] >= 0)
        phy_wr_bg[2*p +: 2] = 2'(wr_seq_base[p] + $countones(model.wr_words[p] % SEQ_MODULO));
      else if (b == 0 && wr_bg[p] >= 0)
        phy_wr_bg[2*p +: 2] = 2'(wr_bg[p]);
      else
        phy_wr_bg[2*p +: 2] = 2'($urandom());
    end
  endtask

  task automatic drive_host_reads();
    for (int p = 0; p < PCS; p++)
      if (rd_budget[p] >= 0)
        phy_rd_ready[p] = rd_budget[p] > 0;
      else if (rd_toggle[p])
        phy_rd_ready[p] = cycle[0];
      else
        phy_rd_ready[p] = rd_ready_pct[p] >= 100 ? 1'b1 : chance(rd_ready_pct[p]);
  endtask

  task automatic drive_far_down();
    for (int a = 0; a < ARRAYS; a++)
      tsv_dn_ready[a] = dn_ready_pct[a] >= 100 ? 1'b1 : chance(dn_ready_pct[a]);
  endtask

  function automatic bit has_credit(int p);
    return model.rd_words[p] - model.rd_done[p] < READ_CREDITS;
  endfunction

  function automatic void push_up_word(int p, int a);
    up_fifo[a].push_back(model.new_up_word(p, a));
  endfunction

  task automatic generate_up_words();
    for (int k = 0; k < TILES; k++) begin
      if (up_gen[k] == GEN_WORKLOAD)
        for (int a = k * TILE_ARRAYS; a < (k + 1) * TILE_ARRAYS; a++) begin
          int p;
          p = k * TILE_PCS + 2 * (a % TILE_ARRAYS) + up_turn[a];
          if (up_fifo[a].size() < 2 && has_credit(p)) begin
            push_up_word(p, a);
            up_turn[a] ^= 1;
          end
        end
      else if (up_gen[k] == GEN_RANDOM && chance(up_gen_pct[k])) begin
        int p;
        int a;
        p = k * TILE_PCS + $urandom_range(TILE_PCS - 1);
        a = k * TILE_ARRAYS + $urandom_range(TILE_ARRAYS - 1);
        if (up_fifo[a].size() < 4 && has_credit(p))
          push_up_word(p, a);
      end
    end
  endtask

  function automatic tsvs_t spare_values(int a);
    tsvs_t filler;
    case (spare_fill[a])
      FILL_ZERO: filler = '0;
      FILL_ONES: filler = '1;
      default: filler = {$urandom(), $urandom(), $urandom()};
    endcase
    if (stuck_tsv[a] >= 0)
      filler[stuck_tsv[a]] = 1;
    return filler;
  endfunction

  task automatic drive_far_up();
    for (int a = 0; a < ARRAYS; a++) begin
      int k;
      int b;
      up_word w;
      k = a / TILE_ARRAYS;
      if (tsv_up_valid[a] && !up_taken[a]) begin
        // A word left waiting at a closed port while a mask is rewritten is placed again on the new
        // map, as the far side's own remap would follow the repair. The tile takes nothing meanwhile.
        if (up_placed_map[a] != model.tile[k].map[1][a % TILE_ARRAYS].version) begin
          tsv_up_lane[TSVS*a +: TSVS] = model.tile[k].map[1][a % TILE_ARRAYS].place_with(up_now[a].lanes[up_beat[a]],
                                                                                           spare_values(a));
          up_placed_map[a] = model.tile[k].map[1][a % TILE_ARRAYS].version;
        end
        continue;
      end
      tsv_up_valid[a] = 0;
      if (up_now[a] == null) begin
        bit raise;
        raise = up_fifo[a].size() != 0;
        if (raise)
          raise = up_fifo[a][0].number == up_raised[up_fifo[a][0].pc] && chance(up_valid_pct[a]);
        if (!raise) begin
          if (garbage_when_idle)
            tsv_up_lane[TSVS*a +: TSVS] = {$urandom(), $urandom(), $urandom()};
          continue;
        end
        w = up_fifo[a].pop_front();
        up_now[a] = w;
        up_beat[a] = 0;
        up_raised[w.pc]++;
        up_beat0_since[a] = cycle + 1;
        model.up_raised(w);
      end else if (up_stop_beat[a] == up_beat[a] || !chance(up_valid_pct[a]))
        continue;
      w = up_now[a];
      b = up_beat[a];
      tsv_up_valid[a] = 1;
      tsv_up_lane[TSVS*a +: TSVS] = model.tile[k].map[1][a % TILE_ARRAYS].place_with(w.lanes[b], spare_values(a));
      up_placed_map[a] = model.tile[k].map[1][a % TILE_ARRAYS].version;
      tsv_up_pc[3*a +: 3] = w.pc_tag[b];
      tsv_up_beat[2*a +: 2] = w.beat_tag[b];
      tsv_up_seq[4*a +: 4] = w.seq_tag[b];
    end
  endtask

  task automatic drive_tbus();
    if (tbus_toggle)
      tbus_in = ~tbus_in;
    else
      for (int i = 0; i < TBUS_WIDTH / 32; i++)
        tbus_in[32*i +: 32] = $urandom();
  endtask

  // A flush is applied to the model, host and far side once its CTRL write is answered
  task automatic apply_flush(int k);
    flush_request[k] = 0;
    model.flush(k);
    for (int p = k * TILE_PCS; p < (k + 1) * TILE_PCS; p++) begin
      up_raised[p] = 0;
      rd_prev_valid[p] = 0;
    end
    for (int a = k * TILE_ARRAYS; a < (k + 1) * TILE_ARRAYS; a++)
      clear_far_array(a);
  endtask

  // clk_axi_out runs at half the core rate, and at the core rate while both resets are asserted
  always @(posedge clk_axi_out) begin
    realtime now;
    int periods;
    now = $realtime;
    periods = int'((now - axi_edge_time) / period_ns);
    if (axi_edges > 0 && cycle - both_changed_at > 8 && cycle > clock_check_from) begin
      if (both_low && periods != 1)
        fail("clk_axi_out", $sformatf("rose %0d core cycles after its last edge while both resets are asserted", periods));
      if (!both_low && periods != 2)
        fail("clk_axi_out", $sformatf("rose %0d core cycles after its last edge, expected 2", periods));
    end
    axi_full_rate = axi_edges > 0 && periods < 2;
    axi_edge_time = now;
    axi_edges++;
    if (!axi_aresetn && axi_left > 0)
      axi_left--;
    sample_axi();
  end

  task automatic check_axi_clock_running();
    if (cycle > clock_check_from && cycle - both_changed_at > 8 && $realtime - axi_edge_time > 2.6 * period_ns)
      fail("clk_axi_out", $sformatf("no rising edge for %0.1f core cycles", ($realtime - axi_edge_time) / period_ns));
  endtask

  // AXI4-Lite master on clk_axi_out

  bit [15:0] aw_queue[$];
  bit [35:0] w_queue[$];
  bit [15:0] ar_queue[$];
  bit [1:0] b_queue[$];
  bit [33:0] r_queue[$];
  int aw_hold;
  int w_hold;
  int bready_pct;
  int rready_pct;
  bit aw_hs;
  bit w_hs;
  bit ar_hs;
  bit b_hs;
  bit r_hs;
  int aw_count;
  int w_count;
  int ar_count;
  int b_count;
  int r_count;
  bit b_prev_valid;
  bit b_prev_taken;
  bit [1:0] b_prev_resp;
  bit r_prev_valid;
  bit r_prev_taken;
  bit [33:0] r_prev_payload;
  int axi_latency_max;
  int aw_hs_cycle;
  int w_hs_cycle;
  int ar_hs_cycle;

  task automatic axi_master_reset();
    aw_queue.delete();
    w_queue.delete();
    ar_queue.delete();
    b_queue.delete();
    r_queue.delete();
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
    axi_bready = 0;
    axi_rready = 0;
    aw_hs = 0;
    w_hs = 0;
    ar_hs = 0;
    aw_count = 0;
    w_count = 0;
    ar_count = 0;
    b_count = 0;
    r_count = 0;
    b_prev_valid = 0;
    r_prev_valid = 0;
  endtask

  // The master shares axi_aresetn and stays in reset while clk_axi_out still runs at the core rate
  task automatic axi_present();
    if (!axi_aresetn || axi_full_rate)
      return;
    if (!axi_awvalid && aw_hold == 0 && aw_queue.size() != 0) begin
      axi_awvalid = 1;
      axi_awaddr = aw_queue[0];
    end
    if (!axi_wvalid && w_hold == 0 && w_queue.size() != 0) begin
      axi_wvalid = 1;
      {axi_wdata, axi_wstrb} = w_queue[0];
    end
    if (!axi_arvalid && ar_queue.size() != 0) begin
      axi_arvalid = 1;
      axi_araddr = ar_queue[0];
    end
  endtask

  task automatic sample_axi();
    bit judge;
    judge = axi_judged();
    aw_hs = axi_awvalid && axi_awready;
    w_hs = axi_wvalid && axi_wready;
    ar_hs = axi_arvalid && axi_arready;
    b_hs = axi_bvalid && axi_bready;
    r_hs = axi_rvalid && axi_rready;
    if (axi_low_window()) begin
      if (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)
        fail("axi", $sformatf("handshake output high during AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
             axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
    if (!axi_aresetn) begin
      b_prev_valid = 0;
      r_prev_valid = 0;
      return;
    end
    if (!judge) begin
      b_prev_valid = 0;
      r_prev_valid = 0;
    end

    // write response
    if (judge && axi_bvalid) begin
      if ((aw_count < w_count ? aw_count : w_count) <= b_count)
        fail("axi_b", "write response with no write outstanding");
      if (b_prev_valid && !b_prev_taken && axi_bresp != b_prev_resp)
        fail("axi_b", $sformatf("bresp changed from %0d to %0d before it was taken", b_prev_resp, axi_bresp));
    end else if (judge && b_prev_valid && !b_prev_taken)
      fail("axi_b", "bvalid fell before the response was taken");
    b_prev_valid = axi_bvalid;
    b_prev_taken = b_hs;
    b_prev_resp = axi_bresp;

    // read data
    if (judge && axi_rvalid) begin
      if (ar_count <= r_count)
        fail("axi_r", "read data with no read outstanding");
      if (r_prev_valid && !r_prev_taken && {axi_rresp, axi_rdata} != r_prev_payload)
        fail("axi_r", $sformatf("read data changed from %h to %h before it was taken", r_prev_payload,
             {axi_rresp, axi_rdata}));
    end else if (judge && r_prev_valid && !r_prev_taken)
      fail("axi_r", "rvalid fell before the data was taken");
    r_prev_valid = axi_rvalid;
    r_prev_taken = r_hs;
    r_prev_payload = {axi_rresp, axi_rdata};

    if (aw_hs) begin
      aw_count++;
      aw_hs_cycle = cycle;
    end
    if (w_hs) begin
      w_count++;
      w_hs_cycle = cycle;
    end
    if (ar_hs) begin
      ar_count++;
      ar_hs_cycle = cycle;
    end
    if (b_hs) begin
      b_queue.push_back(axi_bresp);
      b_count++;
    end
    if (r_hs) begin
      r_queue.push_back({axi_rresp, axi_rdata});
      r_count++;
    end
  endtask

  always @(negedge clk_axi_out) begin
    if (!axi_aresetn || axi_full_rate) begin
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
      axi_bready = 0;
      axi_rready = 0;
    end else begin
      if (aw_hs) begin
        void'(aw_queue.pop_front());
        axi_awvalid = 0;
        aw_hs = 0;
      end
      if (w_hs) begin
        void'(w_queue.pop_front());
        axi_wvalid = 0;
        w_hs = 0;
      end
      if (ar_hs) begin
        void'(ar_queue.pop_front());
        axi_arvalid = 0;
        ar_hs = 0;
      end
      if (!axi_awvalid && aw_hold > 0 && aw_queue.size() != 0)
        aw_hold--;
      if (!axi_wvalid && w_hold > 0 && w_queue.size() != 0)
        w_hold--;
      axi_present();
      axi_bready = bready_pct >= 100 ? 1'b1 : chance(bready_pct);
      axi_rready = rready_pct >= 100 ? 1'b1 : chance(rready_pct);
    end
  end

  task automatic axi_wait_b(output bit [1:0] resp);
    int waited;
    waited = 0;
    while (b_queue.size() == 0) begin
      tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("axi_b", "no write response");
        finish_run();
      end
    end
    resp = b_queue.pop_front();
    if (waited > axi_latency_max)
      axi_latency_max = waited;
  endtask

  task automatic axi_wait_r(output bit [31:0] data, output bit [1:0] resp);
    int waited;
    waited = 0;
    while (r_queue.size() == 0) begin
      tick();
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail("axi_r", "no read data");
        finish_run();
      end
    end
    {resp, data} = r_queue.pop_front();
    if (waited > axi_latency_max)
      axi_latency_max = waited;
  endtask

  task automatic axi_write(input bit [15:0] addr, input bit [31:0] data, output bit [1:0] resp,
                           input bit [3:0] strb = 4'hF);
    aw_queue.push_back(addr);
    w_queue.push_back({data, strb});
    axi_wait_b(resp);
  endtask

  task automatic axi_read(input bit [15:0] addr, output bit [31:0] data, output bit [1:0] resp);
    ar_queue.push_back(addr);
    axi_wait_r(data, resp);
  endtask

  task automatic write_expect(string what, bit [15:0] addr, bit [31:0] data, bit [1:0] expected,
                              bit [3:0] strb = 4'hF);
    bit [1:0] resp;
    axi_write(addr, data, resp, strb);
    if (resp != expected)
      fail("axi_bresp", $sformatf("%s: write %h to %h answered %0d, expected %0d", what, data, addr, resp, expected));
  endtask

  task automatic read_expect(string what, bit [15:0] addr, bit [31:0] expected, bit [1:0] expected_resp,
                             bit [31:0] mask = '1);
    bit [1:0] resp;
    bit [31:0] data;
    axi_read(addr, data, resp);
    if (resp != expected_resp)
      fail("axi_rresp", $sformatf("%s: read of %h answered %0d, expected %0d", what, addr, resp, expected_resp));
    else if (resp == SLVERR && data != 0)
      fail("axi_rdata", $sformatf("%s: SLVERR read of %h gave data %h, expected 0", what, addr, data));
    else if (resp == OKAY && (data & mask) != (expected & mask))
      fail("axi_rdata", $sformatf("%s: read of %h gave %h, expected %h (mask %h)", what, addr, data, expected, mask));
  endtask

  task automatic read_okay(bit [15:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(addr, data, resp);
    if (resp != OKAY)
      fail("axi_rresp", $sformatf("read of %h answered %0d", addr, resp));
  endtask

  // Register addresses

  function automatic bit [15:0] tile_addr(int k, int r);
    return 16'h8000 + 16'(k) * 16'h1000 + 16'(4 * r);
  endfunction

  function automatic bit [15:0] total_spare_addr(int k, int a, int m);
    return 16'h1000 + 16'(k) * 16'h100 + 16'(a) * 16'h20 + 16'(4 * m);
  endfunction

  function automatic bit [15:0] total_flush_addr(int k);
    return 16'h1000 + 16'(k) * 16'h100 + 16'h80;
  endfunction

  function automatic int mask_reg(int d, int a, int w);
    return R_MASK + 12 * d + 3 * a + w;
  endfunction

  // Tile configuration

  task automatic tile_disable(int k);
    disable_issued[k] = cycle;
    enable_pending[k] = 1;
    write_expect($sformatf("tile %0d disable", k), tile_addr(k, R_CTRL), 0, OKAY);
    model.tile[k].enable = 0;
    disabled_at[k] = cycle;
    enable_pending[k] = 0;
  endtask

  task automatic tile_enable(int k);
    bit allowed;
    allowed = model.tile[k].enable_allowed();
    if (allowed)
      enable_pending[k] = 1;
    write_expect($sformatf("tile %0d enable", k), tile_addr(k, R_CTRL), 1, allowed ? OKAY : SLVERR);
    if (allowed)
      model.tile[k].enable = 1;
    enable_pending[k] = 0;
  endtask

  // Poll STATUS until drained, judging each answer against what the ports have seen
  task automatic wait_drained(int k, int timeout = 3000);
    int start;
    bit [31:0] status;
    start = cycle;
    forever begin
      int issued;
      int quiet;
      issued = cycle;
      read_okay(tile_addr(k, R_STATUS), status);
      quiet = tile_quiet(k);
      if (tile_disabled(k)) begin
        if (status[0] && quiet == 0)
          fail($sformatf("tile %0d STATUS", k), "drained while a word is still inside or owed");
        if (!status[0] && quiet_since[k] >= 0 && quiet_since[k] <= issued - 8)
          fail($sformatf("tile %0d STATUS", k), $sformatf("not drained although idle since cycle %0d", quiet_since[k]));
      end
      if (status[0])
        break;
      if (cycle - start > timeout) begin
        fail($sformatf("tile %0d STATUS", k), "never drained");
        break;
      end
      wait_cycles(20);
    end
  endtask

  task automatic expect_not_drained(int k, string what);
    bit [31:0] status;
    read_okay(tile_addr(k, R_STATUS), status);
    if (status[0])
      fail($sformatf("tile %0d STATUS", k), $sformatf("drained while %s", what));
  endtask

  // After a done MASK write: busy must still be set on a STATUS read issued at once when the
  // mask is repairable (82 cycles), already clear when it is refused (2 cycles), and clear on a
  // read issued 84 cycles after the answer in either case. The refused bits then match the model.
  task automatic wait_not_busy(int k, int written, bit repairable, bit at_once = 1);
    bit [31:0] status;
    read_okay(tile_addr(k, R_STATUS), status);
    if (at_once && repairable && !status[1])
      fail($sformatf("tile %0d STATUS", k), "busy already clear just after a repairable MASK write");
    if (at_once && !repairable && status[1])
      fail($sformatf("tile %0d STATUS", k), "busy still set just after a refused MASK write");
    while (cycle < written + 84)
      tick();
    read_okay(tile_addr(k, R_STATUS), status);
    if (status[1])
      fail($sformatf("tile %0d STATUS", k), "busy still set 84 cycles after the MASK write was answered");
    if ((status & 32'h0000_0FF0) != model.tile[k].status_fixed())
      fail($sformatf("tile %0d STATUS", k), $sformatf("refused bits %h, expected %h", status & 32'hFF0,
           model.tile[k].status_fixed()));
  endtask

  task automatic write_mask_word(int k, int d, int a, int w, bit [31:0] value, bit wait_done = 1);
    write_expect($sformatf("tile %0d MASK d%0d a%0d w%0d", k, d, a, w), tile_addr(k, mask_reg(d, a, w)), value, OKAY);
    model.tile[k].write_mask(d, a, w, value);
    mask_written_at[k] = cycle;
    if (wait_done)
      wait_not_busy(k, cycle, !model.tile[k].refused[d][a]);
  endtask

  // Writes the words of a mask that change, each once the previous computation has ended
  task automatic set_mask(int k, int d, int a, tsvs_t faults);
    for (int w = 0; w < 3; w++) begin
      bit [31:0] value;
      value = w == 2 ? {16'd0, faults[79:64]} : faults[32*w +: 32];
      if (value != model.tile[k].mask_word[d][a][w])
        write_mask_word(k, d, a, w, value);
    end
  endtask

  task automatic set_steering(int k, bit [31:0] steer0, bit [31:0] steer1);
    write_expect($sformatf("tile %0d STEER0", k), tile_addr(k, R_STEER0), steer0, OKAY);
    model.tile[k].steer.write(0, steer0);
    write_expect($sformatf("tile %0d STEER1", k), tile_addr(k, R_STEER1), steer1, OKAY);
    model.tile[k].steer.write(1, steer1);
  endtask

  task automatic set_dbi(int k, bit [15:0] value);
    write_expect($sformatf("tile %0d DBI_EN", k), tile_addr(k, R_DBI_EN), {16'd0, value}, OKAY);
    model.tile[k].dbi_en = value;
  endtask

  task automatic check_spare_tsvs(int k, int a);
    for (int m = 0; m < SPARES; m++)
      read_expect($sformatf("tile %0d SPARE_TSV a%0d m%0d", k, a, m), tile_addr(k, R_SPARE_TSV + 8 * a + m),
                  model.tile[k].map[1][a].spare_tsv[m], OKAY, 32'h7F);
  endtask

  task automatic check_error(int k, bit [31:0] expected, string what);
    read_expect($sformatf("tile %0d ERROR %s", k, what), tile_addr(k, R_ERROR), expected, OKAY, 32'hFF);
  endtask

  task automatic clear_error(int k);
    write_expect($sformatf("tile %0d ERROR clear", k), tile_addr(k, R_ERROR), 32'hFF, OKAY);
  endtask

  // Traffic set-up

  task automatic traffic_off();
    for (int p = 0; p < PCS; p++)
      wr_words_left[p] = 0;
    for (int k = 0; k < TILES; k++)
      up_gen[k] = GEN_OFF;
  endtask

  task automatic traffic_random(int valid_pct, int ready_pct);
    for (int p = 0; p < PCS; p++) begin
      wr_mode[p] = HOST_RANDOM;
      wr_valid_pct[p] = valid_pct;
      wr_words_left[p] = -1;
      wr_bg[p] = -1;
      rd_ready_pct[p] = ready_pct;
    end
    for (int a = 0; a < ARRAYS; a++) begin
      dn_ready_pct[a] = ready_pct;
      up_valid_pct[a] = valid_pct;
    end
    for (int k = 0; k < TILES; k++) begin
      up_gen[k] = GEN_RANDOM;
      up_gen_pct[k] = 60;
    end
  endtask

  task automatic ports_ready();
    for (int p = 0; p < PCS; p++) begin
      rd_ready_pct[p] = 100;
      rd_budget[p] = -1;
      rd_toggle[p] = 0;
    end
    for (int a = 0; a < ARRAYS; a++)
      dn_ready_pct[a] = 100;
  endtask

  function automatic bit tile_sides_empty(int k);
    if (!model.tile_empty(k))
      return 0;
    for (int a = k * TILE_ARRAYS; a < (k + 1) * TILE_ARRAYS; a++)
      if (up_fifo[a].size() != 0 || up_now[a] != null)
        return 0;
    for (int p = k * TILE_PCS; p < (k + 1) * TILE_PCS; p++)
      if (host_beat[p] != 0 || wr_words_left[p] > 0)
        return 0;
    return 1;
  endfunction

  function automatic bit sides_empty();
    for (int k = 0; k < TILES; k++)
      if (!tile_sides_empty(k))
        return 0;
    return 1;
  endfunction

  // Stop new words, let every port finish and check that nothing was lost
  task automatic drain_all(int timeout = 3000);
    int start;
    traffic_off();
    ports_ready();
    for (int a = 0; a < ARRAYS; a++) begin
      up_valid_pct[a] = 100;
      up_stop_beat[a] = -1;
    end
    for (int p = 0; p < PCS; p++) begin
      wr_pause_beat[p] = -1;
      if (wr_mode[p] == HOST_OFF)
        wr_mode[p] = HOST_STREAM;
    end
    start = cycle;
    while (!sides_empty()) begin
      tick();
      if (cycle - start > timeout) begin
        for (int k = 0; k < TILES; k++)
          if (!model.tile_empty(k))
            fail($sformatf("tile %0d", k), $sformatf("beats still inside after %0d cycles: %0d", timeout,
                 model.in_flight(k)));
        for (int p = 0; p < PCS; p++)
          if (model.rd_queue[p].size() != 0)
            fail($sformatf("phy_rd PC %0d", p), $sformatf("%0d words never delivered", model.rd_queue[p].size()));
        return;
      end
    end
  endtask

  // The run tasks look at the bench a quarter period after each rising edge, once the monitor
  // has taken that edge and before the drivers act on the falling one.
  task automatic tick();
    @(posedge clk);
    #(period_ns / 4);
  endtask

  task automatic wait_cycles(int n);
    repeat (n) tick();
  endtask

  // Resets

  // Both resets from power-up, then wait for the core side to answer
  task automatic power_up();
    wait_cycles(20);
    wait_core_ready(200);
  endtask

  task automatic wait_core_ready(int timeout);
    bit [31:0] data;
    bit [1:0] resp;
    int start;
    start = cycle;
    do begin
      axi_read(A_TOP_STATUS, data, resp);
      if (cycle - start > timeout) begin
        fail("axi", $sformatf("core side still in reset %0d cycles after the reset", timeout));
        return;
      end
    end while (resp != OKAY || !data[0]);
  endtask

  task automatic request_core_reset(int cycles);
    core_reset_req = cycles;
    tick();
  endtask

  // Sets up a reset at the next falling edge; the caller then waits for it
  task automatic request_axi_reset(int cycles, int release_cycle = -1);
    axi_reset_req = cycles;
    axi_release_cycle = release_cycle;
  endtask

  // Tests

  // Helpers for scripted traffic

  function automatic tsvs_t tsv_set(int list[]);
    tsvs_t faults;
    faults = '0;
    foreach (list[i])
      faults[list[i]] = 1;
    return faults;
  endfunction

  task automatic wait_idle(int timeout, string what);
    int start;
    start = cycle;
    while (!sides_empty()) begin
      tick();
      if (cycle - start > timeout) begin
        fail("bench", $sformatf("%s: ports not idle after %0d cycles", what, timeout));
        return;
      end
    end
  endtask

  task automatic wait_tile_idle(int k, int timeout, string what);
    int start;
    start = cycle;
    while (!tile_sides_empty(k)) begin
      tick();
      if (cycle - start > timeout) begin
        fail("bench", $sformatf("%s: ports of tile %0d not idle after %0d cycles", what, k, timeout));
        return;
      end
    end
  endtask

  // Waits until an up word has entered in full or its port has stayed not ready for 16 cycles
  task automatic wait_word_settled(up_word w, int timeout, string what);
    int start;
    int low;
    start = cycle;
    low = 0;
    while (w.beats_taken < 4 && low < 16) begin
      tick();
      low = w.beats_taken == 0 || tsv_up_ready[w.array] ? 0 : low + 1;
      if (cycle - start > timeout) begin
        fail("bench", $sformatf("%s: up word of PC %0d seq %0d not taken", what, w.pc, w.seq));
        return;
      end
    end
  endtask

  task automatic wait_word_taken(up_word w, int timeout, string what);
    int start;
    start = cycle;
    while (w.beats_taken < 4) begin
      tick();
      if (cycle - start > timeout) begin
        fail("bench", $sformatf("%s: up word of PC %0d seq %0d not taken", what, w.pc, w.seq));
        return;
      end
    end
  endtask

  task automatic send_words(int p, int words, int bg = -1);
    wr_mode[p] = HOST_STREAM;
    wr_bg[p] = bg;
    wr_words_left[p] = words;
  endtask

  task automatic poll_total(bit [15:0] addr, bit [31:0] expected, int timeout, string what);
    bit [31:0] data;
    int start;
    start = cycle;
    forever begin
      read_okay(addr, data);
      if (data == expected)
        return;
      if (data > expected || cycle - start > timeout) begin
        fail("axi_rdata", $sformatf("%s: total at %h is %0d, expected %0d", what, addr, data, expected));
        return;
      end
      wait_cycles(100);
    end
  endtask

  // Stops the sweep and waits for its ring access in flight, so totals and counters hold still
  task automatic stop_sweep();
    write_expect("SWEEP_CTRL off", A_SWEEP_CTRL, 0, OKAY);
    read_expect("tile 0 STATUS behind the sweep", tile_addr(0, R_STATUS), 0, OKAY, 0);
  endtask

  // Runs

  // Peak workload, for the design review case of throughput lost to random bank groups. Every PC
  // writes at full rate with the reset steering, each array returns words to its two PCs in
  // turn, and every test-bus bit toggles every cycle.
  task automatic test_workload();
    longint dn_start;
    longint rd_start;
    realtime window_start;
    power_up();
    for (int p = 0; p < PCS; p++)
      send_words(p, -1);
    ports_ready();
    for (int k = 0; k < TILES; k++)
      up_gen[k] = GEN_WORKLOAD;
    tbus_toggle = 1;
    wait_cycles(200);
    dn_start = dn_beats;
    rd_start = rd_beats;
    window_start = $realtime;
    wait_cycles(1000);
    $display("FIGURE write_gbps %0.1f", real'(dn_beats - dn_start) / 1000.0 * 8.0 * 1.125);
    $display("FIGURE read_gbps %0.1f", real'(rd_beats - rd_start) / 1000.0 * 8.0 * 1.125);

    // Steady-state window, which power and drop at both levels take their activity from
    $display("FIGURE workload_from_ns %0.3f", window_start);
    $display("FIGURE workload_to_ns %0.3f", $realtime);
    drain_all();
  endtask

  // Uncontended latency: one word per tile at a time, first back to back and then with gaps
  task automatic test_latency();
    power_up();
    exact_latency = 1;
    ports_ready();
    for (int round = 0; round < 16; round++) begin
      for (int k = 0; k < TILES; k++) begin
        int p;
        p = k * TILE_PCS + round % TILE_PCS;
        send_words(p, 1);
        if (round >= 8) begin
          wr_mode[p] = HOST_RANDOM;
          wr_valid_pct[p] = 40;
        end
      end
      wait_idle(200, "latency write");
    end

    // Back-to-back words of local PC 2 on array 2
    tile_disable(0);
    set_steering(0, 32'h55AA_0000, 32'hFFFF_AAAA);
    tile_enable(0);
    send_words(2, 3);
    wait_idle(200, "latency write burst");

    for (int round = 0; round < 16; round++) begin
      for (int k = 0; k < TILES; k++) begin
        int a;
        a = k * TILE_ARRAYS + round % TILE_ARRAYS;
        up_valid_pct[a] = round < 8 ? 100 : 40;
        push_up_word(k * TILE_PCS + (3 * round + k) % TILE_PCS, a);
      end
      wait_idle(200, "latency read");
    end
    $display("FIGURE write_latency_cycles %0d", model.wr_latency_max);
    $display("FIGURE read_latency_cycles %0d", model.rd_latency_max);
    if (model.wr_latency_max == 0 || model.rd_latency_max == 0)
      fail("bench", "no beat measured");
  endtask

  // Faults at random TSVs of each counting group of 16 (group 4 is TSVs 64 to 75)
  function automatic tsvs_t group_faults(int counts[5]);
    tsvs_t faults;
    faults = '0;
    for (int g = 0; g < 5; g++) begin
      int placed;
      placed = 0;
      while (placed < counts[g]) begin
        int j;
        j = 16 * g + $urandom_range(g == 4 ? 11 : 15);
        if (!faults[j]) begin
          faults[j] = 1;
          placed++;
        end
      end
    end
    return faults;
  endfunction

  // Every lane map of every tile goes through the same six MASK writes. Two of them bring
  // five faults below TSV 76 and must be refused, the others leave four or fewer. The two
  // refused masks spread their faults over the groups in opposite orders, so a group that is
  // counted twice or not at all moves one of the verdicts. The last mask stays for traffic,
  // with fewer than eight faults so that some fault-free TSVs above the last lane stay unused.
  task automatic map_group_sequence();
    int counts[6][5];
    int words[6];
    counts = '{'{3, 1, 0, 0, 0}, '{0, 0, 1, 0, 0}, '{0, 1, 0, 0, 0}, '{0, 0, 1, 2, 0},
               '{0, 0, 0, 0, 1}, '{0, 0, 0, 0, 0}};
    words = '{0, 1, 0, 1, 2, 2};
    for (int step = 0; step < 6; step++) begin
      for (int m = 0; m < 8; m++)
        for (int k = 0; k < TILES; k++) begin
          tsvs_t word_faults;
          bit [31:0] value;
          word_faults = group_faults(counts[step]);
          if (step == 4)
            word_faults[79:76] = 4'hF;
          value = words[step] == 2 ? {16'd0, word_faults[79:64]} : word_faults[32*words[step] +: 32];
          write_mask_word(k, m / 4, m % 4, words[step], value, 0);
        end
      if (step == 1 || step == 4)
        for (int k = 0; k < TILES; k++)
          wait_not_busy(k, mask_written_at[k], 1, 0);
    end
  endtask

  // Reads every total once the sweep has been round since the spare TSVs last read 1, against
  // the ones seen at the TSV ports and the flushes counted by the model
  task automatic check_all_totals(int counted_until);
    while (cycle < counted_until + SWEEP_ROUND_CYCLES)
      tick();
    stop_sweep();
    for (int k = 0; k < TILES; k++) begin
      for (int a = 0; a < TILE_ARRAYS; a++)
        for (int m = 0; m < SPARES; m++)
          read_expect($sformatf("TOTAL_SPARE tile %0d array %0d monitor %0d", k, a, m), total_spare_addr(k, a, m),
                      32'(model.spare_ones[k * TILE_ARRAYS + a][m]), OKAY);
      read_expect($sformatf("TOTAL_FLUSH tile %0d", k), total_flush_addr(k), 32'(model.flush_expect[k]), OKAY);
    end
  endtask

  // Random contention and backpressure on every port, with random steering, DBI on every PC in
  // both directions and a repaired map on every array. It reports the random-traffic throughput
  // of the same design review case as the workload.
  task automatic test_random();
    longint dn_start;
    longint rd_start;
    int spares_quiet;
    power_up();
    for (int k = 0; k < TILES; k++) begin
      tile_disable(k);
      set_steering(k, $urandom(), $urandom());
      set_dbi(k, 16'hFFFF);
    end
    map_group_sequence();
    for (int k = 0; k < TILES; k++)
      tile_enable(k);
    garbage_when_idle = 1;
    tbus_toggle = 0;
    traffic_random(70, 70);
    for (int k = 0; k < TILES; k++)
      up_gen_pct[k] = 80;
    wait_cycles(400);
    dn_start = dn_beats;
    rd_start = rd_beats;
    wait_cycles(1000);

    // spare TSVs low from here, so the sweep collects the totals while the traffic runs on
    for (int a = 0; a < ARRAYS; a++)
      spare_fill[a] = FILL_ZERO;
    spares_quiet = cycle;
    wait_cycles(1000);
    $display("FIGURE random_write_gbps %0.1f", real'(dn_beats - dn_start) / 2000.0 * 8.0 * 1.125);
    $display("FIGURE random_read_gbps %0.1f", real'(rd_beats - rd_start) / 2000.0 * 8.0 * 1.125);
    drain_all();
    check_all_totals(spares_quiet);
  endtask

  // Lane repair, for the design review cases of a repair locked out by a refused array and of a
  // stuck spare TSV filling its counter. The interface example, masks at the full reach, faults
  // above the last lane, five faults refused, enable refused while a refused array is steered
  // to, traffic through the new maps, and stuck-at-one spare TSVs counted into the totals.
  task automatic test_repair();
    bit [31:0] total;
    bit [31:0] count;
    longint swept;
    int checked[$];
    power_up();

    // tile 0
    tile_disable(0);
    set_mask(0, 0, 1, tsv_set('{3, 10}));
    set_mask(0, 1, 1, tsv_set('{3, 10}));
    read_expect("MASK read back", tile_addr(0, mask_reg(0, 1, 0)), 32'h0000_0408, OKAY);
    check_spare_tsvs(0, 1);
    set_mask(0, 0, 2, tsv_set('{3, 40, 63, 64, 76, 77, 78, 79}));
    read_expect("MASK word 2 read back", tile_addr(0, mask_reg(0, 2, 2)), 32'h0000_F001, OKAY, 32'hFFFF);
    set_mask(0, 1, 3, tsv_set('{0, 1, 2, 3, 76, 77, 78, 79}));
    check_spare_tsvs(0, 3);
    set_mask(0, 0, 0, tsv_set('{1, 2, 3, 4, 5, 6, 7, 8, 9}));
    read_expect("refused MASK read back", tile_addr(0, mask_reg(0, 0, 0)), 32'h0000_03FE, OKAY);
    tile_enable(0);
    check_error(0, 32'h2, "after a refused enable");
    read_expect("CTRL after a refused enable", tile_addr(0, R_CTRL), 0, OKAY, 32'h3);
    clear_error(0);
    check_error(0, 32'h0, "after clearing");
    set_steering(0, 32'h5555_5555, 32'hFFFF_AAAA);
    tile_enable(0);

    // tile 5: five faults below lane 4 on array 2 down, which (PC 6, bank group 1) names, decide
    // by the reach; then a repaired up map stays in force when the next up mask is refused
    tile_disable(5);
    set_steering(5, 32'h5555_0000, 32'hFFFB_AAAA);
    set_mask(5, 0, 2, tsv_set('{0, 1, 2, 3, 4}));
    tile_enable(5);
    set_mask(5, 1, 2, tsv_set('{3, 10}));
    set_mask(5, 1, 2, tsv_set('{3, 10, 33, 34, 35, 36, 37, 38, 39}));
    check_spare_tsvs(5, 2);
    tile_enable(5);
    set_steering(5, 32'h5555_0000, 32'hFFFF_FFFF);
    tile_enable(5);
    read_expect("tile 5 CTRL", tile_addr(5, R_CTRL), 1, OKAY, 32'h3);

    // stuck-at-one spare TSVs, one array per tile
    for (int a = 0; a < ARRAYS; a++)
      spare_fill[a] = FILL_ZERO;
    stuck_tsv[1] = 10;
    checked.push_back(1 * SPARES + 1);
    checked.push_back(1 * SPARES + 0);
    for (int k = 1; k < TILES; k++) begin
      stuck_tsv[k * TILE_ARRAYS + k % 4] = 79;
      checked.push_back((k * TILE_ARRAYS + k % 4) * SPARES + 7);
    end
    checked.push_back((3 * TILE_ARRAYS + 0) * SPARES + 0);
    traffic_random(80, 90);
    for (int k = 0; k < TILES; k++)
      up_gen_pct[k] = 80;
    wait_cycles(1500);
    drain_all();

    // totals plus what the sweep has not yet collected
    stop_sweep();
    swept = 0;
    foreach (checked[i]) begin
      int a;
      int m;
      a = checked[i] / SPARES;
      m = checked[i] % SPARES;
      read_okay(total_spare_addr(a / 4, a % 4, m), total);
      read_okay(tile_addr(a / 4, R_SPARE_COUNT + 8 * (a % 4) + m), count);
      if (longint'(total) + longint'(count) != model.spare_ones[a][m])
        fail("spare totals", $sformatf("tile %0d array %0d monitor %0d: total %0d plus counter %0d, expected %0d",
             a / 4, a % 4, m, total, count, model.spare_ones[a][m]));
      if (stuck_tsv[a] >= 0)
        swept += total;
    end
    if (swept == 0)
      fail("spare totals", "the sweep added nothing while the stuck TSVs were counting");
    read_expect("SPARE_COUNT after clear on read", tile_addr(0, R_SPARE_COUNT + 8 * 1 + 1), 0, OKAY);
    $display("note: spare totals collected by the sweep during traffic: %0d", swept);
    steer_each_entry();
  endtask

  // Enable refused for each steering entry alone. On every tile one array is refused and
  // the steering names it from one entry at a time, every other entry naming a working array.
  task automatic steer_each_entry();
    int refused_array[TILES];
    int working_array[TILES];
    bit [31:0] saved_word[TILES];
    for (int k = 0; k < TILES; k++) begin
      tile_disable(k);
      refused_array[k] = -1;
      working_array[k] = -1;
      for (int a = TILE_ARRAYS - 1; a >= 0; a--)
        if (!model.tile[k].refused[0][a] && !model.tile[k].refused[1][a]) begin
          if (working_array[k] < 0)
            working_array[k] = a;
          else if (refused_array[k] < 0)
            refused_array[k] = a;
        end
    end
    for (int k = 0; k < TILES; k++)
      wait_drained(k);
    for (int k = 0; k < TILES; k++) begin
      saved_word[k] = model.tile[k].mask_word[1][refused_array[k]][0];
      write_mask_word(k, 1, refused_array[k], 0, 32'h0000_001F, 0);
    end
    for (int entry = 0; entry < 32; entry++) begin
      for (int k = 0; k < TILES; k++) begin
        bit [31:0] value;
        int position;
        position = 8 * ((entry / 4) % 4) + 2 * (entry % 4);
        value = {16{2'(working_array[k])}};
        value[position +: 2] = 2'(refused_array[k]);
        if (entry == 16) begin
          write_expect($sformatf("tile %0d STEER0", k), tile_addr(k, R_STEER0), {16{2'(working_array[k])}}, OKAY);
          model.tile[k].steer.write(0, {16{2'(working_array[k])}});
        end else if (entry == 0) begin
          write_expect($sformatf("tile %0d STEER1", k), tile_addr(k, R_STEER1), {16{2'(working_array[k])}}, OKAY);
          model.tile[k].steer.write(1, {16{2'(working_array[k])}});
        end
        write_expect($sformatf("tile %0d STEER%0d entry %0d", k, entry / 16, entry), tile_addr(k, R_STEER0 + entry / 16),
                     value, OKAY);
        model.tile[k].steer.write(entry / 16, value);
      end
      for (int k = 0; k < TILES; k++)
        tile_enable(k);
    end
    for (int k = 0; k < TILES; k++) begin
      check_error(k, 32'h2, "after the refused enables");
      clear_error(k);
      write_mask_word(k, 1, refused_array[k], 0, saved_word[k], 0);
    end
    for (int k = 0; k < TILES; k++) begin
      wait_not_busy(k, mask_written_at[k], 1, 0);
      set_steering(k, 32'h5555_0000, 32'hFFFF_AAAA);
      tile_enable(k);
    end
  endtask

  // AXI register access, for the design review case of the AXI clock phase (with the netlist
  // runs). Every register, error answers, ordering of a write and a read, and the totals.
  task automatic test_axi();
    bit [31:0] data;
    bit [1:0] resp;
    int accepted_aw;
    int accepted_w;
    bit [15:0] no_register[$];
    up_word w;
    power_up();

    // top registers
    read_expect("ID", A_ID, ID_VALUE, OKAY);
    write_expect("ID write", A_ID, 32'h1234_5678, OKAY);
    read_expect("ID after a write", A_ID, ID_VALUE, OKAY);
    read_expect("TOP_STATUS", A_TOP_STATUS, 1, OKAY, 32'h1);
    read_expect("SWEEP_CTRL after reset", A_SWEEP_CTRL, 1, OKAY, 32'h1);
    stop_sweep();
    read_expect("SWEEP_CTRL off", A_SWEEP_CTRL, 0, OKAY, 32'h1);
    read_expect("TOP_STATUS with the sweep stopped", A_TOP_STATUS, 1, OKAY, 32'h3);

    // answers SLVERR
    write_expect("partial strobe", A_SWEEP_CTRL, 1, SLVERR, 4'h1);
    read_expect("SWEEP_CTRL after a partial strobe", A_SWEEP_CTRL, 0, OKAY, 32'h1);
    read_expect("unaligned top read", 16'h0002, 0, SLVERR);
    read_expect("unaligned tile read", tile_addr(1, R_CTRL) + 1, 0, SLVERR);
    write_expect("unaligned tile write", tile_addr(1, R_DBI_EN) + 2, 0, SLVERR);
    no_register = '{16'h000C, 16'h0FFC, 16'h1084, 16'h10FC, 16'h1800, 16'h7FFC, tile_addr(0, 'h200),
                    tile_addr(7, 'h3FF), tile_addr(3, 'h006), tile_addr(3, 'h00F), tile_addr(3, 'h028),
                    tile_addr(3, 'h03F), tile_addr(3, 'h081), tile_addr(3, 'h1FF)};
    foreach (no_register[i])
      read_expect("no such register", no_register[i], 0, SLVERR);
    write_expect("no such tile register", tile_addr(2, 'h006), 1, SLVERR);
    write_expect("no such top register", 16'h1800, 1, SLVERR);
    write_expect("tile register past 0x1FF", tile_addr(1, 'h200), 1, SLVERR);

    // every tile over the ring
    for (int k = 0; k < TILES; k++) begin
      read_expect("CTRL", tile_addr(k, R_CTRL), 1, OKAY, 32'h3);
      read_expect("STATUS", tile_addr(k, R_STATUS), 1, OKAY, 32'hFF3);
      read_expect("ERROR", tile_addr(k, R_ERROR), 0, OKAY, 32'hF7);
      read_expect("DBI_EN", tile_addr(k, R_DBI_EN), 0, OKAY, 32'hFFFF);
      read_expect("STEER0", tile_addr(k, R_STEER0), 32'h5555_0000, OKAY);
      read_expect("STEER1", tile_addr(k, R_STEER1), 32'hFFFF_AAAA, OKAY);
      read_expect("MASK", tile_addr(k, mask_reg(k % 2, k % 4, k % 3)), 0, OKAY);
      read_expect("SPARE_TSV", tile_addr(k, R_SPARE_TSV + 8 * (k % 4) + k), 72 + k, OKAY, 32'h7F);
      read_expect("SPARE_COUNT", tile_addr(k, R_SPARE_COUNT + 8 * (k % 4) + k), 0, OKAY, 32'hFFFF);
      read_expect("FLUSH_COUNT", tile_addr(k, R_FLUSH_COUNT), 0, OKAY, 32'hFFFF);
    end

    // writes to read-only registers do nothing
    write_expect("STATUS write", tile_addr(4, R_STATUS), 0, OKAY);
    read_expect("STATUS after a write", tile_addr(4, R_STATUS), 1, OKAY, 32'hFF3);
    write_expect("SPARE_TSV write", tile_addr(4, R_SPARE_TSV), 5, OKAY);
    read_expect("SPARE_TSV after a write", tile_addr(4, R_SPARE_TSV), 72, OKAY, 32'h7F);

    // a read issued before the write to its address is answered returns the written value
    tile_disable(2);
    accepted_aw = aw_count;
    accepted_w = w_count;
    aw_queue.push_back(tile_addr(2, R_DBI_EN));
    w_queue.push_back({32'h0000_A5C3, 4'hF});
    while (aw_count == accepted_aw || w_count == accepted_w)
      tick();
    ar_queue.push_back(tile_addr(2, R_DBI_EN));
    axi_wait_b(resp);
    axi_wait_r(data, resp);
    if (resp != OKAY || data[15:0] != 16'hA5C3)
      fail("axi_rdata", $sformatf("read behind a write to DBI_EN gave %h (resp %0d), expected a5c3", data, resp));
    model.tile[2].dbi_en = 16'hA5C3;

    // a write and a read in the same cycle: the write goes first
    aw_queue.push_back(tile_addr(2, R_STEER0));
    w_queue.push_back({32'h1B2D_0C33, 4'hF});
    ar_queue.push_back(tile_addr(2, R_STEER0));
    axi_wait_b(resp);
    if (resp != OKAY)
      fail("axi_bresp", $sformatf("STEER0 write in the same cycle as a read answered %0d", resp));
    axi_wait_r(data, resp);
    if (resp != OKAY || data != 32'h1B2D_0C33)
      fail("axi_rdata", $sformatf("read in the same cycle as the write to STEER0 gave %h, expected 1b2d0c33", data));
    model.tile[2].steer.write(0, 32'h1B2D_0C33);

    // the address ahead of the data, and the data ahead of the address
    w_hold = 3;
    write_expect("W late", tile_addr(2, R_STEER1), 32'hE4E4_9C9C, OKAY);
    model.tile[2].steer.write(1, 32'hE4E4_9C9C);
    read_expect("STEER1 after W late", tile_addr(2, R_STEER1), 32'hE4E4_9C9C, OKAY);
    aw_hold = 3;
    write_expect("AW late", tile_addr(2, R_DBI_EN), 32'h0000_FF00, OKAY);
    model.tile[2].dbi_en = 16'hFF00;
    read_expect("DBI_EN after AW late", tile_addr(2, R_DBI_EN), 32'h0000_FF00, OKAY, 32'hFFFF);
    tile_enable(2);

    // slow response channels
    bready_pct = 30;
    rready_pct = 30;
    for (int i = 0; i < 8; i++) begin
      read_expect("ID, slow ready", A_ID, ID_VALUE, OKAY);
      read_expect("STEER1, slow ready", tile_addr(i, R_STEER1), i == 2 ? 32'hE4E4_9C9C : 32'hFFFF_AAAA, OKAY);
      write_expect("ERROR clear, slow ready", tile_addr(i, R_ERROR), 32'hFF, OKAY);
    end
    bready_pct = 100;
    rready_pct = 100;

    // clear on read, then the sweep's totals and their clearing
    spare_fill[4] = FILL_ONES;
    for (int i = 0; i < 10; i++)
      push_up_word(8 + i % 8, 4);
    wait_idle(400, "spare words");
    read_expect("SPARE_COUNT", tile_addr(1, R_SPARE_COUNT + 0), 40, OKAY);
    read_expect("SPARE_COUNT after its read", tile_addr(1, R_SPARE_COUNT + 0), 0, OKAY);
    read_expect("SPARE_COUNT monitor 1", tile_addr(1, R_SPARE_COUNT + 1), 40, OKAY);
    write_expect("SPARE_COUNT write", tile_addr(1, R_SPARE_COUNT + 2), 0, OKAY);
    write_expect("SWEEP_CTRL on", A_SWEEP_CTRL, 1, OKAY);
    poll_total(total_spare_addr(1, 0, 2), 40, 20000, "sweep total");
    poll_total(total_spare_addr(1, 0, 3), 40, 2000, "sweep total");
    read_expect("total of a counter read before the sweep", total_spare_addr(1, 0, 0), 0, OKAY);
    write_expect("TOTAL_SPARE partial strobe", total_spare_addr(1, 0, 3), 0, SLVERR, 4'h3);
    read_expect("TOTAL_SPARE after a partial strobe", total_spare_addr(1, 0, 3), 40, OKAY);
    write_expect("TOTAL_SPARE clear", total_spare_addr(1, 0, 2), 32'h1234, OKAY);
    read_expect("TOTAL_SPARE after clear", total_spare_addr(1, 0, 2), 0, OKAY);
    aw_queue.push_back(total_spare_addr(1, 0, 3));
    w_queue.push_back({32'hFFFF_FFFF, 4'hF});
    ar_queue.push_back(total_spare_addr(1, 0, 3));
    axi_wait_b(resp);
    axi_wait_r(data, resp);
    if (resp != OKAY || data != 0)
      fail("axi_rdata", $sformatf("TOTAL_SPARE read in the cycle of its clearing gave %0d, expected 0", data));
    write_expect("TOTAL_FLUSH clear", total_flush_addr(1), 0, OKAY);
    read_expect("TOTAL_FLUSH", total_flush_addr(1), 0, OKAY);
    $display("FIGURE axi_access_cycles_max %0d", axi_latency_max);
  endtask

  // Feeds words of PC p to array a one at a time while its host is held, and returns the beats
  // taken once the port has stayed not ready for 16 cycles
  function automatic int beats_in(int a);
    return int'(model.rd_in[a / TILE_ARRAYS]);
  endfunction

  task automatic measure_up_capacity(input int p, input int a, output int beats);
    int first;
    int low;
    int start;
    first = beats_in(a);
    low = 0;
    start = cycle;
    while (low < 16) begin
      if (up_fifo[a].size() == 0 && up_now[a] == null && has_credit(p))
        push_up_word(p, a);
      tick();
      low = tsv_up_ready[a] ? 0 : low + 1;
      if (cycle - start > 1500) begin
        fail("bench", $sformatf("array %0d never backed up", a));
        break;
      end
    end
    beats = beats_in(a) - first;
  endtask

  // Lets the host take exactly one read beat of PC p
  task automatic host_take_one(int p);
    int start;
    start = cycle;
    while (!phy_rd_valid[p]) begin
      tick();
      if (cycle - start > 200) begin
        fail($sformatf("phy_rd PC %0d", p), "no read beat offered");
        return;
      end
    end
    rd_ready_pct[p] = 100;
    tick();
    rd_ready_pct[p] = 0;
  endtask

  // Drain, for the design review cases of a stop inside a word and of the owed up word. Enable
  // is cleared inside a word and a mask then rewritten, a younger up word waits inside while its
  // predecessor is owed, and drained writes are refused while not drained, busy or enabled.
  task automatic test_drain();
    int start;
    int capacity;
    int delivered;
    up_word owed;
    up_word younger;
    up_word behind;
    power_up();
    traffic_random(70, 90);

    // tile 1, local PC 2 stops inside a word
    for (int p = 8; p < 16; p++)
      send_words(p, -1);
    wr_pause_beat[10] = 2;
    start = cycle;
    while (host_beat[10] != 2 && cycle - start < 200)
      tick();
    wait_cycles(10);
    tile_disable(1);
    wait_cycles(30);
    expect_not_drained(1, "local PC 2 is inside a word");
    write_expect("MASK while not drained", tile_addr(1, mask_reg(0, 1, 0)), 32'h0000_0408, SLVERR);
    check_error(1, 32'h1, "after a refused write");
    read_expect("MASK after a refused write", tile_addr(1, mask_reg(0, 1, 0)), 0, OKAY);
    wr_pause_beat[10] = -1;
    wait_drained(1);
    set_mask(1, 0, 1, tsv_set('{3, 10}));

    // refused while busy
    write_mask_word(1, 1, 1, 0, 32'h0000_0408, 0);
    write_expect("DBI_EN while busy", tile_addr(1, R_DBI_EN), 32'h0000_FFFF, SLVERR);
    wait_not_busy(1, mask_written_at[1], 1);
    write_mask_word(1, 1, 1, 1, 32'h0000_0001, 0);
    write_expect("enable while busy", tile_addr(1, R_CTRL), 1, SLVERR);
    wait_not_busy(1, mask_written_at[1], 1);
    check_error(1, 32'h3, "after refusals while busy");
    read_expect("DBI_EN after a refused write", tile_addr(1, R_DBI_EN), 0, OKAY, 32'hFFFF);
    clear_error(1);
    check_error(1, 32'h0, "after clearing");
    tile_enable(1);
    wait_cycles(200);

    // refused while enabled, though drained
    for (int p = 8; p < 16; p++)
      wr_words_left[p] = 0;
    up_gen[1] = GEN_OFF;
    wait_drained(1);
    write_expect("DBI_EN while enabled", tile_addr(1, R_DBI_EN), 32'h0000_00FF, SLVERR);
    check_error(1, 32'h1, "after a write while enabled");
    clear_error(1);

    // tile 2: array 0 backed up by local PC 0, whose host is not ready, with local PC 1's seq 0
    // raised behind those words and its seq 1 already inside on array 1. How many beats the
    // array takes before it backs up is measured first, so the seq 0 word can be placed exactly
    // at the head of the backed-up array.
    up_gen[2] = GEN_OFF;
    for (int p = 16; p < 24; p++)
      wr_words_left[p] = 0;
    wait_tile_idle(2, 400, "before the measurement");
    rd_ready_pct[16] = 0;
    measure_up_capacity(16, 8, capacity);
    $display("note: array 0 of tile 2 takes %0d beats while local PC 0 is held", capacity);
    rd_ready_pct[16] = 100;
    wait_tile_idle(2, 400, "after the measurement");

    // Fill the array past its capacity, then let the host take single beats until the last
    // word has entered, so that the array is full exactly at a word boundary.
    rd_ready_pct[16] = 0;
    for (int i = 0; i < (capacity + 3) / 4; i++)
      push_up_word(16, 8);
    start = cycle;
    while (up_fifo[8].size() != 0 || up_now[8] != null) begin
      wait_cycles(16);
      if (up_fifo[8].size() == 0 && up_now[8] == null)
        break;
      host_take_one(16);
      if (cycle - start > 600) begin
        fail("bench", "array 0 of tile 2 never took the last word of local PC 0");
        break;
      end
    end
    delivered = model.rd_done[17];
    owed = model.new_up_word(17, 8);
    up_fifo[8].push_back(owed);
    younger = model.new_up_word(17, 9);
    up_fifo[9].push_back(younger);
    behind = model.new_up_word(19, 8);
    up_fifo[8].push_back(behind);
    wait_word_settled(younger, 200, "drain");
    wait_cycles(20);
    if (up_now[8] != owed || owed.beats_taken != 0)
      fail("bench", "the word of local PC 1 was not waiting at the head of the backed-up array 0");
    tile_disable(2);
    wait_cycles(20);
    expect_not_drained(2, "local PC 0 holds words and an up word is owed");
    rd_ready_pct[16] = 100;
    wait_drained(2);
    if (owed.beats_taken != 4)
      fail("tsv_up array 8", "the owed word was not taken before drained");
    if (behind.beats_taken != 0)
      fail("tsv_up array 8", "the word behind the owed one was taken while disabled");
    if (model.rd_done[17] - delivered != 2)
      fail("phy_rd PC 17", $sformatf("%0d words delivered, expected 2", model.rd_done[17] - delivered));
    set_mask(2, 1, 0, tsv_set('{5}));
    tile_enable(2);
    wait_word_taken(behind, 200, "after enable");
    drain_all();
  endtask

  // Flush, for the design review cases of a repair locked out by a stuck far side and of a flush
  // of partly sent or received words. A stuck TSV down port, an up word stopped after beat 1 and
  // an up word out of sequence, then flush, counts, zero-filled read beats, restart at seq 0 and
  // round robin from PC 0.
  task automatic test_flush();
    bit [31:0] count;
    bit [31:0] total;
    up_word first;
    up_word second;
    up_word upper;
    up_word lower;
    up_word stopped;
    int start;
    power_up();

    // tile 3: array 0 down stuck after beat 1
    send_words(24, -1);
    send_words(25, -1);
    start = cycle;
    while (model.dn_beat[12] != 2 && cycle - start < 200)
      tick();
    dn_ready_pct[12] = 0;

    // local PC 5's word stops after beat 1 on array 2
    up_stop_beat[14] = 2;
    stopped = model.new_up_word(29, 14);
    up_fifo[14].push_back(stopped);

    // local PC 6: two words held by the host, then two words that both carry seq 2
    rd_ready_pct[30] = 0;
    first = model.new_up_word(30, 15);
    second = model.new_up_word(30, 15);
    up_fifo[15].push_back(first);
    up_fifo[15].push_back(second);
    wait_word_taken(second, 200, "flush");
    upper = model.new_up_word(30, 13);
    lower = model.new_up_word(30, 12);
    for (int b = 0; b < 4; b++)
      lower.seq_tag[b] = upper.seq_tag[b];
    up_fifo[13].push_back(upper);
    up_fifo[12].push_back(lower);
    wait_cycles(20);
    model.rd_queue[30].delete(2);
    rd_ready_pct[30] = 100;
    wait_cycles(60);
    if (model.rd_done[30] != 3)
      fail("phy_rd PC 30", $sformatf("%0d words delivered before the flush, expected 3", model.rd_done[30]));

    // drain can't finish
    wr_words_left[24] = 0;
    wr_words_left[25] = 0;
    tile_disable(3);
    wait_cycles(100);
    expect_not_drained(3, "the far side is stuck");
    if (model.rd_beat[29] != 2)
      fail("phy_rd PC 29", $sformatf("%0d beats of the stopped word delivered, expected 2", model.rd_beat[29]));
    write_expect("MASK while stuck", tile_addr(3, mask_reg(0, 0, 0)), 32'h1, SLVERR);
    write_expect("flush that sets enable", tile_addr(3, R_CTRL), 32'h3, SLVERR);
    check_error(3, 32'h5, "after refused writes");
    read_expect("CTRL after a refused flush", tile_addr(3, R_CTRL), 0, OKAY, 32'h3);
    write_expect("flush while enabled", tile_addr(4, R_CTRL), 32'h2, SLVERR);
    check_error(4, 32'h4, "after a flush while enabled");
    read_expect("CTRL after a flush while enabled", tile_addr(4, R_CTRL), 1, OKAY, 32'h3);
    clear_error(3);
    clear_error(4);

    // flush
    model.flush_pending[3] = 1;
    write_expect("flush", tile_addr(3, R_CTRL), 32'h2, OKAY);
    flush_request[3] = 1;
    wait_cycles(2);
    dn_ready_pct[12] = 100;
    up_stop_beat[14] = -1;
    read_expect("CTRL after flush", tile_addr(3, R_CTRL), 0, OKAY, 32'h3);
    wait_drained(3);
    if (model.rd_beat[29] != 0 || model.zero_fill[29] != 0)
      fail("phy_rd PC 29", "the stopped word was not completed with zero beats");
    check_error(3, 32'h0, "after the flush");

    // FLUSH_COUNT and its total
    stop_sweep();
    read_okay(tile_addr(3, R_FLUSH_COUNT), count);
    read_okay(total_flush_addr(3), total);
    $display("note: flush dropped %0d beats by the model, counter %0d, total %0d", model.flush_expect[3], count, total);
    if (longint'(count) + longint'(total) != model.flush_expect[3])
      fail("FLUSH_COUNT", $sformatf("counter %0d plus total %0d, expected %0d", count, total, model.flush_expect[3]));
    read_expect("FLUSH_COUNT after its read", tile_addr(3, R_FLUSH_COUNT), 0, OKAY);
    if (total != 0) begin
      write_expect("TOTAL_FLUSH clear", total_flush_addr(3), 0, OKAY);
      read_expect("TOTAL_FLUSH after clear", total_flush_addr(3), 0, OKAY);
    end

    // restart at seq 0 and beat 0 in both directions
    tile_enable(3);
    send_words(24, 2);
    send_words(25, 2);
    push_up_word(29, 14);
    push_up_word(30, 13);
    push_up_word(30, 14);
    wait_idle(300, "after flush");
    drain_all();

    // Round robin after a flush starts as if PC 7 had been served last. Every PC of tile 3 is
    // steered to array 1 and offers two words while the tile is disabled, so all eight beats 0
    // are taken in the cycle that the enable takes effect.
    tile_disable(3);
    wait_drained(3);
    set_steering(3, 32'h5555_5555, 32'h5555_5555);
    model.flush_pending[3] = 1;
    write_expect("flush before the round-robin case", tile_addr(3, R_CTRL), 32'h2, OKAY);
    flush_request[3] = 1;
    wait_cycles(2);
    dn_order[13].delete();
    for (int p = 24; p < 32; p++)
      send_words(p, 2);
    wait_cycles(20);
    tile_enable(3);
    wait_tile_idle(3, 400, "round robin after a flush");
    begin
      bit together;
      together = 1;
      for (int p = 25; p < 32; p++)
        if (model.wr_recent[p].size() == 0 || model.wr_recent[24].size() == 0 ||
            model.wr_recent[p][0].taken_at[0] != model.wr_recent[24][0].taken_at[0])
          together = 0;
      if (!together)
        fail("bench", "round robin: the first beats of tile 3 were not taken in one cycle");
      else if (dn_order[13].size() < 16)
        fail("tsv_dn array 13", $sformatf("%0d words after the flush, expected 16", dn_order[13].size()));
      else
        for (int i = 0; i < 16; i++)
          if (dn_order[13][i] != i % TILE_PCS) begin
            fail("tsv_dn array 13", $sformatf("word %0d after the flush is of local PC %0d, expected %0d",
                 i, dn_order[13][i], i % TILE_PCS));
            break;
          end
    end
    drain_all();
    flush_every_pc();
    drain_all();
  endtask

  // Flush inside read words on every PC of every tile, in four rounds. In each round two PCs
  // of each tile have a word stopped by the far side after one to three beats, with the host
  // ready, and two PCs have several words inside while their host has taken one or three beats
  // and then holds ready low. The flush must complete both kinds of word with zero beats, which
  // the second kind takes with ready toggling, and FLUSH_COUNT must count every dropped beat.
  task automatic flush_every_pc();
    longint counted[TILES];
    bit [31:0] count;
    traffic_off();
    ports_ready();
    wait_idle(400, "before the flush rounds");
    stop_sweep();
    for (int k = 0; k < TILES; k++) begin
      read_okay(tile_addr(k, R_FLUSH_COUNT), count);
      counted[k] = model.flush_expect[k];
    end
    for (int round = 0; round < 4; round++) begin
      for (int k = 0; k < TILES; k++)
        for (int i = 0; i < 2; i++) begin
          int stopped_pc;
          int held_pc;
          int stopped_array;
          int held_array;
          stopped_pc = k * TILE_PCS + (2 * round + i) % TILE_PCS;
          held_pc = k * TILE_PCS + (2 * round + 4 + i) % TILE_PCS;
          stopped_array = k * TILE_ARRAYS + i;
          held_array = k * TILE_ARRAYS + 2 + i;
          up_stop_beat[stopped_array] = 1 + (round + k + i) % 3;
          push_up_word(stopped_pc, stopped_array);
          rd_budget[held_pc] = (round + k + i) % 2 == 0 ? 1 : 3;
          for (int w = 0; w < 4; w++)
            push_up_word(held_pc, held_array);
        end
      wait_cycles(80);
      for (int k = 0; k < TILES; k++)
        tile_disable(k);
      for (int k = 0; k < TILES; k++) begin
        model.flush_pending[k] = 1;
        write_expect($sformatf("tile %0d flush, round %0d", k, round), tile_addr(k, R_CTRL), 32'h2, OKAY);
        flush_request[k] = 1;
      end
      wait_cycles(2);
      for (int a = 0; a < ARRAYS; a++)
        up_stop_beat[a] = -1;
      for (int p = 0; p < PCS; p++)
        if (rd_budget[p] >= 0) begin
          rd_budget[p] = -1;
          rd_toggle[p] = 1;
        end
      wait_cycles(30);
      for (int p = 0; p < PCS; p++)
        if (model.zero_fill[p] != 0 || model.rd_beat[p] != 0)
          fail($sformatf("phy_rd PC %0d", p), $sformatf("round %0d: word not completed after the flush", round));
      for (int k = 0; k < TILES; k++) begin
        read_okay(tile_addr(k, R_FLUSH_COUNT), count);
        if (counted[k] + longint'(count) != model.flush_expect[k])
          fail("FLUSH_COUNT", $sformatf("tile %0d round %0d: %0d, expected %0d", k, round, count,
               model.flush_expect[k] - counted[k]));
        counted[k] = model.flush_expect[k];
      end
      ports_ready();
      for (int k = 0; k < TILES; k++)
        tile_enable(k);
    end
  endtask

  // Order, for the design review cases of read order, of a short seq that wraps and of write
  // order across arrays. One array held back while another returns the PC's next word, seq wrap
  // with 16 words of credit, write words of one PC on two arrays and the 16-word window, and
  // framing errors.
  task automatic test_order();
    down_word held_word;
    down_word window_held[2];
    up_word held;
    up_word younger;
    int start;
    int capacity;
    power_up();

    // Tile 4: local PC 5's older word raised on array 0 behind words of local PC 3, whose host
    // is held, and its younger word inside the tile on array 2. Rule 2 of the far side lets the
    // younger word be raised only once the older one is, so array 0 gets only as many words of
    // PC 3 as it can take in full.
    rd_ready_pct[35] = 0;
    measure_up_capacity(35, 16, capacity);
    rd_ready_pct[35] = 100;
    wait_tile_idle(4, 400, "order, after the measurement");
    rd_ready_pct[35] = 0;
    for (int i = 0; i < (capacity < 4 ? 1 : capacity / 4); i++)
      push_up_word(35, 16);
    held = model.new_up_word(37, 16);
    up_fifo[16].push_back(held);
    younger = model.new_up_word(37, 18);
    up_fifo[18].push_back(younger);
    wait_word_settled(younger, 200, "order");
    wait_cycles(40);
    if (up_now[16] != held || younger.beats_taken == 0)
      fail("bench", "order: local PC 5's older word was not held at array 0 with its younger word inside");
    if (model.rd_done[37] != 0)
      fail("phy_rd PC 37", "a word was delivered while the older one was held back");
    rd_ready_pct[35] = 100;
    wait_idle(300, "order");
    if (model.rd_done[37] != 2)
      fail("phy_rd PC 37", $sformatf("%0d words delivered, expected 2", model.rd_done[37]));

    // tile 5: local PC 2 with all 16 credits out, then past the wrap of seq
    rd_ready_pct[42] = 0;
    for (int i = 0; i < READ_CREDITS; i++)
      push_up_word(42, 20 + $urandom_range(3));
    if (has_credit(42))
      fail("bench", "credit count wrong");
    wait_cycles(100);
    rd_ready_pct[42] = 50;
    for (int i = 0; i < 24; i++) begin
      start = cycle;
      while (!has_credit(42) && cycle - start < 300)
        tick();
      push_up_word(42, 20 + $urandom_range(3));
    end
    wait_idle(600, "seq wrap");
    rd_ready_pct[42] = 100;

    // tile 6: words of local PC 0 on arrays 0 and 1, the first held by its TSV port
    tile_disable(6);
    set_steering(6, 32'h5555_0004, 32'hFFFF_AAAA);
    tile_enable(6);
    dn_ready_pct[24] = 0;
    send_words(48, 1, 0);
    wait_idle_host(48, 100);
    send_words(48, 1, 1);
    wait_idle_host(48, 60);
    start = cycle;
    while (model.dn_queue[25][0].size() != 0 && cycle - start < 60)
      tick();
    if (model.dn_queue[25][0].size() != 0 || host_beat[48] != 0 || wr_words_left[48] != 0)
      fail("tsv_dn array 25", "the later word on array 1 did not leave while array 0 was held");
    if (model.dn_queue[24][0].size() != 1)
      fail("tsv_dn array 24", "the earlier word left although its TSV port was held");
    dn_ready_pct[24] = 100;
    wait_idle(100, "two arrays");
    send_words(48, 1, 1);
    wait_idle_host(48, 100);
    send_words(48, 1, 0);
    wait_idle(100, "two arrays in order");

    // Word window: with array 0 held, words 1 to 15 of local PC 0 leave on array 1, and word 16,
    // which carries word 0's tsv_dn_seq, must wait until word 0 has left. The model fails any
    // word offered while its namesake is still inside.
    dn_ready_pct[24] = 0;
    send_words(48, 1, 0);
    wait_idle_host(48, 100);
    held_word = model.wr_recent[48][$];
    send_words(48, 17, 1);
    wait_cycles(200);
    if (held_word.left_at >= 0)
      fail("tsv_dn array 24", "the held word left although its TSV port was held");
    if (model.wr_recent[48][$].number - held_word.number < SEQ_MODULO)
      fail("bench", $sformatf("only %0d words of local PC 0 taken behind the held one",
           model.wr_recent[48][$].number - held_word.number));
    if (model.dn_queue[25][0].size() == 0)
      fail("tsv_dn array 25", "no word of local PC 0 waits behind the word window");
    dn_ready_pct[24] = 100;
    wait_idle(300, "word window");

    // Word window again for local PC 1, held at seq 15 on array 0, and for local PC 4, held
    // on array 3, with their younger words streaming behind on arrays 1 and 2
    tile_disable(6);
    set_steering(6, 32'h5555_0404, 32'hFFFF_AAAB);
    tile_enable(6);
    if (model.wr_recent[49].size() != 0)
      send_words(49, (2 * SEQ_MODULO - 2 - model.wr_recent[49][$].seq) % SEQ_MODULO, 1);
    else
      send_words(49, SEQ_MODULO - 1, 1);
    wait_idle_host(49, 200);
    dn_ready_pct[24] = 0;
    dn_ready_pct[27] = 0;
    send_words(49, 1, 0);
    send_words(52, 1, 0);
    wait_idle_host(49, 100);
    wait_idle_host(52, 100);
    window_held[0] = model.wr_recent[49][$];
    window_held[1] = model.wr_recent[52][$];
    if (window_held[0].seq != SEQ_MODULO - 1)
      fail("bench", $sformatf("word window: held word of local PC 1 has seq %0d", window_held[0].seq));
    send_words(49, 17, 1);
    send_words(52, 17, 1);
    wait_cycles(200);
    foreach (window_held[i]) begin
      int p;
      p = i == 0 ? 49 : 52;
      if (window_held[i].left_at >= 0)
        fail($sformatf("tsv_dn array %0d", i == 0 ? 24 : 27), "the held word left although its TSV port was held");
      if (model.wr_recent[p][$].number - window_held[i].number < SEQ_MODULO)
        fail("bench", $sformatf("only %0d words of PC %0d taken behind the held one",
             model.wr_recent[p][$].number - window_held[i].number, p));
    end
    if (model.dn_queue[25][1].size() == 0 || model.dn_queue[26][4].size() == 0)
      fail("tsv_dn arrays 25 and 26", "no word waits behind the word window");
    dn_ready_pct[24] = 100;
    dn_ready_pct[27] = 100;
    wait_idle(300, "word window, PCs 1 and 4");

    // tile 7: framing errors, delivered as the count frames them
    begin
      up_word bad;
      bad = model.new_up_word(56, 29);
      bad.beat_tag[2] = 3;
      up_fifo[29].push_back(bad);
      wait_idle(100, "framing");
      check_error(7, 32'h20, "after a wrong beat number");
      clear_error(7);
      check_error(7, 32'h0, "after clearing");
      bad = model.new_up_word(56, 29);
      bad.pc_tag[1] = 3;
      up_fifo[29].push_back(bad);
      wait_idle(100, "framing");
      check_error(7, 32'h20, "after a wrong PC tag");
      clear_error(7);
      bad = model.new_up_word(57, 28);
      bad.seq_tag[3] = 4'(bad.seq + 5);
      up_fifo[28].push_back(bad);
      wait_idle(100, "framing");
      check_error(7, 32'h10, "after a wrong seq tag");
      clear_error(7);
      bad = model.new_up_word(57, 31);
      bad.beat_tag[0] = 1;
      up_fifo[31].push_back(bad);
      wait_idle(100, "framing");
      check_error(7, 32'h80, "after a word starting at beat 1");
      clear_error(7);
    end
    drain_all();
  endtask

  // Each PC's words leave on arrays picked by their seq, so that a write port clearing its words
  // in flight must tell each seq from those one bit away. Bank group g steers to array g, and
  // beat 0 takes bank group (base + ones in its seq) modulo 4, which puts any two seqs that differ
  // in one bit on different arrays. Each of the four passes, 32 words per PC, moves every base by
  // one, so every PC sends every seq to every array, and each pass must drain.
  task automatic test_seq_split();
    power_up();
    for (int k = 0; k < TILES; k++) begin
      tile_disable(k);
      set_steering(k, 32'hE4E4E4E4, 32'hE4E4E4E4);
      tile_enable(k);
    end
    ports_ready();

    for (int pass = 0; pass < TILE_ARRAYS; pass++) begin
      for (int p = 0; p < PCS; p++) begin
        wr_seq_base[p] = (pass + p) % TILE_ARRAYS;
        send_words(p, 2 * SEQ_MODULO);
      end
      wait_idle(2000, $sformatf("seq pass %0d", pass));
    end

    for (int p = 0; p < PCS; p++)
      wr_seq_base[p] = -1;
    drain_all();
  endtask

  task automatic wait_idle_host(int p, int timeout);
    int start;
    start = cycle;
    while ((host_beat[p] != 0 || wr_words_left[p] != 0) && cycle - start < timeout)
      tick();
  endtask

  function automatic bit core_in_reset_at(int taken);
    return taken >= core_reset_at + 4 && (core_release_at < 0 || taken <= core_release_at + 4);
  endfunction

  // Core reset alone, for the design review cases of the AXI clock in reset, the ring after reset
  // and a reset inside a word. In mid-traffic and during a ring access, at its minimum length,
  // SLVERR while the core side is in reset, no handshake during it, and an access and PHY
  // traffic from the first cycle after it ends. Then both resets in test mode, where neither acts.
  task automatic test_reset_core();
    bit [31:0] data;
    bit [1:0] resp;
    int judged;
    power_up();
    traffic_random(80, 80);
    for (int round = 0; round < 3; round++) begin
      int released;
      wait_cycles(150 + 37 * round);
      ar_queue.push_back(tile_addr(7, R_STATUS));
      wait_cycles(4 + 3 * round);

      // In the last round every host streams from the first cycle after the reset, so both PCs
      // of each array offer beat 0 together and the lower one must be served first.
      if (round == 2)
        for (int p = 0; p < PCS; p++) begin
          wr_mode[p] = HOST_STREAM;
          wr_pause_beat[p] = -1;
        end
      for (int a = 0; a < ARRAYS; a++)
        dn_order[a].delete();
      request_core_reset(CORE_RESET_CYCLES);
      axi_wait_r(data, resp);
      if (resp == SLVERR && data != 0)
        fail("axi_rdata", "SLVERR with data");
      if (rst_n && cycle > core_release_at + 8)
        fail("axi", "the access in flight at the core reset was answered only after the core side left reset");

      // The core side is in reset from a few cycles after rst_n falls (synchronizer) until at
      // least 7 cycles after it rises (synchronizer, reset pipeline, ring master). An access taken
      // inside that window with a margin on each side must answer SLVERR, and one taken nearer
      // the edges may answer either way.
      while (cycle < core_reset_at + 6)
        tick();
      judged = 0;
      axi_write(tile_addr(0, R_ERROR), 32'hFF, resp);
      if (core_in_reset_at((aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle)) begin
        judged++;
        if (resp != SLVERR)
          fail("axi_bresp", $sformatf("tile write taken in cycle %0d of a core reset from %0d to %0d answered %0d",
               (aw_hs_cycle > w_hs_cycle) ? aw_hs_cycle : w_hs_cycle, core_reset_at, core_release_at, resp));
      end
      axi_read(A_ID, data, resp);
      if (core_in_reset_at(ar_hs_cycle)) begin
        judged++;
        if (resp != SLVERR || data != 0)
          fail("axi_rresp", $sformatf("ID read taken in cycle %0d of a core reset from %0d to %0d answered %0d, data %h",
               ar_hs_cycle, core_reset_at, core_release_at, resp, data));
      end
      if (judged == 0)
        fail("bench", "no AXI access was taken inside the core reset");
      while (!rst_n)
        tick();
      released = cycle;
      do begin
        axi_read(tile_addr(0, R_CTRL), data, resp);
        if (resp == SLVERR && data != 0)
          fail("axi_rdata", "SLVERR with data");
        if (cycle - released > 150) begin
          fail("axi", "no access succeeded after the core reset");
          break;
        end
      end while (resp != OKAY);
      if (resp == OKAY && data[1:0] != 2'b01)
        fail("axi_rdata", $sformatf("CTRL after reset is %h", data));
      $display("note: first access after the core reset answered OKAY %0d cycles after release", cycle - released);
      if (round == 2)
        for (int a = 0; a < ARRAYS; a++) begin
          int low;
          low = (a / TILE_ARRAYS) * TILE_PCS + 2 * (a % TILE_ARRAYS);
          if (model.wr_recent[low].size() == 0 || model.wr_recent[low + 1].size() == 0 || dn_order[a].size() == 0)
            fail("bench", $sformatf("array %0d: no words of its two PCs after the core reset", a));
          else if (model.wr_recent[low][0].taken_at[0] != model.wr_recent[low + 1][0].taken_at[0])
            fail("bench", $sformatf("array %0d: first beats of its two PCs not taken in one cycle", a));
          else if (dn_order[a][0] != 2 * (a % TILE_ARRAYS))
            fail($sformatf("tsv_dn array %0d", a), $sformatf("first word after the core reset is of local PC %0d, expected %0d",
                 dn_order[a][0], 2 * (a % TILE_ARRAYS)));
        end
      read_expect("tile 7 STATUS after reset", tile_addr(7, R_STATUS), 0, OKAY, 32'hFF0);
    end
    wait_cycles(200);
    drain_all();
    resets_in_test_mode();
  endtask

  // State set in func mode must survive both resets asserted in test mode, with scan_en low and
  // scan_clk running. The tiles are idle and enabled, so every PHY write port, every TSV up port
  // and the AXI slave must stay ready throughout. Both clocks are stopped while test_mode changes.
  task automatic resets_in_test_mode();
    tile_disable(3);
    set_steering(3, 32'h1B1B_E4E4, 32'hE4E4_1B1B);
    tile_enable(3);
    stop_sweep();
    wait_cycles(10);

    // into test mode
    @(negedge clk);
    clk_stopped = 1;
    clock_check_from = cycle + 8;
    #(2 * period_ns);
    test_mode = 1;
    model.test_mode = 1;

    // both resets for twice the core minimum, counted in scan_clk cycles
    for (int i = 0; i < 3 * CORE_RESET_CYCLES; i++) begin
      if (i == 4) begin
        rst_n = 0;
        axi_aresetn = 0;
        model.core_reset();
      end
      if (i == 4 + 2 * CORE_RESET_CYCLES) begin
        rst_n = 1;
        axi_aresetn = 1;
      end
      #(SCAN_PERIOD_NS / 2) scan_clk = 1;
      #(SCAN_PERIOD_NS / 4);
      if (phy_wr_ready !== '1 || tsv_up_ready !== '1)
        fail("test mode", $sformatf("scan_clk cycle %0d: phy_wr_ready %h, tsv_up_ready %h, expected all ones",
             i, phy_wr_ready, tsv_up_ready));
      if (axi_awready !== 1'b1 || axi_wready !== 1'b1 || axi_arready !== 1'b1)
        fail("test mode", $sformatf("scan_clk cycle %0d: awready %b wready %b arready %b, expected 1", i,
             axi_awready, axi_wready, axi_arready));
      #(SCAN_PERIOD_NS / 4) scan_clk = 0;
    end

    // back to func, where nothing may have been reset
    #(2 * period_ns);
    test_mode = 0;
    model.test_mode = 0;
    tbus_checked_from = cycle + TBUS_STAGES + 2;
    clk_stopped = 0;
    tick();
    read_expect("TOP_STATUS after test mode", A_TOP_STATUS, 1, OKAY, 32'h1);
    read_expect("SWEEP_CTRL after test mode", A_SWEEP_CTRL, 0, OKAY, 32'h1);
    read_expect("tile 3 STEER0 after test mode", tile_addr(3, R_STEER0), model.tile[3].steer.read(0), OKAY);
    read_expect("tile 3 STEER1 after test mode", tile_addr(3, R_STEER1), model.tile[3].steer.read(1), OKAY);
    traffic_random(80, 80);
    wait_cycles(200);
    drain_all();
  endtask

  // AXI reset alone, for the design review case of the AXI clock in reset. In mid-traffic and
  // during ring accesses, at its minimum length, with an access in the first cycle after it ends.
  task automatic test_reset_axi();
    bit [31:0] data;
    bit [1:0] resp;
    bit [15:0] value;
    power_up();
    traffic_random(80, 80);
    wait_cycles(100);
    request_axi_reset(AXI_RESET_CYCLES);
    tick();
    while (!axi_aresetn)
      tick();
    read_expect("ID right after the AXI reset", A_ID, ID_VALUE, OKAY);

    // a ring write of tile 7 cut off at each point of its trip
    up_gen[7] = GEN_OFF;
    for (int p = 56; p < 64; p++)
      wr_words_left[p] = 0;
    wait_cycles(100);
    tile_disable(7);
    stop_sweep();
    for (int offset = 0; offset < 14; offset++) begin
      int accepted_aw;
      int accepted_w;
      value = 16'($urandom());
      accepted_aw = aw_count;
      accepted_w = w_count;
      aw_queue.push_back(tile_addr(7, R_DBI_EN));
      w_queue.push_back({16'd0, value, 4'hF});
      while (aw_count == accepted_aw || w_count == accepted_w)
        tick();
      repeat (offset) @(posedge clk_axi_out);
      request_axi_reset(AXI_RESET_CYCLES);
      tick();
      while (!axi_aresetn)
        tick();
      read_okay(tile_addr(7, R_DBI_EN), data);
      if (offset >= 4 && data[15:0] != value)
        fail("axi", $sformatf("ring write cut off %0d AXI cycles after it was taken did not complete: DBI_EN %h, written %h",
             offset, data[15:0], value));
      model.tile[7].dbi_en = data[15:0];
      stop_sweep();
    end

    // a ring read cut off
    begin
      int accepted_ar;
      accepted_ar = ar_count;
      ar_queue.push_back(tile_addr(6, R_STATUS));
      while (ar_count == accepted_ar)
        tick();
    end
    repeat (3) @(posedge clk_axi_out);
    request_axi_reset(AXI_RESET_CYCLES);
    tick();
    while (!axi_aresetn)
      tick();
    read_expect("tile 6 STEER0 after a cut-off read", tile_addr(6, R_STEER0), 32'h5555_0000, OKAY);
    tile_enable(7);
    traffic_random(80, 80);
    wait_cycles(200);
    drain_all();
  endtask

  // Both resets together, for the design review cases of the AXI clock in reset and the ring
  // after reset. From a random start, at their minimum lengths, released in each order and at
  // each cycle of a ring write.
  task automatic test_reset_both();
    bit [31:0] data;
    bit [1:0] resp;
    int duration;
    int start;
    power_up();
    // every tile's FLUSH_COUNT and its total read 0 after the power-up reset, which this run starts
    // from random register values; the sweep may move a count from one to the other in between
    for (int k = 0; k < TILES; k++) begin
      read_expect($sformatf("FLUSH_COUNT tile %0d after the power-up reset", k), tile_addr(k, R_FLUSH_COUNT), 0, OKAY);
      read_expect($sformatf("TOTAL_FLUSH tile %0d after the power-up reset", k), total_flush_addr(k), 0, OKAY);
    end
    traffic_random(60, 80);
    start = cycle;
    write_expect("ERROR clear", tile_addr(5, R_ERROR), 32'hFF, OKAY);
    duration = cycle - start;
    $display("note: a ring write takes %0d core cycles", duration);
    for (int offset = 0; offset <= duration + 2; offset++) begin
      int order;
      int released;
      int k;
      order = offset % 3;
      k = offset % TILES;
      aw_queue.push_back(tile_addr(k, R_ERROR));
      w_queue.push_back({32'hFF, 4'hF});
      wait_cycles(offset);
      core_reset_req = CORE_RESET_CYCLES;
      axi_reset_req = AXI_RESET_CYCLES;
      case (order)
        0: axi_release_cycle = -1;
        1: axi_release_cycle = cycle + CORE_RESET_CYCLES + 4;
        default: axi_release_cycle = cycle + CORE_RESET_CYCLES;
      endcase
      tick();
      tick();
      while (!rst_n || !axi_aresetn)
        tick();
      released = cycle;
      do begin
        axi_read(tile_addr(k, R_CTRL), data, resp);
        if (cycle - released > 200) begin
          fail("axi", $sformatf("no access succeeded after both resets (order %0d, offset %0d)", order, offset));
          break;
        end
      end while (resp != OKAY);
      if (resp == OKAY && data[1:0] != 2'b01)
        fail("axi_rdata", $sformatf("CTRL after both resets is %h", data));
      wait_cycles(20);
    end
    read_expect("ID", A_ID, ID_VALUE, OKAY);
    read_expect("SWEEP_CTRL after both resets", A_SWEEP_CTRL, 1, OKAY, 32'h1);
    traffic_random(80, 80);
    wait_cycles(300);
    drain_all();
  endtask

  // Start-up

  initial begin
    errors = 0;
    cycle = 0;
    seed = 1;
    exact_latency = 0;
    check_fairness = 1;
    garbage_when_idle = 0;
    clk_stopped = 0;
    clock_check_from = 40;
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
    axi_awaddr = '0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_araddr = '0;
    aw_hold = 0;
    w_hold = 0;
    bready_pct = 100;
    rready_pct = 100;
    axi_latency_max = 0;
    axi_edges = 0;
    axi_edge_time = 0;
    axi_full_rate = 1;
    dn_beats = 0;
    rd_beats = 0;
    wr_beats = 0;
    up_beats = 0;
    tbus_toggle = 1;
    for (int s = 0; s < TBUS_STAGES; s++)
      tbus_history[s] = '0;
    for (int i = 0; i < TBUS_WIDTH / 32; i++)
      tbus_in[32*i +: 32] = $urandom();
    tbus_checked_from = TBUS_STAGES + 2;
    axi_master_reset();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 40000;

    model = new();
    for (int p = 0; p < PCS; p++) begin
      wr_mode[p] = HOST_OFF;
      wr_valid_pct[p] = 100;
      wr_words_left[p] = 0;
      wr_pause_beat[p] = -1;
      wr_bg[p] = -1;
      wr_seq_base[p] = -1;
      rd_ready_pct[p] = 100;
      rd_budget[p] = -1;
      rd_toggle[p] = 0;
    end
    for (int a = 0; a < ARRAYS; a++) begin
      dn_ready_pct[a] = 100;
      up_valid_pct[a] = 100;
      up_stop_beat[a] = -1;
      up_beat0_since[a] = 0;
      spare_fill[a] = FILL_RANDOM;
      stuck_tsv[a] = -1;
      up_turn[a] = 0;
    end
    for (int k = 0; k < TILES; k++) begin
      up_gen[k] = GEN_OFF;
      up_gen_pct[k] = 0;
    end
    clear_sides();

    // power-up: both resets from time 0
    rst_n = 0;
    axi_aresetn = 0;
    core_reset_req = 0;
    axi_reset_req = 0;
    core_left = 20;
    axi_left = AXI_RESET_CYCLES;
    axi_release_cycle = 20;
    core_reset_at = 1;
    core_release_at = -1;
    axi_reset_edge = 1;
    axi_release_edge = -1;
    both_low = 1;
    both_changed_at = 0;

    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "random": test_random();
      "repair": test_repair();
      "axi": begin
        if (!$test$plusargs("watchdog="))
          watchdog_cycles = 60000;
        test_axi();
      end
      "drain": test_drain();
      "flush": test_flush();
      "order": test_order();
      "seq_split": test_seq_split();
      "reset_core": test_reset_core();
      "reset_axi": test_reset_axi();
      "reset_both": test_reset_both();
      default: fail("bench", $sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog
  always @(posedge clk)
    if (cycle > watchdog_cycles) begin
      fail("watchdog", $sformatf("run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

endmodule
