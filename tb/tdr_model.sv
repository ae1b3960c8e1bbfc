`timescale 1ns/1ps

// Reference model of the router as seen at its ports and registers

package tdr_model;

  localparam int TILES = 8;
  localparam int TILE_PCS = 8;
  localparam int TILE_ARRAYS = 4;
  localparam int PCS = TILES * TILE_PCS;
  localparam int ARRAYS = TILES * TILE_ARRAYS;
  localparam int LANES = 72;
  localparam int TSVS = 80;
  localparam int SPARES = TSVS - LANES;
  localparam int REMAP_REACH = 4;
  localparam int SEQ_MODULO = 16;
  localparam int READ_CREDITS = 16;
  localparam int PIPE_CYCLES = 5;

  typedef bit [LANES-1:0] lanes_t;
  typedef bit [TSVS-1:0] tsvs_t;

  typedef struct packed {
    bit [63:0] data;
    bit [7:0] dbi;
    bit [7:0] ecc;
  } phy_beat_t;

  // Lane map of one array and direction

  class lane_map;
    tsvs_t mask;
    int tsv_of_lane[LANES];
    int spare_tsv[SPARES];
    bit [TSVS-1:0] unused;
    int version;

    function new();
      version = 0;
      void'(load('0));
    endfunction

    // Lane i sits on the i-th fault-free TSV, so its shift is the number of faults below it.
    static function bit repairable(tsvs_t faults);
      int lane;
      lane = 0;
      for (int j = 0; j < TSVS && lane < LANES; j++)
        if (!faults[j]) begin
          if (j - lane > REMAP_REACH)
            return 0;
          lane++;
        end
      return lane == LANES;
    endfunction

    // Returns 0 and keeps the old map when the mask can't be repaired
    function bit load(tsvs_t faults);
      int lane;
      int spare;
      if (!repairable(faults))
        return 0;
      mask = faults;
      version++;
      lane = 0;
      spare = 0;
      unused = '1;
      for (int j = 0; j < TSVS; j++)
        if (!faults[j] && lane < LANES) begin
          tsv_of_lane[lane] = j;
          unused[j] = 0;
          lane++;
        end else begin
          spare_tsv[spare] = j;
          spare++;
        end
      return 1;
    endfunction

    function bit identity();
      return mask == '0;
    endfunction

    // Down direction: unused TSVs low
    function tsvs_t place(lanes_t lanes);
      tsvs_t tsvs;
      if (identity())
        return {{SPARES{1'b0}}, lanes};
      tsvs = '0;
      for (int i = 0; i < LANES; i++)
        tsvs[tsv_of_lane[i]] = lanes[i];
      return tsvs;
    endfunction

    // Up direction: the far side fills unused TSVs with its own values
    function tsvs_t place_with(lanes_t lanes, tsvs_t filler);
      return place(lanes) | (filler & unused);
    endfunction

    function lanes_t pick(tsvs_t tsvs);
      lanes_t lanes;
      if (identity())
        return tsvs[LANES-1:0];
      for (int i = 0; i < LANES; i++)
        lanes[i] = tsvs[tsv_of_lane[i]];
      return lanes;
    endfunction
  endclass

  // DBI on the PHY side

  class dbi_codec;
    static function bit [63:0] decode(bit [63:0] data, bit [7:0] dbi);
      bit [63:0] out;
      for (int b = 0; b < 8; b++)
        out[8*b +: 8] = dbi[b] ? ~data[8*b +: 8] : data[8*b +: 8];
      return out;
    endfunction

    static function phy_beat_t encode(lanes_t lanes, bit enable);
      phy_beat_t beat;
      beat.data = lanes[63:0];
      beat.ecc = lanes[71:64];
      beat.dbi = '0;
      if (enable)
        for (int b = 0; b < 8; b++)
          if ($countones(lanes[8*b +: 8]) > 4) begin
            beat.data[8*b +: 8] = ~lanes[8*b +: 8];
            beat.dbi[b] = 1;
          end
      return beat;
    endfunction
  endclass

  // Steering table of one tile: (PC, bank group) to local array

  class steering_table;
    bit [1:0] array_of[TILE_PCS][4];

    function new();
      reset();
    endfunction

    function void reset();
      for (int p = 0; p < TILE_PCS; p++)
        for (int g = 0; g < 4; g++)
          array_of[p][g] = 2'(p / 2);
    endfunction

    function void write(int n, bit [31:0] value);
      for (int q = 0; q < 4; q++)
        for (int g = 0; g < 4; g++)
          array_of[4*n + q][g] = value[8*q + 2*g +: 2];
    endfunction

    function bit [31:0] read(int n);
      bit [31:0] value;
      for (int q = 0; q < 4; q++)
        for (int g = 0; g < 4; g++)
          value[8*q + 2*g +: 2] = array_of[4*n + q][g];
      return value;
    endfunction

    function bit names(int array);
      for (int p = 0; p < TILE_PCS; p++)
        for (int g = 0; g < 4; g++)
          if (array_of[p][g] == array)
            return 1;
      return 0;
    endfunction
  endclass

  // Register state of one tile

  class tile_regs;
    bit enable;
    bit [15:0] dbi_en;
    steering_table steer;
    bit [31:0] mask_word[2][TILE_ARRAYS][3];
    lane_map map[2][TILE_ARRAYS];
    bit [3:0] refused[2];

    function new();
      steer = new();
      for (int d = 0; d < 2; d++)
        for (int a = 0; a < TILE_ARRAYS; a++)
          map[d][a] = new();
      reset();
    endfunction

    function void reset();
      enable = 1;
      dbi_en = '0;
      steer.reset();
      for (int d = 0; d < 2; d++) begin
        refused[d] = '0;
        for (int a = 0; a < TILE_ARRAYS; a++) begin
          void'(map[d][a].load('0));
          for (int w = 0; w < 3; w++)
            mask_word[d][a][w] = '0;
        end
      end
    endfunction

    function tsvs_t mask_of(int d, int a);
      return {mask_word[d][a][2][15:0], mask_word[d][a][1], mask_word[d][a][0]};
    endfunction

    // A done MASK write: the map follows when the whole mask is repairable
    function void write_mask(int d, int a, int w, bit [31:0] value);
      mask_word[d][a][w] = value;
      refused[d][a] = !map[d][a].load(mask_of(d, a));
    endfunction

    function bit enable_allowed();
      for (int a = 0; a < TILE_ARRAYS; a++)
        if ((refused[0][a] || refused[1][a]) && steer.names(a))
          return 0;
      return 1;
    endfunction

    function bit [31:0] status_fixed();
      return {20'd0, refused[1], refused[0], 4'd0};
    endfunction
  endclass

  // Write word, from the PHY port to the TSV port

  class down_word;
    int pc;
    int array;
    int seq;
    lanes_t lanes[4];
    int taken_at[4];
    int offered_at[4];
    int beats_taken;
    int number;
    int left_at;

    function new(int pc, int array, int seq);
      this.pc = pc;
      this.array = array;
      this.seq = seq;
      beats_taken = 0;
      left_at = -1;
      for (int b = 0; b < 4; b++)
        offered_at[b] = -1;
    endfunction
  endclass

  // Read word, from the far side to the PHY port

  class up_word;
    int pc;
    int array;
    int seq;
    int number;
    lanes_t lanes[4];
    bit [2:0] pc_tag[4];
    bit [1:0] beat_tag[4];
    bit [3:0] seq_tag[4];
    int taken_at[4];
    int beats_taken;

    function new(int pc, int array, int seq);
      this.pc = pc;
      this.array = array;
      this.seq = seq;
      beats_taken = 0;
      for (int b = 0; b < 4; b++) begin
        lanes[b] = {$urandom(), $urandom(), $urandom()};
        pc_tag[b] = 3'(pc % TILE_PCS);
        beat_tag[b] = 2'(b);
        seq_tag[b] = 4'(seq);
      end
    endfunction
  endclass

  // Scoreboard of every port, with the flush and counter rules

  class router_model;
    tile_regs tile[TILES];

    // write side, per PC and per array
    int wr_beat[PCS];
    int wr_words[PCS];
    bit wr_dropping[PCS];
    down_word wr_current[PCS];
    down_word wr_pending[PCS][$];
    down_word wr_recent[PCS][$];
    down_word dn_queue[ARRAYS][TILE_PCS][$];
    down_word dn_current[ARRAYS];
    int dn_beat[ARRAYS];

    // round-robin record: when each PC's head word started waiting, and cycles with tsv_dn_ready
    // low on each array, which the bench counts
    int waiting_since[PCS];
    longint waiting_stalls[PCS];
    longint dn_stalls[ARRAYS];
    int last_served[ARRAYS];

    // read side, per PC
    int rd_words[PCS];
    up_word rd_queue[PCS][$];
    int rd_beat[PCS];
    int zero_fill[PCS];
    int rd_done[PCS];

    // beats in and out of each tile, and what a flush must count
    longint wr_in[TILES];
    longint wr_out[TILES];
    longint rd_in[TILES];
    longint rd_out[TILES];
    longint flush_expect[TILES];
    bit flush_pending[TILES];

    // spare monitors: ones seen since reset or since the bench last read them out
    longint spare_ones[ARRAYS][SPARES];

    // worst and best latencies seen
    int wr_latency_max;
    int wr_latency_min;
    int rd_latency_max;
    int rd_latency_min;

    // While test_mode is high the top holds every reset synchronizer released, so rst_n and
    // axi_aresetn change nothing and the core side keeps its state
    bit test_mode;

    function new();
      for (int k = 0; k < TILES; k++)
        tile[k] = new();
      reset();
    endfunction

    // rst_n asserted at the top's pin
    function void core_reset();
      if (!test_mode)
        reset();
    endfunction

    function void reset();
      for (int k = 0; k < TILES; k++) begin
        tile[k].reset();
        wr_in[k] = 0;
        wr_out[k] = 0;
        rd_in[k] = 0;
        rd_out[k] = 0;
        flush_expect[k] = 0;
        flush_pending[k] = 0;
      end
      for (int p = 0; p < PCS; p++) begin
        clear_pc(p);
        waiting_since[p] = -1;
      end
      for (int a = 0; a < ARRAYS; a++) begin
        clear_array(a);
        dn_stalls[a] = 0;
        for (int m = 0; m < SPARES; m++)
          spare_ones[a][m] = 0;
      end
      wr_latency_max = 0;
      wr_latency_min = 1 << 30;
      rd_latency_max = 0;
      rd_latency_min = 1 << 30;
    endfunction

    function void clear_pc(int p);
      wr_beat[p] = 0;
      wr_words[p] = 0;
      wr_dropping[p] = 0;
      wr_current[p] = null;
      wr_pending[p].delete();
      wr_recent[p].delete();
      rd_words[p] = 0;
      rd_queue[p].delete();
      rd_beat[p] = 0;
      zero_fill[p] = 0;
      rd_done[p] = 0;
    endfunction

    function void clear_array(int a);
      for (int q = 0; q < TILE_PCS; q++)
        dn_queue[a][q].delete();
      dn_current[a] = null;
      dn_beat[a] = 0;
      last_served[a] = TILE_PCS - 1;
    endfunction

    static function int tile_of_pc(int p);
      return p / TILE_PCS;
    endfunction

    static function int tile_of_array(int a);
      return a / TILE_ARRAYS;
    endfunction

    // Write direction

    // A beat taken at a PHY write port. Returns the word it belongs to, or null when a flush drops it.
    function down_word wr_taken(int p, bit [1:0] bg, bit [63:0] data, bit [7:0] dbi, bit [7:0] ecc, int cycle);
      int k;
      int b;
      down_word w;
      k = tile_of_pc(p);
      b = wr_beat[p];
      wr_beat[p] = (b + 1) % 4;
      if (wr_dropping[p]) begin
        flush_expect[k]++;
        if (wr_beat[p] == 0)
          wr_dropping[p] = 0;
        return null;
      end
      if (b == 0) begin
        int a;
        a = k * TILE_ARRAYS + tile[k].steer.array_of[p % TILE_PCS][bg];
        w = new(p, a, wr_words[p] % SEQ_MODULO);
        w.number = wr_words[p];
        wr_words[p]++;
        // Keep two seq periods, so that a word held back stays in view while its PC's host
        // streams a full window of younger words behind it
        wr_recent[p].push_back(w);
        if (wr_recent[p].size() > 2 * SEQ_MODULO)
          void'(wr_recent[p].pop_front());
        dn_queue[a][p % TILE_PCS].push_back(w);
        wr_pending[p].push_back(w);
        wr_current[p] = w;
      end
      w = wr_current[p];
      w.lanes[b] = {ecc, tile[k].dbi_en[p % TILE_PCS] ? dbi_codec::decode(data, dbi) : data};
      w.taken_at[b] = cycle;
      w.beats_taken++;
      wr_in[k]++;
      return w;
    endfunction

    // First cycle of a beat offered on a TSV down port. Returns "" or what is wrong.
    function string dn_offered(int a, bit [2:0] pc_tag, bit [1:0] beat_tag, bit [3:0] seq_tag, tsvs_t lanes,
                               int cycle, bit check_fairness);
      int k;
      int b;
      down_word w;
      tsvs_t expected;
      k = tile_of_array(a);
      b = dn_beat[a];
      if (dn_current[a] == null) begin
        if (dn_queue[a][pc_tag].size() == 0)
          return $sformatf("beat offered for local PC %0d with no word of it taken for this array", pc_tag);
        dn_current[a] = dn_queue[a][pc_tag][0];
        w = dn_current[a];
        foreach (wr_recent[w.pc][i])
          if (wr_recent[w.pc][i].number == w.number - SEQ_MODULO && wr_recent[w.pc][i].left_at < 0)
            return $sformatf("PC %0d word %0d (seq %0d) offered while the word %0d older with the same seq is still in the tile",
                             w.pc, w.number, w.seq, SEQ_MODULO);
        if (check_fairness) begin
          string fault;
          fault = fairness(a, pc_tag, cycle);
          if (fault != "")
            return fault;
        end
        last_served[a] = pc_tag;
      end
      w = dn_current[a];
      if (beat_tag != 2'(b))
        return $sformatf("tsv_dn_beat %0d, expected %0d (PC %0d seq %0d)", beat_tag, b, w.pc, w.seq);
      if (pc_tag != 3'(w.pc % TILE_PCS))
        return $sformatf("tsv_dn_pc %0d inside a word of local PC %0d", pc_tag, w.pc % TILE_PCS);
      if (seq_tag != 4'(w.seq))
        return $sformatf("tsv_dn_seq %0d, expected %0d (PC %0d)", seq_tag, w.seq, w.pc);
      if (w.beats_taken <= b)
        return $sformatf("beat %0d of PC %0d offered before it was taken at the PHY port", b, w.pc);
      if (cycle - w.taken_at[b] < PIPE_CYCLES)
        return $sformatf("beat %0d of PC %0d offered %0d cycles after it was taken, fewer than %0d",
                         b, w.pc, cycle - w.taken_at[b], PIPE_CYCLES);
      expected = tile[k].map[0][a % TILE_ARRAYS].place(w.lanes[b]);
      if (lanes != expected)
        return $sformatf("tsv_dn_lane %h, expected %h (PC %0d seq %0d beat %0d, differing bits %h)",
                         lanes, expected, w.pc, w.seq, b, lanes ^ expected);
      w.offered_at[b] = cycle;
      if (cycle - w.taken_at[b] > wr_latency_max)
        wr_latency_max = cycle - w.taken_at[b];
      if (cycle - w.taken_at[b] < wr_latency_min)
        wr_latency_min = cycle - w.taken_at[b];
      return "";
    endfunction

    // A beat taken at a TSV down port, after dn_offered has accepted it
    function void dn_taken(int a, int cycle);
      down_word w;
      int k;
      k = tile_of_array(a);
      w = dn_current[a];
      if (w == null)
        return;
      dn_beat[a]++;
      wr_out[k]++;
      if (dn_beat[a] == 4) begin
        w.left_at = cycle;
        dn_beat[a] = 0;
        void'(dn_queue[a][w.pc % TILE_PCS].pop_front());
        dn_current[a] = null;
      end
    endfunction

    // Round robin: a PC that has had a whole word waiting for this array (with nothing of its own
    // ahead of it) must not be passed over in favour of a PC that comes later after the one served
    // last. The grant happens some cycles before beat 0 reaches the port: the array's own stages
    // take a few, and each cycle of tsv_dn_ready low since the wait began can add one more.
    function string fairness(int a, int p, int cycle);
      int k;
      int last;
      k = tile_of_array(a);
      last = last_served[a];
      for (int step = 1; step < TILE_PCS; step++) begin
        int q;
        int pc;
        q = (last + step) % TILE_PCS;
        if (q == p)
          return "";
        pc = k * TILE_PCS + q;
        if (waiting_since[pc] < 0 || cycle - waiting_since[pc] < 8 + dn_stalls[a] - waiting_stalls[pc])
          continue;
        if (wr_pending[pc][0].array == a)
          return $sformatf("round robin: local PC %0d served after PC %0d while PC %0d had waited since cycle %0d",
                           p, last, q, waiting_since[pc]);
      end
      return "";
    endfunction

    // Called every cycle by the bench to keep each PC's waiting time for its head word. A word
    // counts as waiting once all four beats are in and every earlier word of the PC has been
    // offered in full, since until then the earlier beats can hold it in the PC's own stages.
    function void update_waiting(int p, int cycle);
      down_word w;
      // The head is read only after the size test, because both sides of a && may be evaluated
      while (wr_pending[p].size() != 0) begin
        if (wr_pending[p][0].offered_at[3] < 0)
          break;
        void'(wr_pending[p].pop_front());
      end
      if (wr_pending[p].size() == 0) begin
        waiting_since[p] = -1;
        return;
      end
      w = wr_pending[p][0];
      if (w.offered_at[0] >= 0 || w.beats_taken < 4) begin
        waiting_since[p] = -1;
        return;
      end
      if (waiting_since[p] < 0) begin
        waiting_since[p] = cycle;
        waiting_stalls[p] = dn_stalls[w.array];
      end
    endfunction

    // Read direction

    function up_word new_up_word(int p, int a);
      up_word w;
      w = new(p, a, rd_words[p] % SEQ_MODULO);
      w.number = rd_words[p];
      rd_words[p]++;
      return w;
    endfunction

    // The far side raises valid on beat 0: this is the order the host must see
    function void up_raised(up_word w);
      rd_queue[w.pc].push_back(w);
    endfunction

    function void up_taken(up_word w, int b, tsvs_t tsvs, int cycle);
      int a;
      int k;
      a = w.array;
      k = tile_of_array(a);
      w.taken_at[b] = cycle;
      w.beats_taken++;
      rd_in[k]++;
      for (int m = 0; m < SPARES; m++)
        if (tsvs[tile[k].map[1][a % TILE_ARRAYS].spare_tsv[m]])
          spare_ones[a][m]++;
    endfunction

    function bit rd_is_zero_fill(int p, phy_beat_t beat);
      if (zero_fill[p] > 0)
        return 1;
      return flush_pending[tile_of_pc(p)] && rd_beat[p] != 0 && beat == '0;
    endfunction

    // First cycle of a beat offered on a PHY read port
    function string rd_offered(int p, phy_beat_t beat, int cycle);
      int k;
      int b;
      up_word w;
      phy_beat_t expected;
      k = tile_of_pc(p);
      b = rd_beat[p];
      if (rd_is_zero_fill(p, beat)) begin
        if (beat != '0)
          return $sformatf("beat %0d after a flush is %h, expected all zeros", b, beat);
        return "";
      end
      if (rd_queue[p].size() == 0)
        return "read beat offered with no word expected for this PC";
      w = rd_queue[p][0];
      if (w.beats_taken <= b)
        return $sformatf("beat %0d of seq %0d offered before it was taken at the TSV port", b, w.seq);
      if (cycle - w.taken_at[b] < PIPE_CYCLES)
        return $sformatf("beat %0d of seq %0d offered %0d cycles after it was taken, fewer than %0d",
                         b, w.seq, cycle - w.taken_at[b], PIPE_CYCLES);
      expected = dbi_codec::encode(w.lanes[b], tile[k].dbi_en[8 + p % TILE_PCS]);
      if (beat != expected)
        return $sformatf("data/dbi/ecc %h, expected %h (seq %0d from array %0d, beat %0d)",
                         beat, expected, w.seq, w.array, b);
      if (cycle - w.taken_at[b] > rd_latency_max)
        rd_latency_max = cycle - w.taken_at[b];
      if (cycle - w.taken_at[b] < rd_latency_min)
        rd_latency_min = cycle - w.taken_at[b];
      return "";
    endfunction

    function void rd_taken(int p, phy_beat_t beat);
      int k;
      k = tile_of_pc(p);
      if (rd_is_zero_fill(p, beat)) begin
        flush_expect[k]++;
        if (zero_fill[p] > 0)
          zero_fill[p]--;
        rd_beat[p] = (rd_beat[p] + 1) % 4;
        return;
      end
      if (rd_queue[p].size() == 0)
        return;
      rd_beat[p]++;
      rd_out[k]++;
      if (rd_beat[p] == 4) begin
        rd_beat[p] = 0;
        void'(rd_queue[p].pop_front());
        rd_done[p]++;
      end
    endfunction

    // Flush of tile k, once its CTRL write has been answered: whatever was held is dropped and
    // counted, seq counts start again, and ports inside a word finish it as the rules say.
    function void flush(int k);
      flush_expect[k] += (wr_in[k] - wr_out[k]) + (rd_in[k] - rd_out[k]);
      wr_out[k] = wr_in[k];
      rd_out[k] = rd_in[k];
      flush_pending[k] = 0;
      for (int a = k * TILE_ARRAYS; a < (k + 1) * TILE_ARRAYS; a++)
        clear_array(a);
      for (int p = k * TILE_PCS; p < (k + 1) * TILE_PCS; p++) begin
        wr_words[p] = 0;
        wr_pending[p].delete();
        wr_recent[p].delete();
        waiting_since[p] = -1;
        if (wr_beat[p] != 0)
          wr_dropping[p] = 1;
        wr_current[p] = null;
        rd_words[p] = 0;
        rd_done[p] = 0;
        rd_queue[p].delete();
        zero_fill[p] = rd_beat[p] == 0 ? 0 : 4 - rd_beat[p];
      end
    endfunction

    function longint in_flight(int k);
      return (wr_in[k] - wr_out[k]) + (rd_in[k] - rd_out[k]);
    endfunction

    function bit tile_empty(int k);
      for (int p = k * TILE_PCS; p < (k + 1) * TILE_PCS; p++)
        if (rd_queue[p].size() != 0 || zero_fill[p] != 0)
          return 0;
      return in_flight(k) == 0;
    endfunction
  endclass

endpackage
