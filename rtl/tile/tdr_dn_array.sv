// Down path of one via array, stages W3 to W5.
// W3 grants the array to one PC for a whole word, taking waiting PCs in
// round-robin order after the PC served last, and muxes that PC's beat in.
// W4 applies the lane remap and W5 is the TSV port register.
module tdr_dn_array #(
  parameter int REMAP_REACH = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_run,
  input  logic            scan_en,
  input  logic            flush,

  input  logic [7:0]      request,
  input  logic [8*78-1:0] beats,
  output logic [7:0]      take,

  input  logic [80*4-1:0] shift,
  input  logic [79:0]     unused,

  output logic            tsv_valid,
  input  logic            tsv_ready,
  output logic [79:0]     tsv_lane,
  output logic [2:0]      tsv_pc,
  output logic [1:0]      tsv_beat,
  output logic [3:0]      tsv_seq,

  output logic            idle,
  output logic [2:0]      drop_count
);

  localparam int W3_WIDTH = 81;
  localparam int W4_WIDTH = 89;

  // Round-robin pick
  logic [7:1] after_last;
  logic [7:0] masked;
  logic [7:0] pick_masked;
  logic [7:0] pick_any;
  logic [7:0] pick;

  assign masked = request & {after_last, 1'b0};

  always_comb begin
    pick_masked = 8'd0;
    pick_any    = 8'd0;
    for (int p = 0; p < 8; p++) begin
      pick_masked[p] = masked[p] & ~|(masked & ((8'd1 << p) - 8'd1));
      pick_any[p]    = request[p] & ~|(request & ((8'd1 << p) - 8'd1));
    end
  end

  assign pick = (masked != 8'd0) ? pick_masked : pick_any;

  // Word grant
  logic       grant_open;
  logic [7:0] grant_pc;
  logic [7:0] select;
  logic       offered;
  logic       w3_ready;
  logic       accepted;

  assign select   = grant_open ? grant_pc : pick;
  assign offered  = |(select & request);
  assign take     = select & request & {8{w3_ready}};
  assign accepted = offered & w3_ready;

  // Crossbar
  logic [77:0] chosen;
  logic [2:0]  chosen_pc;

  always_comb begin
    chosen    = '0;
    chosen_pc = 3'd0;
    for (int p = 0; p < 8; p++) begin
      chosen    = chosen | (beats[78*p +: 78] & {78{select[p]}});
      chosen_pc = chosen_pc | (3'(p) & {3{select[p]}});
    end
  end

  // Grant state
  // A closed grant can only be taken by a beat 0, because a PC's later beats
  // ask only for the array that holds its open grant. So the grant state is
  // built from the pick and from the granted PC's beat, both of which are
  // ready before the crossbar select.
  logic [1:0] chosen_beat;
  logic [1:0] granted_beat;
  logic [7:1] after_pick;

  assign chosen_beat = chosen[73:72];

  always_comb begin
    granted_beat = 2'd0;
    for (int p = 0; p < 8; p++) begin
      granted_beat = granted_beat | (beats[78*p+72 +: 2] & {2{grant_pc[p]}});
    end
    for (int p = 1; p < 8; p++) begin
      after_pick[p] = |(pick & ((8'd1 << p) - 8'd1));
    end
  end

  // PC 7 counts as served last after reset, so PC 0 goes first.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_open <= 1'b0;
      grant_pc   <= 8'd0;
      after_last <= 7'd0;
    end else if (flush) begin
      grant_open <= 1'b0;
      after_last <= 7'd0;
    end else if (accepted) begin
      if (!grant_open) begin
        grant_pc   <= pick;
        after_last <= after_pick;
      end
      grant_open <= !grant_open || (granted_beat != 2'd3);
    end
  end

  // W3 crossbar register
  logic [W3_WIDTH-1:0] w3_data;
  logic                w3_valid;
  logic                w4_ready;
  logic                w3_empty;
  logic [1:0]          w3_drops;

  tdr_skid #(
    .WIDTH (W3_WIDTH)
  ) u_w3 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (offered),
    .in_open        (1'b1),
    .in_ready       (w3_ready),
    .in_ready_idle  (),
    .in_ready_offer (),
    .in_data        ({chosen_pc, chosen}),
    .out_valid      (w3_valid),
    .out_ready      (w4_ready),
    .out_data       (w3_data),
    .empty          (w3_empty),
    .flush_drops    (w3_drops),
    .taken_data     ()
  );

  // Lane remap
  logic [71:0] w3_lanes;
  logic [8:0]  w3_tags;
  logic [79:0] remapped;
  logic [15:0] candidates;

  assign w3_lanes = w3_data[71:0];
  assign w3_tags  = w3_data[80:72];

  always_comb begin
    for (int j = 0; j < 80; j++) begin
      candidates = '0;
      for (int s = 0; s <= REMAP_REACH; s++) begin
        if (j - s >= 0 && j - s < 72) begin
          candidates[s] = w3_lanes[j-s];
        end
      end
      remapped[j] = candidates[shift[4*j +: 4]] & ~unused[j];
    end
  end

  // W4 remap register
  logic [W4_WIDTH-1:0] w4_data;
  logic                w4_valid;
  logic                w5_ready;
  logic                w4_empty;
  logic [1:0]          w4_drops;

  tdr_skid #(
    .WIDTH (W4_WIDTH)
  ) u_w4 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (w3_valid),
    .in_open        (1'b1),
    .in_ready       (w4_ready),
    .in_ready_idle  (),
    .in_ready_offer (),
    .in_data        ({w3_tags, remapped}),
    .out_valid      (w4_valid),
    .out_ready      (w5_ready),
    .out_data       (w4_data),
    .empty          (w4_empty),
    .flush_drops    (w4_drops),
    .taken_data     ()
  );

  // W5 TSV port register
  logic [W4_WIDTH-1:0] w5_data;
  logic                w5_valid;
  logic                w5_empty;
  logic [1:0]          w5_drops;

  tdr_skid #(
    .WIDTH       (W4_WIDTH),
    .OUTPUT_PORT (1'b1)
  ) u_w5 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (w4_valid),
    .in_open        (1'b1),
    .in_ready       (w5_ready),
    .in_ready_idle  (),
    .in_ready_offer (),
    .in_data        (w4_data),
    .out_valid      (w5_valid),
    .out_ready      (tsv_ready),
    .out_data       (w5_data),
    .empty          (w5_empty),
    .flush_drops    (w5_drops),
    .taken_data     ()
  );

  assign tsv_valid = w5_valid & port_run;
  assign {tsv_pc, tsv_seq, tsv_beat, tsv_lane} = w5_data;

  // Drain and drop accounting
  assign idle = w3_empty & w4_empty & w5_empty & ~grant_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= 3'(w3_drops) + 3'(w4_drops) + 3'(w5_drops);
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
  assert property (@(posedge clk) checking && accepted && !grant_open |-> chosen_beat == 2'd0);
`endif

endmodule
