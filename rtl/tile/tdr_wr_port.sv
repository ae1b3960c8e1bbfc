// PHY write port of one PC, stages W1 and W2.
// W1 is the port register. The port frames beats by its own count and, once
// enable is low, opens only inside a word. W2 decodes DBI, looks up the array
// for the word from the bank group of beat 0 and numbers the word, then holds
// the beat in a two-entry queue whose request to the array arbiters is
// registered. The queue loads whenever it has room, so a grant reaches only its
// pointers and the request register, never a clock-gate enable.
module tdr_wr_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        port_run,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        flush,
  input  logic        dbi_enable,
  input  logic [7:0]  steer,

  input  logic        phy_valid,
  output logic        phy_ready,
  input  logic [63:0] phy_data,
  input  logic [7:0]  phy_dbi,
  input  logic [7:0]  phy_ecc,
  input  logic [1:0]  phy_bg,

  output logic [3:0]  out_request,
  input  logic        out_ready,
  output logic [71:0] out_lanes,
  output logic [1:0]  out_beat,
  output logic [3:0]  out_seq,
  input  logic [3:0]  retiring,
  input  logic [15:0] retired_seq,
  input  logic [15:0] release_seq,

  output logic        idle,
  output logic [2:0]  drop_count
);

  localparam int W1_WIDTH = 84;
  localparam int W2_WIDTH = 82;

  logic                port_ready;
  logic [1:0]          port_count;
  logic                discard;
  logic                discard_drop;
  logic                inside_idle;
  logic                inside_offered;
  logic                w1_in_open;
  logic                w1_in_ready;
  logic                w1_in_ready_idle;
  logic                w1_in_ready_offer;
  logic [W1_WIDTH-1:0] w1_in_data;
  logic                w1_valid;
  logic                w1_ready;
  logic [W1_WIDTH-1:0] w1_data;
  logic                w1_empty;
  logic [1:0]          w1_drops;

  // Port framing
  // phy_valid arrives late, so each next state is built for both of its values
  // from registered state, reset included, and phy_valid selects at the last
  // gate. The halves are kept wires, as in tdr_skid. Inside, port_ready stands
  // for phy_ready: port_run is low only while reset is high, which every next
  // state covers, and the gate that drives the pin then has no other load.
  // After a flush inside a word, the rest of that word is taken and dropped.
  (* keep *) logic [1:0] count_offered;
  (* keep *) logic [1:0] count_idle;
  (* keep *) logic       discard_offered;
  (* keep *) logic       discard_idle;
  (* keep *) logic       discard_open;
  (* keep *) logic       ready_offered;
  (* keep *) logic       ready_idle;

  assign phy_ready = port_ready & port_run;

  assign inside_idle    = port_count != 2'd0;
  assign inside_offered = port_ready ? (port_count != 2'd3) : inside_idle;

  assign count_offered   = reset ? 2'd0 : port_count + 2'(port_ready);
  assign count_idle      = reset ? 2'd0 : port_count;
  assign discard_offered = ~reset & (flush | discard) & inside_offered;
  assign discard_idle    = ~reset & (flush | discard) & inside_idle;
  assign discard_open    = ~reset & discard & port_ready;
  assign ready_offered   = reset | (w1_in_ready_offer & (inside_offered | enable));
  assign ready_idle      = reset | (w1_in_ready_idle & (inside_idle | enable));

  always_ff @(posedge clk) begin
    port_count   <= phy_valid ? count_offered : count_idle;
    discard      <= phy_valid ? discard_offered : discard_idle;
    discard_drop <= phy_valid & discard_open;
    port_ready   <= phy_valid ? ready_offered : ready_idle;
  end

  // W1 port register
  assign w1_in_open = port_ready & ~discard;
  assign w1_in_data  = {phy_bg, phy_ecc, phy_dbi, phy_data, port_count};

  tdr_skid #(
    .WIDTH       (W1_WIDTH),
    .INPUT_PORT  (1'b1)
  ) u_w1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (phy_valid),
    .in_open        (w1_in_open),
    .in_ready       (w1_in_ready),
    .in_ready_idle  (w1_in_ready_idle),
    .in_ready_offer (w1_in_ready_offer),
    .in_data        (w1_in_data),
    .out_valid      (w1_valid),
    .out_ready      (w1_ready),
    .out_data       (w1_data),
    .empty          (w1_empty),
    .flush_drops    (w1_drops),
    .taken_data     ()
  );

  // W1 fields
  logic [1:0]  w1_beat;
  logic [63:0] w1_raw;
  logic [7:0]  w1_dbi;
  logic [7:0]  w1_ecc;
  logic [1:0]  w1_bg;

  assign {w1_bg, w1_ecc, w1_dbi, w1_raw, w1_beat} = w1_data;

  // DBI decode
  logic [63:0] decoded;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      decoded[8*b +: 8] = w1_raw[8*b +: 8] ^ {8{dbi_enable & w1_dbi[b]}};
    end
  end

  // Steering, held for the word
  logic       move;
  logic [1:0] steer_array;
  logic [3:0] lookup;
  logic [3:0] held_target;
  logic [3:0] target;

  assign move        = w1_valid & w1_ready;
  assign steer_array = steer[2*w1_bg +: 2];
  assign lookup      = 4'b0001 << steer_array;
  assign target      = (w1_beat == 2'd0) ? lookup : held_target;

  always_ff @(posedge clk) begin
    if (move && w1_beat == 2'd0) begin
      held_target <= lookup;
    end
  end

  // Word number
  logic [3:0] seq;

  always_ff @(posedge clk) begin
    if (reset || flush) begin
      seq <= 4'd0;
    end else if (move && w1_beat == 2'd3) begin
      seq <= seq + 4'd1;
    end
  end

  // W2 queue
  // pop comes from the arbiters late in the cycle, so each register that it
  // moves here and below is built for both of its values, reset and flush
  // included, and pop selects at the last gate. The halves are kept wires, as
  // in tdr_skid.
  (* keep *) logic [1:0] count_popped;
  (* keep *) logic [1:0] count_kept;
  (* keep *) logic       read_popped;
  (* keep *) logic       read_kept;

  logic [W2_WIDTH-1:0] w2_in_data;
  logic [W2_WIDTH-1:0] entry [2];
  logic [1:0]          count;
  logic                write_pointer;
  logic                read_pointer;
  logic                pop;
  logic                clear_queue;

  assign w2_in_data  = {target, seq, w1_beat, w1_ecc, decoded};
  assign w1_ready    = count != 2'd2;
  assign pop         = out_ready;
  assign clear_queue = reset | flush;

  assign count_popped = clear_queue ? 2'd0 : count + 2'(move) - 2'd1;
  assign count_kept   = clear_queue ? 2'd0 : count + 2'(move);
  assign read_popped  = ~clear_queue & ~read_pointer;
  assign read_kept    = ~clear_queue & read_pointer;

  always_ff @(posedge clk) begin
    if (clear_queue) begin
      write_pointer <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ move;
    end
  end

  always_ff @(posedge clk) begin
    count        <= pop ? count_popped : count_kept;
    read_pointer <= pop ? read_popped : read_kept;
  end

  for (genvar k = 0; k < 2; k++) begin : g_entry
    logic                entry_clk;
    logic [W2_WIDTH-1:0] word;

    tdr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (move && write_pointer == 1'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= w2_in_data;
    end

    assign entry[k] = word;
  end

  // Queue head and the beat behind it
  logic [W2_WIDTH-1:0] head;
  logic [9:0]          behind;
  logic [3:0]          head_target;
  logic [3:0]          behind_target;
  logic [3:0]          behind_seq;
  logic [1:0]          behind_beat;

  assign head   = entry[read_pointer];
  assign behind = entry[~read_pointer][81:72];

  assign {head_target, out_seq, out_beat, out_lanes} = head;
  assign {behind_target, behind_seq, behind_beat} = behind;

  // Words of this PC between W3 and the TSV port
  // The register clears a cycle late. A word whose last beat left in the
  // previous cycle is still set in in_flight and is masked by retired.
  (* keep *) logic [15:0] flight_popped;
  (* keep *) logic [15:0] flight_kept;

  logic [15:0] in_flight;
  logic [15:0] retired;
  logic [15:0] held;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      retired[s] = 1'b0;
      for (int a = 0; a < 4; a++) begin
        retired[s] = retired[s] | (retiring[a] & (retired_seq[4*a +: 4] == 4'(s)));
      end
    end
  end

  assign held          = in_flight & ~retired;
  assign flight_popped = clear_queue ? '0 : held | ((out_beat == 2'd0) ? 16'd1 << out_seq : 16'd0);
  assign flight_kept   = clear_queue ? '0 : held;

  always_ff @(posedge clk) begin
    in_flight <= pop ? flight_popped : flight_kept;
  end

  // Request for the next cycle
  // A beat 0 waits while the PC's word with the same seq, 16 words older, is
  // held. The next head is one of three beats, picked by the late pop last. A
  // word that leaves the tile in this cycle is known only next cycle, so the
  // wait and its seq are registered apart, and the wait ends when a retired
  // word carries that seq. Comparing with wait_seq keeps the head select and
  // the seq decode off the request that the arbiters read.
  (* keep *) logic [3:0] request_popped;
  (* keep *) logic [3:0] request_kept;
  (* keep *) logic       waiting_popped;
  (* keep *) logic       waiting_kept;

  logic [3:0] target_stay;
  logic [3:0] target_moved;
  logic       waits_stay;
  logic       waits_moved;
  logic       waits_in;
  logic [3:0] request;
  logic       waiting;
  logic [3:0] wait_seq;
  logic [3:0] release_match;

  assign waits_stay  = out_beat == 2'd0 && held[out_seq];
  assign waits_moved = behind_beat == 2'd0 && held[behind_seq];
  assign waits_in    = w1_beat == 2'd0 && held[seq];

  assign target_stay  = (count != 2'd0) ? head_target : (move ? target : 4'd0);
  assign target_moved = (count == 2'd2) ? behind_target : (move ? target : 4'd0);

  assign request_popped = clear_queue ? 4'd0 : target_moved;
  assign request_kept   = clear_queue ? 4'd0 : target_stay;
  assign waiting_popped = ~clear_queue & ((count == 2'd2) ? waits_moved : waits_in);
  assign waiting_kept   = ~clear_queue & ((count != 2'd0) ? waits_stay : waits_in);

  always_ff @(posedge clk) begin
    request <= pop ? request_popped : request_kept;
    waiting <= pop ? waiting_popped : waiting_kept;
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      wait_seq <= (count == 2'd2) ? behind_seq : seq;
    end else begin
      wait_seq <= (count != 2'd0) ? out_seq : seq;
    end
  end

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      release_match[a] = retiring[a] & (release_seq[4*a +: 4] == wait_seq);
    end
  end

  assign out_request = request & ~{4{waiting & ~|release_match}};

  // Drain and drop accounting
  assign idle = w1_empty & (count == 2'd0) & (port_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= 3'(w1_drops) + (flush ? 3'(count) : 3'd0) + 3'(discard_drop);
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

  // The registered port ready never runs ahead of the skid entry.
  assert property (@(posedge clk) checking && phy_valid && w1_in_open |-> w1_in_ready);
  assert property (@(posedge clk) checking && pop |-> count != 2'd0);
  assert property (@(posedge clk) checking && waiting && count != 2'd0 |-> wait_seq == out_seq);
  assert property (@(posedge clk) checking |->
    out_request == ({4{count != 2'd0 && !(out_beat == 2'd0 && held[out_seq])}} & head_target));
`endif

endmodule
