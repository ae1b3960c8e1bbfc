// PHY write port of one PC, stages W1 and W2.
// W1 is the port register. The port frames beats by its own count and, once
// enable is low, opens only inside a word. W2 decodes DBI, looks up the array
// for the word from the bank group of beat 0 and numbers the word, then holds
// the beat as a request to the array arbiters.
module tdr_wr_port (
  input  logic        clk,
  input  logic        reset,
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

  output logic        out_valid,
  input  logic        out_ready,
  output logic [3:0]  out_target,
  output logic [71:0] out_lanes,
  output logic [1:0]  out_beat,
  output logic [3:0]  out_seq,

  output logic        idle,
  output logic [2:0]  drop_count
);

  localparam int W1_WIDTH = 84;
  localparam int W2_WIDTH = 82;

  logic                port_ready;
  logic                handshake;
  logic [1:0]          port_count;
  logic [1:0]          port_count_next;
  logic                discard;
  logic                discard_next;
  logic                w1_in_valid;
  logic                w1_in_ready;
  logic                w1_in_ready_next;
  logic [W1_WIDTH-1:0] w1_in_data;
  logic                w1_valid;
  logic                w1_ready;
  logic [W1_WIDTH-1:0] w1_data;
  logic                w1_empty;
  logic [1:0]          w1_drops;

  // Port framing
  assign phy_ready = port_ready & ~reset;
  assign handshake = phy_valid & phy_ready;
  assign port_count_next = port_count + 2'(handshake);

  // After a flush inside a word, the rest of that word is taken and dropped.
  assign discard_next = (flush | discard) & (port_count_next != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      port_count <= 2'd0;
      discard    <= 1'b0;
      port_ready <= 1'b1;
    end else begin
      port_count <= port_count_next;
      discard    <= discard_next;
      port_ready <= w1_in_ready_next & ((port_count_next != 2'd0) | enable);
    end
  end

  // W1 port register
  assign w1_in_valid = handshake & ~discard;
  assign w1_in_data  = {phy_bg, phy_ecc, phy_dbi, phy_data, port_count};

  tdr_skid #(
    .WIDTH       (W1_WIDTH),
    .INPUT_PORT  (1'b1)
  ) u_w1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .flush         (flush),
    .fill          (1'b0),
    .in_valid      (w1_in_valid),
    .in_ready      (w1_in_ready),
    .in_ready_next (w1_in_ready_next),
    .in_data       (w1_in_data),
    .out_valid     (w1_valid),
    .out_ready     (w1_ready),
    .out_data      (w1_data),
    .empty         (w1_empty),
    .flush_drops   (w1_drops)
  );

  // The registered port ready never runs ahead of the skid entry.
  assert property (@(posedge clk) disable iff (reset) w1_in_valid |-> w1_in_ready);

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

  // W2 request register
  logic [W2_WIDTH-1:0] w2_in_data;
  logic [W2_WIDTH-1:0] w2_data;
  logic                w2_empty;
  logic [1:0]          w2_drops;

  assign w2_in_data = {target, seq, w1_beat, w1_ecc, decoded};

  tdr_skid #(
    .WIDTH (W2_WIDTH)
  ) u_w2 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .flush         (flush),
    .fill          (1'b0),
    .in_valid      (w1_valid),
    .in_ready      (w1_ready),
    .in_ready_next (),
    .in_data       (w2_in_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (w2_data),
    .empty         (w2_empty),
    .flush_drops   (w2_drops)
  );

  assign {out_target, out_seq, out_beat, out_lanes} = w2_data;

  // Drain and drop accounting
  assign idle = w1_empty & w2_empty & (port_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= 3'(w1_drops) + 3'(w2_drops) + 3'(handshake & discard);
    end
  end

endmodule
