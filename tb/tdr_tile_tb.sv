`timescale 1ns/1ps

// Self-checking testbench of one tile: spare monitors, up framing check, ring port and FLUSH_COUNT
// around flush and reset

module tdr_tile_tb #(
  parameter int REMAP_REACH = 4
);

  // ring flit
  localparam bit [1:0] KIND_WRITE = 2'd1;
  localparam bit [1:0] KIND_READ = 2'd2;
  localparam bit [1:0] KIND_RESPONSE = 2'd3;
  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam int RING_LATENCY = 2;

  // tile registers
  localparam int R_CTRL = 'h000;
  localparam int R_STATUS = 'h001;
  localparam int R_ERROR = 'h002;
  localparam int R_SPARE_COUNT = 'h040;
  localparam int R_SPARE_TSV = 'h060;
  localparam int R_FLUSH_COUNT = 'h080;

  localparam int PCS = 8;
  localparam int ARRAYS = 4;
  localparam int MONITORS = 8;
  localparam int FIRST_SPARE = 72;
  localparam int RESET_CYCLES = 16;
  localparam int QUIET_CYCLES = 8;
  localparam real PERIOD_NS = 0.889;

  // spare TSV values of a generated beat
  localparam int SPARE_ZERO = 0;
  localparam int SPARE_ONES = 1;
  localparam int SPARE_RANDOM = 2;

  // tag faults of a marked beat
  localparam int BAD_NONE = 0;
  localparam int BAD_BEAT = 1;
  localparam int BAD_PC = 2;
  localparam int BAD_SEQ = 3;

  // what a timing trial does at t+k
  localparam int TRIAL_HIT_CLEAR = 0;
  localparam int TRIAL_ERROR_CLEAR = 1;
  localparam int TRIAL_ERROR_READ = 2;
  localparam int LAST_OFFSET = 5;

  // Ports

  logic clk;
  logic rst_n;
  logic [7:0] phy_wr_valid;
  wire [7:0] phy_wr_ready;
  logic [511:0] phy_wr_data;
  logic [63:0] phy_wr_dbi;
  logic [63:0] phy_wr_ecc;
  logic [15:0] phy_wr_bg;
  wire [7:0] phy_rd_valid;
  logic [7:0] phy_rd_ready;
  wire [511:0] phy_rd_data;
  wire [63:0] phy_rd_dbi;
  wire [63:0] phy_rd_ecc;
  wire [319:0] tsv_dn_lane;
  wire [3:0] tsv_dn_valid;
  logic [3:0] tsv_dn_ready;
  wire [11:0] tsv_dn_pc;
  wire [7:0] tsv_dn_beat;
  wire [15:0] tsv_dn_seq;
  logic [319:0] tsv_up_lane;
  logic [3:0] tsv_up_valid;
  wire [3:0] tsv_up_ready;
  logic [11:0] tsv_up_pc;
  logic [7:0] tsv_up_beat;
  logic [15:0] tsv_up_seq;
  logic [287:0] tbus_in;
  wire [287:0] tbus_out;
  logic cfg_in_valid;
  logic [47:0] cfg_in_flit;
  wire cfg_out_valid;
  wire [47:0] cfg_out_flit;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  tdr_tile #(
    .REMAP_REACH(REMAP_REACH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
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
    .cfg_in_valid(cfg_in_valid),
    .cfg_in_flit(cfg_in_flit),
    .cfg_out_valid(cfg_out_valid),
    .cfg_out_flit(cfg_out_flit),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control

  string test_name;
  int seed;
  int errors;
  int cycle;
  int watchdog_cycles;

  function automatic void fail(string port, string message);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL %s cycle %0d %s: %s", test_name, cycle, port, message);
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

  // Clock, and the tile's reset register as the interface defines it: set in
  // the cycle after an edge that samples rst_n low

  bit reset_set;

  initial begin
    clk = 0;
    forever begin
      #(PERIOD_NS / 2.0) clk = 1;
      #(PERIOD_NS / 2.0) clk = 0;
    end
  end

  always @(posedge clk) begin
    cycle++;
    reset_set = !rst_n;
  end

  // Far side and host

  typedef struct {
    logic [79:0] lane;
    logic [2:0] pc;
    logic [1:0] beat;
    logic [3:0] seq;
    bit marked;
  } up_beat_t;

  up_beat_t far_queue[ARRAYS][$];
  bit far_generate[ARRAYS];
  int far_spare;
  int far_turn[ARRAYS];
  logic [3:0] far_seq[PCS];
  int host_ready_pct;

  // reference port framing and monitors, per array
  int port_count[ARRAYS];
  logic [2:0] word_pc[ARRAYS];
  logic [3:0] word_seq[ARRAYS];
  bit expect_frame_error[ARRAYS];
  int expect_hits[ARRAYS][MONITORS];
  int taken_beats[ARRAYS];
  int last_taken_at;
  int marked_at;
  int rd_beats;

  function automatic int total_taken();
    int total = 0;
    for (int a = 0; a < ARRAYS; a++)
      total += taken_beats[a];
    return total;
  endfunction

  function automatic logic [79:0] random_lanes(int spare);
    logic [79:0] lane;
    lane = {$urandom(), $urandom(), $urandom()};
    case (spare)
      SPARE_ZERO: lane[79:72] = '0;
      SPARE_ONES: lane[79:72] = '1;
      default: ;
    endcase
    return lane;
  endfunction

  // One word of PC pc on array a. The marked beat can carry one tag fault, or a
  // single spare TSV at 1 when the other beats have none.
  function automatic void push_word(int a, int pc, int spare, int mark_beat, int bad, int hit_monitor);
    logic [3:0] seq;
    seq = far_seq[pc];
    far_seq[pc] = seq + 4'd1;
    for (int b = 0; b < 4; b++) begin
      up_beat_t beat;
      beat.lane = random_lanes(spare);
      beat.pc = 3'(pc);
      beat.beat = 2'(b);
      beat.seq = seq;
      beat.marked = b == mark_beat;
      if (beat.marked) begin
        if (hit_monitor >= 0)
          beat.lane[FIRST_SPARE + hit_monitor] = 1'b1;
        case (bad)
          BAD_BEAT: beat.beat = 2'(b + 1 + $urandom_range(2));
          BAD_PC: beat.pc = 3'(pc) ^ 3'(1 + $urandom_range(6));
          BAD_SEQ: beat.seq = seq ^ 4'(1 + $urandom_range(14));
          default: ;
        endcase
      end
      far_queue[a].push_back(beat);
    end
  endfunction

  // A beat taken at the TSV port, framed by the port's own count
  function automatic void take_beat(int a, up_beat_t beat);
    int count;
    bit mismatch;
    count = port_count[a];
    if (count == 0) begin
      word_pc[a] = beat.pc;
      word_seq[a] = beat.seq;
    end
    mismatch = beat.beat != 2'(count) || (count != 0 && (beat.pc != word_pc[a] || beat.seq != word_seq[a]));
    if (mismatch)
      expect_frame_error[a] = 1;
    for (int m = 0; m < MONITORS; m++)
      if (beat.lane[FIRST_SPARE + m])
        expect_hits[a][m]++;
    port_count[a] = (count + 1) % 4;
    taken_beats[a]++;
    last_taken_at = cycle;
    if (beat.marked)
      marked_at = cycle;
  endfunction

  function automatic void drive_far_side();
    for (int a = 0; a < ARRAYS; a++) begin
      if (!rst_n) begin
        tsv_up_valid[a] = 0;
        continue;
      end
      if (far_generate[a] && far_queue[a].size() == 0) begin
        push_word(a, 2 * a + far_turn[a], far_spare, -1, BAD_NONE, -1);
        far_turn[a] ^= 1;
      end
      if (far_queue[a].size() == 0) begin
        tsv_up_valid[a] = 0;
        continue;
      end
      tsv_up_valid[a] = 1;
      tsv_up_lane[80*a +: 80] = far_queue[a][0].lane;
      tsv_up_pc[3*a +: 3] = far_queue[a][0].pc;
      tsv_up_beat[2*a +: 2] = far_queue[a][0].beat;
      tsv_up_seq[4*a +: 4] = far_queue[a][0].seq;
      if (tsv_up_ready[a] === 1'b1) begin
        take_beat(a, far_queue[a][0]);
        void'(far_queue[a].pop_front());
      end
    end
  endfunction

  function automatic void drive_host();
    for (int p = 0; p < PCS; p++)
      phy_rd_ready[p] = rst_n && $urandom_range(99) < host_ready_pct;
    rd_beats += $countones(phy_rd_valid & phy_rd_ready);
  endfunction

  // The far side restarts its words and seq counts, as after a flush or reset
  function automatic void restart_far_side();
    for (int a = 0; a < ARRAYS; a++) begin
      far_queue[a].delete();
      far_generate[a] = 0;
      far_turn[a] = 0;
      port_count[a] = 0;
    end
    for (int p = 0; p < PCS; p++)
      far_seq[p] = '0;
  endfunction

  function automatic void clear_expectations();
    for (int a = 0; a < ARRAYS; a++) begin
      expect_frame_error[a] = 0;
      for (int m = 0; m < MONITORS; m++)
        expect_hits[a][m] = 0;
    end
  endfunction

  // Ring port

  bit ring_pending;
  bit ring_got;
  bit ring_lost;
  int ring_due;
  logic [47:0] ring_response;

  function automatic string flit_text(logic [47:0] flit);
    return $sformatf("kind %0d hop %0d reg 0x%03x status %0d data 0x%08x",
                     flit[47:46], flit[45:43], flit[42:34], flit[33:32], flit[31:0]);
  endfunction

  // Every valid and ready output is low while the reset register is set
  function automatic void check_reset_outputs();
    if (!reset_set)
      return;
    if (cfg_out_valid !== 1'b0)
      fail("cfg_out_valid", $sformatf("%b while the tile's reset register is set", cfg_out_valid));
    if (phy_wr_ready !== '0)
      fail("phy_wr_ready", $sformatf("%b while the tile's reset register is set", phy_wr_ready));
    if (phy_rd_valid !== '0)
      fail("phy_rd_valid", $sformatf("%b while the tile's reset register is set", phy_rd_valid));
    if (tsv_dn_valid !== '0)
      fail("tsv_dn_valid", $sformatf("%b while the tile's reset register is set", tsv_dn_valid));
    if (tsv_up_ready !== '0)
      fail("tsv_up_ready", $sformatf("%b while the tile's reset register is set", tsv_up_ready));
  endfunction

  // A response leaves exactly two cycles after its request entered, and no other flit leaves
  function automatic void check_ring_output();
    if (ring_pending && cycle == ring_due) begin
      ring_pending = 0;
      if (reset_set) begin
        ring_lost = 1;
      end else if (cfg_out_valid === 1'b1) begin
        ring_got = 1;
        ring_response = cfg_out_flit;
      end else begin
        fail("cfg_out_valid", $sformatf("no response %0d cycles after the request entered", RING_LATENCY));
      end
    end else if (!reset_set && cfg_out_valid !== 1'b0) begin
      fail("cfg_out_valid", $sformatf("%b with no request outstanding (flit %s)", cfg_out_valid,
                                      flit_text(cfg_out_flit)));
    end
  endfunction

  // Per-cycle work
  // Inputs change and outputs are sampled at the falling edge, so a beat moves
  // in the cycle where both valid and ready are seen high here. The test
  // sequence wakes after this work and may then add a request in the same cycle.
  event cycle_done;

  // A falling edge before the first rising edge (clk starting at 1 under a
  // random initial state) is not a cycle of the tile and is skipped.
  always @(negedge clk) begin
    if (cycle > 0) begin
      cfg_in_valid = 0;
      cfg_in_flit = '0;
      check_reset_outputs();
      check_ring_output();
      drive_far_side();
      drive_host();
      if (cycle > watchdog_cycles) begin
        fail("watchdog", $sformatf("run still going after %0d cycles", watchdog_cycles));
        finish_run();
      end
      ->cycle_done;
    end
  end

  task automatic tick();
    @(cycle_done);
  endtask

  // A request that enters on cfg_in in the current cycle
  function automatic void ring_send(bit [1:0] kind, int index, logic [31:0] data);
    cfg_in_valid = 1;
    cfg_in_flit = {kind, 3'd0, 9'(index), 2'd0, data};
    ring_pending = 1;
    ring_got = 0;
    ring_lost = 0;
    ring_due = cycle + RING_LATENCY;
  endfunction

  // A request entering now, its response checked; the next request enters a
  // cycle after the response, as the ring holds one flit at a time
  task automatic ring_access(bit [1:0] kind, int index, logic [31:0] data, output logic [31:0] result);
    string name;
    name = $sformatf("%s of register 0x%03x", kind == KIND_WRITE ? "write" : "read", index);
    result = 'x;
    ring_send(kind, index, data);
    while (ring_pending)
      tick();
    if (ring_got) begin
      if (ring_response[47:46] != KIND_RESPONSE || ring_response[45:43] != 3'd0 ||
          ring_response[42:34] != 9'(index) || ring_response[33:32] != STATUS_DONE)
        fail("cfg_out_flit", $sformatf("%s answered %s", name, flit_text(ring_response)));
      result = ring_response[31:0];
    end else if (ring_lost) begin
      fail("bench", $sformatf("%s lost to a reset", name));
    end
    tick();
  endtask

  task automatic write_register(int index, logic [31:0] data);
    logic [31:0] unused;
    ring_access(KIND_WRITE, index, data, unused);
  endtask

  task automatic read_register(int index, output logic [31:0] result);
    ring_access(KIND_READ, index, '0, result);
  endtask

  task automatic expect_register(int index, logic [31:0] expected, string what);
    logic [31:0] value;
    read_register(index, value);
    if (value !== expected)
      fail(what, $sformatf("register 0x%03x reads 0x%08x, expected 0x%08x", index, value, expected));
  endtask

  // Flush tasks

  // Waits until no far-side beat is offered, or no beat has been taken for a while
  task automatic wait_port_quiet();
    int since;
    since = cycle;
    forever begin
      bit offered;
      offered = 0;
      for (int a = 0; a < ARRAYS; a++)
        offered |= far_queue[a].size() != 0;
      if (!offered || cycle - (last_taken_at > since ? last_taken_at : since) >= QUIET_CYCLES)
        break;
      tick();
    end
  endtask

  // Disable, and wait until the TSV ports have settled
  task automatic disable_and_settle();
    write_register(R_CTRL, 32'h0);
    wait_port_quiet();
  endtask

  // Disable, flush once the ports have settled, and restart the far side. The
  // far side keeps offering its stalled beats until the flush is answered, and
  // the settled port must take none of them.
  task automatic disable_and_flush();
    int taken;
    disable_and_settle();
    taken = total_taken();
    write_register(R_CTRL, 32'h2);
    if (total_taken() != taken)
      fail("tsv_up_ready", $sformatf("%0d beats taken around a flush with enable 0", total_taken() - taken));
    restart_far_side();
  endtask

  // All four arrays send words for the given cycles while the host takes
  // nothing, so each read path fills back to its TSV port
  task automatic fill_read_paths(int cycles);
    host_ready_pct = 0;
    for (int a = 0; a < ARRAYS; a++)
      far_generate[a] = 1;
    repeat (cycles) tick();
    for (int a = 0; a < ARRAYS; a++)
      far_generate[a] = 0;
    repeat (20) tick();
  endtask

  // Spare monitors against beats that a flush drops
  // Read paths filled from all four arrays; then a flush drops what the tile holds.
  task automatic test_spare_flush();
    logic [31:0] value;
    far_spare = $test$plusargs("spare=random") ? SPARE_RANDOM : SPARE_ONES;
    fill_read_paths(300);
    disable_and_flush();
    repeat (QUIET_CYCLES) tick();

    for (int a = 0; a < ARRAYS; a++)
      $display("INFO array %0d: %0d beats taken at the TSV port, monitor 0 expects %0d",
               a, taken_beats[a], expect_hits[a][0]);
    expect_register(R_STATUS, 32'h1, "STATUS");
    for (int a = 0; a < ARRAYS; a++)
      for (int m = 0; m < MONITORS; m++) begin
        read_register(R_SPARE_COUNT + 8 * a + m, value);
        if (value !== 32'(expect_hits[a][m]))
          fail("SPARE_COUNT", $sformatf("array %0d monitor %0d reads %0d, the port took %0d beats with TSV %0d at 1",
                                        a, m, value, expect_hits[a][m], FIRST_SPARE + m));
      end
    expect_register(R_FLUSH_COUNT, 32'(total_taken()), "FLUSH_COUNT");
    for (int a = 0; a < ARRAYS; a++)
      for (int m = 0; m < MONITORS; m++)
        expect_register(R_SPARE_TSV + 8 * a + m, 32'(FIRST_SPARE + m), "SPARE_TSV");
    if (rd_beats != 0)
      fail("phy_rd_valid", $sformatf("%0d read beats moved while phy_rd_ready was low", rd_beats));
  endtask

  // Framing check against a flush that follows the bad beat
  task automatic test_frame_flush();
    int trials;
    int bad_taken;
    logic [31:0] value;
    if (!$value$plusargs("trials=%d", trials))
      trials = 24;
    bad_taken = 0;
    host_ready_pct = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int a;
      int pc;
      int words;
      int mark_beat;
      int bad;
      logic [31:0] expected;
      a = $urandom_range(ARRAYS - 1);
      pc = $urandom_range(PCS - 1);
      words = $urandom_range(3);
      mark_beat = $urandom_range(3);
      bad = mark_beat == 0 ? BAD_BEAT : 1 + $urandom_range(2);
      for (int w = 0; w < words; w++)
        push_word(a, pc, SPARE_ZERO, -1, BAD_NONE, -1);
      push_word(a, pc, SPARE_ZERO, mark_beat, bad, -1);
      marked_at = -1;

      // the disable enters 0 to 2 cycles after the port takes the bad beat
      wait_port_quiet_or_marked();
      if (marked_at >= 0) begin
        bad_taken++;
        repeat ($urandom_range(2)) tick();
      end
      disable_and_flush();
      repeat (12) tick();

      expected = '0;
      for (int b = 0; b < ARRAYS; b++)
        expected[4 + b] = expect_frame_error[b];
      read_register(R_ERROR, value);
      if (value !== expected)
        fail("ERROR", $sformatf("trial %0d: reads 0x%08x, expected 0x%08x (array %0d, %0d good words, beat %0d with fault %0d %s)",
                                trial, value, expected, a, words, mark_beat, bad,
                                marked_at >= 0 ? "taken at the port" : "never taken"));
      write_register(R_ERROR, 32'hF7);
      clear_expectations();
      expect_register(R_ERROR, 32'h0, "ERROR");
      write_register(R_CTRL, 32'h1);
    end
    $display("INFO %0d trials, %0d with the bad beat taken at the port", trials, bad_taken);
    if (bad_taken < trials / 3)
      fail("bench", $sformatf("only %0d of %0d trials took the bad beat", bad_taken, trials));
  endtask

  task automatic wait_port_quiet_or_marked();
    int since;
    since = cycle;
    forever begin
      bit offered;
      offered = 0;
      for (int a = 0; a < ARRAYS; a++)
        offered |= far_queue[a].size() != 0;
      if (marked_at >= 0 || !offered || cycle - (last_taken_at > since ? last_taken_at : since) >= QUIET_CYCLES)
        break;
      tick();
    end
  endtask

  // Timing of a monitor hit and a framing error
  // For a beat taken at the port in cycle t, a clear performed in t+2 or
  // earlier leaves the event in place, and a read performed in t+3 or later
  // returns it. A request entering in cycle c is performed in c+1.
  bit kept[3][LAST_OFFSET + 1];
  bit judged[3][LAST_OFFSET + 1];

  task automatic timing_trial(int kind, int offset, bit stall);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int a;
      int pc;
      int monitor;
      int mark_beat;
      int bad;
      logic [31:0] first;
      logic [31:0] second;
      a = $urandom_range(ARRAYS - 1);
      pc = $urandom_range(PCS - 1);
      monitor = $urandom_range(MONITORS - 1);
      mark_beat = $urandom_range(3);
      bad = kind == TRIAL_HIT_CLEAR ? BAD_NONE : mark_beat == 0 ? BAD_BEAT : 1 + $urandom_range(2);
      repeat (stall ? 2 : $urandom_range(1))
        push_word(a, pc, SPARE_ZERO, -1, BAD_NONE, -1);
      push_word(a, pc, SPARE_ZERO, mark_beat, bad, kind == TRIAL_HIT_CLEAR ? monitor : -1);
      marked_at = -1;
      wait_port_quiet_or_marked();
      if (marked_at < 0) begin
        disable_and_flush();
        write_register(R_CTRL, 32'h1);
        continue;
      end

      // the request enters in t+offset-1 and is performed in t+offset
      while (cycle < marked_at + offset - 1)
        tick();
      case (kind)
        TRIAL_HIT_CLEAR: begin
          read_register(R_SPARE_COUNT + 8 * a + monitor, first);
          repeat (QUIET_CYCLES) tick();
          read_register(R_SPARE_COUNT + 8 * a + monitor, second);
          kept[kind][offset] = second == 1;
          if (offset <= 2 && (first !== 0 || second !== 1))
            fail("SPARE_COUNT", $sformatf("clearing read performed in t+%0d returned %0d and left %0d, expected 0 and 1",
                                          offset, first, second));
          if (offset >= 3 && (first !== 1 || second !== 0))
            fail("SPARE_COUNT", $sformatf("clearing read performed in t+%0d returned %0d and left %0d, expected 1 and 0",
                                          offset, first, second));
        end
        TRIAL_ERROR_CLEAR: begin
          write_register(R_ERROR, 32'(1) << (4 + a));
          repeat (QUIET_CYCLES) tick();
          read_register(R_ERROR, second);
          kept[kind][offset] = second[4 + a];
          if (second[4 + a] !== (offset <= 2))
            fail("ERROR", $sformatf("write-1-to-clear performed in t+%0d left bit %0d at %b, expected %b",
                                    offset, 4 + a, second[4 + a], offset <= 2));
        end
        default: begin
          read_register(R_ERROR, first);
          kept[kind][offset] = first[4 + a];
          if (offset >= 3 && first[4 + a] !== 1'b1)
            fail("ERROR", $sformatf("read performed in t+%0d returned bit %0d at %b, expected 1",
                                    offset, 4 + a, first[4 + a]));
        end
      endcase
      judged[kind][offset] = 1;
      disable_and_flush();
      write_register(R_ERROR, 32'hF7);
      clear_expectations();
      write_register(R_CTRL, 32'h1);
      return;
    end
    fail("bench", $sformatf("the marked beat of trial %0d at t+%0d was never taken", kind, offset));
  endtask

  // The latest cycle after t in which a clear still leaves the event in place
  function automatic string measured(int kind);
    int last;
    last = -1;
    for (int offset = 1; offset <= LAST_OFFSET; offset++)
      if (judged[kind][offset] && kept[kind][offset])
        last = offset;
    for (int offset = 1; offset <= LAST_OFFSET; offset++)
      if (judged[kind][offset] && kept[kind][offset] != (offset <= last))
        return "not monotonic";
    if (last < 0)
      return "lost at every offset";
    if (last == LAST_OFFSET)
      return $sformatf("kept at every offset up to t+%0d", LAST_OFFSET);
    return $sformatf("t+%0d", last);
  endfunction

  task automatic test_timing();
    bit stall;
    stall = $test$plusargs("stall");
    host_ready_pct = stall ? 0 : 100;
    for (int offset = 1; offset <= LAST_OFFSET; offset++)
      timing_trial(TRIAL_HIT_CLEAR, offset, stall);
    for (int offset = 1; offset <= LAST_OFFSET; offset++)
      timing_trial(TRIAL_ERROR_CLEAR, offset, stall);
    for (int offset = 2; offset <= 4; offset++)
      timing_trial(TRIAL_ERROR_READ, offset, stall);
    $display("MEASURE spare_hit_cycle %s", measured(TRIAL_HIT_CLEAR));
    $display("MEASURE frame_error_cycle %s", measured(TRIAL_ERROR_CLEAR));
    $display("MEASURE error_read_t+2 %0d", kept[TRIAL_ERROR_READ][2]);
  endtask

  // Ring port across a reset in mid-traffic
  // A STATUS read enters in cycle start and rst_n falls in start+offset. Its
  // response is due in start+2 and must be absent if the reset register is set
  // by then.
  task automatic test_ring_reset();
    logic [31:0] value;

    // first cycle after the power-up reset
    expect_register(R_STATUS, 32'h1, "STATUS");
    for (int offset = 0; offset <= 2; offset++) begin
      int start;
      far_spare = SPARE_RANDOM;
      host_ready_pct = 50;
      for (int a = 0; a < ARRAYS; a++)
        far_generate[a] = 1;
      repeat (40 + $urandom_range(7)) tick();

      start = cycle;
      ring_send(KIND_READ, R_STATUS, '0);
      while (cycle < start + offset)
        tick();
      rst_n = 0;
      restart_far_side();
      clear_expectations();
      repeat (RESET_CYCLES) tick();
      if (offset < 2 && !ring_lost)
        fail("bench", $sformatf("offset %0d: response not due inside the reset", offset));
      if (offset == 2 && !ring_got)
        fail("cfg_out_valid", "response due before the reset register was set did not leave");
      rst_n = 1;
      tick();

      // first cycle in which the reset register is clear again
      expect_register(R_STATUS, 32'h1, "STATUS");
      expect_register(R_CTRL, 32'h1, "CTRL");
    end

    // traffic flows again
    rd_beats = 0;
    host_ready_pct = 100;
    for (int a = 0; a < ARRAYS; a++)
      far_generate[a] = 1;
    repeat (100) tick();
    if (rd_beats == 0)
      fail("phy_rd_valid", "no read beat delivered after the reset");
    read_register(R_ERROR, value);
    if (value !== 0)
      fail("ERROR", $sformatf("reads 0x%08x after clean traffic", value));
  endtask

  // FLUSH_COUNT across a reset
  // FLUSH_COUNT resets to 0. It is read after the power-up reset, and after
  // resets whose rst_n falls 0 to 7 cycles after a flush request enters cfg_in.
  // That flush takes effect 2 cycles after it enters and its count reaches
  // FLUSH_COUNT for a read entering 3 cycles later, so the tile's reset
  // register is set in each cycle from before the flush to after its count.
  // A flush with no reset first shows that such a flush drops beats.

  // Fills the read paths from all four arrays while the host takes nothing,
  // then disables the tile and waits for its TSV ports to settle. Returns the
  // beats taken at the TSV ports, which the tile now holds.
  task automatic fill_and_disable(output int held);
    int taken_before;
    taken_before = total_taken();
    far_spare = SPARE_RANDOM;
    fill_read_paths(200);
    disable_and_settle();
    held = total_taken() - taken_before;
  endtask

  task automatic test_flush_reset();
    int held;
    int start;

    // first cycle after the power-up reset
    expect_register(R_FLUSH_COUNT, 32'h0, "FLUSH_COUNT after the power-up reset");
    repeat (QUIET_CYCLES) tick();
    expect_register(R_FLUSH_COUNT, 32'h0, "FLUSH_COUNT with no flush since the power-up reset");

    // a flush with no reset
    fill_and_disable(held);
    if (held == 0)
      fail("bench", "the tile took no beat before the flush");
    write_register(R_CTRL, 32'h2);
    restart_far_side();
    repeat (QUIET_CYCLES) tick();
    $display("INFO a flush with no reset dropped %0d beats taken at the TSV ports", held);
    expect_register(R_FLUSH_COUNT, 32'(held), "FLUSH_COUNT after a flush with no reset");
    write_register(R_CTRL, 32'h1);

    for (int offset = 0; offset <= 7; offset++) begin
      fill_and_disable(held);
      if (held == 0)
        fail("bench", $sformatf("offset %0d: the tile took no beat before the flush", offset));
      start = cycle;
      ring_send(KIND_WRITE, R_CTRL, 32'h2);
      while (cycle < start + offset)
        tick();
      rst_n = 0;
      restart_far_side();
      repeat (RESET_CYCLES) tick();
      rst_n = 1;
      tick();

      // first cycle in which the reset register is clear again
      expect_register(R_FLUSH_COUNT, 32'h0,
                      $sformatf("FLUSH_COUNT after a reset whose rst_n fell %0d cycles after a flush of %0d beats entered",
                                offset, held));
      repeat (QUIET_CYCLES) tick();
      expect_register(R_FLUSH_COUNT, 32'h0,
                      $sformatf("FLUSH_COUNT a while after a reset whose rst_n fell %0d cycles after a flush entered",
                                offset));
      expect_register(R_CTRL, 32'h1, "CTRL after the reset");
    end
  endtask

  // Start-up

  initial begin
    errors = 0;
    cycle = 0;
    seed = 1;
    reset_set = 0;
    rst_n = 0;
    phy_wr_valid = '0;
    phy_wr_data = '0;
    phy_wr_dbi = '0;
    phy_wr_ecc = '0;
    phy_wr_bg = '0;
    phy_rd_ready = '0;
    tsv_dn_ready = '1;
    tsv_up_lane = '0;
    tsv_up_valid = '0;
    tsv_up_pc = '0;
    tsv_up_beat = '0;
    tsv_up_seq = '0;
    tbus_in = '0;
    cfg_in_valid = 0;
    cfg_in_flit = '0;
    scan_en = 0;
    scan_in = '0;
    ring_pending = 0;
    ring_got = 0;
    ring_lost = 0;
    host_ready_pct = 0;
    far_spare = SPARE_ZERO;
    last_taken_at = 0;
    marked_at = -1;
    rd_beats = 0;
    for (int a = 0; a < ARRAYS; a++)
      taken_beats[a] = 0;
    restart_far_side();
    clear_expectations();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "spare_flush";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("watchdog=%d", watchdog_cycles))
      watchdog_cycles = 20000;
    $display("run %s, seed %0d, REMAP_REACH %0d", test_name, seed, REMAP_REACH);

    // power-up: rst_n low from time 0
    repeat (RESET_CYCLES) tick();
    rst_n = 1;
    tick();

    case (test_name)
      "spare_flush": test_spare_flush();
      "frame_flush": test_frame_flush();
      "timing": test_timing();
      "ring_reset": test_ring_reset();
      "flush_reset": test_flush_reset();
      default: fail("bench", $sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
