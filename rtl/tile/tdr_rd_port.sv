// PHY read port of one PC, stages R3 to R5.
// R3 grants the port for a whole word to the array whose head is beat 0 of
// this PC's next expected seq, the lowest array on a tie. R4 applies the DBI
// encode and R5 is the PHY port register, which after a flush inside a word
// completes that word with all-zero beats.
module tdr_rd_port (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_run,
  input  logic            scan_en,
  input  logic            flush,
  input  logic            dbi_enable,

  input  logic [3:0]      head_valid,
  input  logic [3:0]      head_match,
  input  logic [4*2-1:0]  head_beat,
  input  logic [4*4-1:0]  head_seq,
  input  logic [4*72-1:0] head_lanes,
  output logic [3:0]      take,

  output logic            phy_valid,
  input  logic            phy_ready,
  output logic [63:0]     phy_data,
  output logic [7:0]      phy_dbi,
  output logic [7:0]      phy_ecc,

  output logic            idle,
  output logic [2:0]      drop_count
);

  localparam int R4_WIDTH = 80;

  // Head requests
  logic [3:0] expected_seq;
  logic [3:0] request;
  logic [3:0] pick;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      request[a] = head_valid[a] & head_match[a] & (head_beat[2*a +: 2] == 2'd0)
                 & (head_seq[4*a +: 4] == expected_seq);
    end
  end

  assign pick[0] = request[0];
  assign pick[1] = request[1] & ~request[0];
  assign pick[2] = request[2] & ~|request[1:0];
  assign pick[3] = request[3] & ~|request[2:0];

  // Word grant
  logic       grant_open;
  logic [3:0] grant_array;
  logic [3:0] select;
  logic [3:0] available;
  logic       offered;
  logic       r3_ready;
  logic       accepted;

  assign select    = grant_open ? grant_array : pick;
  assign available = grant_open ? head_valid : request;
  assign offered   = |(select & available);
  assign take      = select & available & {4{r3_ready}};
  assign accepted  = offered & r3_ready;

  // Crossbar
  logic [71:0] chosen;
  logic [1:0]  chosen_beat;

  always_comb begin
    chosen      = '0;
    chosen_beat = 2'd0;
    for (int a = 0; a < 4; a++) begin
      chosen      = chosen | (head_lanes[72*a +: 72] & {72{select[a]}});
      chosen_beat = chosen_beat | (head_beat[2*a +: 2] & {2{select[a]}});
    end
  end

  // Grant state
  always_ff @(posedge clk) begin
    if (reset || flush) begin
      grant_open   <= 1'b0;
      grant_array  <= 4'd0;
      expected_seq <= 4'd0;
    end else if (accepted) begin
      if (!grant_open) begin
        grant_array <= select;
      end
      grant_open <= (chosen_beat != 2'd3);
      if (chosen_beat == 2'd3) begin
        expected_seq <= expected_seq + 4'd1;
      end
    end
  end

  // R3 crossbar register
  logic [71:0] r3_data;
  logic        r3_valid;
  logic        r4_ready;
  logic        r3_empty;
  logic [1:0]  r3_drops;

  tdr_skid #(
    .WIDTH (72)
  ) u_r3 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (offered),
    .in_open        (1'b1),
    .in_ready       (r3_ready),
    .in_ready_idle  (),
    .in_ready_offer (),
    .in_data        (chosen),
    .out_valid      (r3_valid),
    .out_ready      (r4_ready),
    .out_data       (r3_data),
    .empty          (r3_empty),
    .flush_drops    (r3_drops),
    .taken_data     ()
  );

  // DBI encode
  logic [63:0] encoded;
  logic [7:0]  encoded_dbi;
  logic [3:0]  low_at_least;
  logic [3:0]  high_at_least;
  logic        over_four;

  always_comb begin
    encoded     = r3_data[63:0];
    encoded_dbi = 8'd0;
    for (int b = 0; b < 8; b++) begin
      low_at_least  = at_least(r3_data[8*b +: 4]);
      high_at_least = at_least(r3_data[8*b+4 +: 4]);
      over_four     = (low_at_least[0] & high_at_least[3])
                    | (low_at_least[1] & high_at_least[2])
                    | (low_at_least[2] & high_at_least[1])
                    | (low_at_least[3] & high_at_least[0]);
      encoded_dbi[b]     = dbi_enable & over_four;
      encoded[8*b +: 8]  = r3_data[8*b +: 8] ^ {8{encoded_dbi[b]}};
    end
  end

  // Thermometer count of a nibble, bit k set for at least k+1 ones
  function automatic logic [3:0] at_least(input logic [3:0] nibble);
    at_least[0] = |nibble;
    at_least[1] = (nibble[0] & nibble[1]) | (nibble[0] & nibble[2]) | (nibble[0] & nibble[3])
                | (nibble[1] & nibble[2]) | (nibble[1] & nibble[3]) | (nibble[2] & nibble[3]);
    at_least[2] = (nibble[0] & nibble[1] & nibble[2]) | (nibble[0] & nibble[1] & nibble[3])
                | (nibble[0] & nibble[2] & nibble[3]) | (nibble[1] & nibble[2] & nibble[3]);
    at_least[3] = &nibble;
  endfunction

  // R4 encode register
  logic [R4_WIDTH-1:0] r4_data;
  logic                r4_valid;
  logic                r5_ready;
  logic                r4_empty;
  logic [1:0]          r4_drops;
  logic                fill_mode;

  tdr_skid #(
    .WIDTH (R4_WIDTH)
  ) u_r4 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (r3_valid),
    .in_open        (1'b1),
    .in_ready       (r4_ready),
    .in_ready_idle  (),
    .in_ready_offer (),
    .in_data        ({r3_data[71:64], encoded_dbi, encoded}),
    .out_valid      (r4_valid),
    .out_ready      (r5_ready & ~fill_mode),
    .out_data       (r4_data),
    .empty          (r4_empty),
    .flush_drops    (r4_drops),
    .taken_data     ()
  );

  // Port framing and fill
  // phy_ready arrives late, so each next state here and in R5 is built for both
  // of its values from registered state, reset included, and phy_ready selects
  // at the last gate. The halves are kept wires, as in tdr_skid. Inside,
  // r5_valid stands for phy_valid: port_run is low only while reset is high,
  // which every next state covers, and the gate that drives the pin then has no
  // other load.
  (* keep *) logic [1:0] count_taken;
  (* keep *) logic [1:0] count_held;
  (* keep *) logic       fill_mode_taken;
  (* keep *) logic       fill_mode_held;
  (* keep *) logic       fill_drop_taken;

  logic       r5_valid;
  logic [1:0] port_count;
  logic       fill_taken;
  logic       fill_held;
  logic       fill_drop;

  assign phy_valid  = r5_valid & port_run;
  assign fill_held  = (flush | fill_mode) & (port_count != 2'd0);
  assign fill_taken = (flush | fill_mode) & (r5_valid ? (port_count != 2'd3) : (port_count != 2'd0));

  assign count_taken     = reset ? 2'd0 : port_count + 2'(r5_valid);
  assign count_held      = reset ? 2'd0 : port_count;
  assign fill_mode_taken = ~reset & fill_taken;
  assign fill_mode_held  = ~reset & fill_held;
  assign fill_drop_taken = ~reset & fill_mode & r5_valid;

  always_ff @(posedge clk) begin
    port_count <= phy_ready ? count_taken : count_held;
    fill_mode  <= phy_ready ? fill_mode_taken : fill_mode_held;
    fill_drop  <= phy_ready & fill_drop_taken;
  end

  // R5 PHY port register
  logic [R4_WIDTH-1:0] r5_data;
  logic                r5_empty;
  logic [1:0]          r5_drops;

  // A zero beat already waiting for the host is kept through a second flush. The
  // zero is selected whenever a fill can happen, which keeps phy_ready off the
  // data mux. A flush that does not fill leaves main invalid anyway.
  tdr_skid #(
    .WIDTH       (R4_WIDTH),
    .OUTPUT_PORT (1'b1)
  ) u_r5 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush & ~fill_mode),
    .fill_taken     (fill_taken),
    .fill_held      (fill_held),
    .fill_select    (flush | fill_mode),
    .in_valid       (r4_valid & ~fill_mode),
    .in_open        (1'b1),
    .in_ready       (r5_ready),
    .in_ready_idle  (),
    .in_ready_offer (),
    .in_data        (r4_data),
    .out_valid      (r5_valid),
    .out_ready      (phy_ready),
    .out_data       (r5_data),
    .empty          (r5_empty),
    .flush_drops    (r5_drops),
    .taken_data     ()
  );

  assign {phy_ecc, phy_dbi, phy_data} = r5_data;

  // Drain and drop accounting
  assign idle = r3_empty & r4_empty & r5_empty & ~grant_open & (port_count == 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= 3'(r3_drops) + 3'(r4_drops) + 3'(r5_drops) + 3'(fill_drop);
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

  assert property (@(posedge clk) checking |-> $onehot0(select));
`endif

endmodule
