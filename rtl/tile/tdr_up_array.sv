// Up path of one via array, stages R1 and R2.
// R1 is the TSV port register. The port frames beats by its own count, and
// once enable is low it opens only inside a word or for the one word it owes.
// R2 applies the inverse remap and tags every beat with the pc and seq of its
// beat 0. The framing check and the spare-TSV monitors read each beat in the
// cycle after the port takes it, from R1's copy of the taken beat, so a flush
// that drops the beat in R1 does not hide it from them.
module tdr_up_array #(
  parameter int REMAP_REACH = 8
) (
  input  logic            clk,
  input  logic            reset,
  input  logic            port_run,
  input  logic            scan_en,
  input  logic            enable,
  input  logic            enable_falling,
  input  logic            flush,

  input  logic            tsv_valid,
  output logic            tsv_ready,
  input  logic [79:0]     tsv_lane,
  input  logic [2:0]      tsv_pc,
  input  logic [1:0]      tsv_beat,
  input  logic [3:0]      tsv_seq,

  input  logic [72*4-1:0] shift,
  input  logic [8*7-1:0]  spare_tsv,

  output logic            out_valid,
  input  logic            out_ready,
  output logic [71:0]     out_lanes,
  output logic [1:0]      out_beat,
  output logic [7:0]      out_pc,
  output logic [3:0]      out_seq,

  output logic            frame_error,
  output logic [7:0]      spare_hit,
  output logic            idle,
  output logic [2:0]      drop_count
);

  localparam int R1_WIDTH = 91;
  localparam int R2_WIDTH = 86;

  logic       port_ready;
  logic       handshake;
  logic [1:0] port_count;
  logic       between;
  logic       owed;
  logic       owed_idle;
  logic       owed_offered;
  logic       inside_idle;
  logic       inside_offered;
  logic       r1_in_ready;
  logic       r1_in_ready_idle;
  logic       r1_in_ready_offer;

  // Port framing
  // tsv_valid arrives late, so each next state is built for both of its values
  // from registered state, reset included, and tsv_valid selects at the last
  // gate. The halves are kept wires, as in tdr_skid. Inside, port_ready stands
  // for tsv_ready: port_run is low only while reset is high, which every next
  // state covers, and the gate that drives the pin then has no other load. A
  // port between words with valid high when enable falls owes that word.
  (* keep *) logic [1:0] count_offered;
  (* keep *) logic [1:0] count_idle;
  (* keep *) logic       owed_kept_offered;
  (* keep *) logic       owed_kept_idle;
  (* keep *) logic       ready_offered;
  (* keep *) logic       ready_idle;

  assign tsv_ready = port_ready & port_run;
  assign handshake = tsv_valid & tsv_ready;
  assign between   = port_count == 2'd0;

  assign owed_idle      = owed & ~enable & ~flush;
  assign owed_offered   = (owed | (enable_falling & between)) & ~(port_ready & between) & ~enable & ~flush;
  assign inside_idle    = ~flush & ~between;
  assign inside_offered = ~flush & (port_ready ? (port_count != 2'd3) : ~between);

  assign count_offered     = (reset | flush) ? 2'd0 : port_count + 2'(port_ready);
  assign count_idle        = (reset | flush) ? 2'd0 : port_count;
  assign owed_kept_offered = ~reset & owed_offered;
  assign owed_kept_idle    = ~reset & owed_idle;
  assign ready_offered     = reset | (r1_in_ready_offer & (inside_offered | enable | owed_offered));
  assign ready_idle        = reset | (r1_in_ready_idle & (inside_idle | enable | owed_idle));

  always_ff @(posedge clk) begin
    port_count <= tsv_valid ? count_offered : count_idle;
    owed       <= tsv_valid ? owed_kept_offered : owed_kept_idle;
    port_ready <= tsv_valid ? ready_offered : ready_idle;
  end

  // R1 port register
  logic [R1_WIDTH-1:0] r1_data;
  logic                r1_valid;
  logic                r2_ready;
  logic                r1_empty;
  logic [1:0]          r1_drops;
  logic [R1_WIDTH-1:0] r1_taken;

  tdr_skid #(
    .WIDTH       (R1_WIDTH),
    .INPUT_PORT  (1'b1)
  ) u_r1 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (tsv_valid),
    .in_open        (port_ready),
    .in_ready       (r1_in_ready),
    .in_ready_idle  (r1_in_ready_idle),
    .in_ready_offer (r1_in_ready_offer),
    .in_data        ({port_count, tsv_seq, tsv_pc, tsv_beat, tsv_lane}),
    .out_valid      (r1_valid),
    .out_ready      (r2_ready),
    .out_data       (r1_data),
    .empty          (r1_empty),
    .flush_drops    (r1_drops),
    .taken_data     (r1_taken)
  );

  // R1 fields
  logic [79:0] r1_lane;
  logic [1:0]  rx_beat;
  logic [2:0]  rx_pc;
  logic [3:0]  rx_seq;
  logic [1:0]  framed_beat;
  logic        move;

  assign {framed_beat, rx_seq, rx_pc, rx_beat, r1_lane} = r1_data;
  assign move = r1_valid & r2_ready;

  // Word tags from beat 0, in the order that beats move to R2
  logic [2:0] held_pc;
  logic [3:0] held_seq;
  logic [2:0] word_pc;
  logic [3:0] word_seq;

  always_ff @(posedge clk) begin
    if (move && framed_beat == 2'd0) begin
      held_pc  <= rx_pc;
      held_seq <= rx_seq;
    end
  end

  assign word_pc  = (framed_beat == 2'd0) ? rx_pc : held_pc;
  assign word_seq = (framed_beat == 2'd0) ? rx_seq : held_seq;

  // Framing check and spare monitors
  // taken is high in the cycle after a handshake, when r1_taken holds the beat
  // that the port took. The check keeps the pc and seq of the last beat 0
  // taken, in the order that the port takes beats.
  logic        taken;
  logic [79:0] taken_lane;
  logic [1:0]  taken_beat;
  logic [2:0]  taken_pc;
  logic [3:0]  taken_seq;
  logic [1:0]  taken_framed;
  logic [2:0]  port_pc;
  logic [3:0]  port_seq;
  logic        mismatch;

  assign {taken_framed, taken_seq, taken_pc, taken_beat, taken_lane} = r1_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= handshake;
    end
  end

  always_ff @(posedge clk) begin
    if (taken && taken_framed == 2'd0) begin
      port_pc  <= taken_pc;
      port_seq <= taken_seq;
    end
  end

  assign mismatch = (taken_beat != taken_framed)
                  | ((taken_framed != 2'd0) & ((taken_pc != port_pc) | (taken_seq != port_seq)));

  logic [127:0] lane_padded;

  assign lane_padded = {48'd0, taken_lane};

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_error <= 1'b0;
      spare_hit   <= 8'd0;
    end else begin
      frame_error <= taken & mismatch;
      for (int m = 0; m < 8; m++) begin
        spare_hit[m] <= taken & lane_padded[spare_tsv[7*m +: 7]];
      end
    end
  end

  // Inverse remap
  logic [71:0] lanes;
  logic [15:0] candidates;

  always_comb begin
    for (int i = 0; i < 72; i++) begin
      candidates = '0;
      for (int s = 0; s <= REMAP_REACH; s++) begin
        if (i + s < 80) begin
          candidates[s] = r1_lane[i+s];
        end
      end
      lanes[i] = candidates[shift[4*i +: 4]];
    end
  end

  // R2 remap register
  logic [7:0]          pc_onehot;
  logic [R2_WIDTH-1:0] r2_data;
  logic                r2_empty;
  logic [1:0]          r2_drops;

  assign pc_onehot = 8'd1 << word_pc;

  tdr_skid #(
    .WIDTH (R2_WIDTH)
  ) u_r2 (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .flush          (flush),
    .fill_taken     (1'b0),
    .fill_held      (1'b0),
    .fill_select    (1'b0),
    .in_valid       (r1_valid),
    .in_open        (1'b1),
    .in_ready       (r2_ready),
    .in_ready_idle  (),
    .in_ready_offer (),
    .in_data        ({word_seq, pc_onehot, framed_beat, lanes}),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (r2_data),
    .empty          (r2_empty),
    .flush_drops    (r2_drops),
    .taken_data     ()
  );

  assign {out_seq, out_pc, out_beat, out_lanes} = r2_data;

  // Drain and drop accounting
  assign idle = r1_empty & r2_empty & (port_count == 2'd0) & ~owed;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_count <= 3'd0;
    end else begin
      drop_count <= 3'(r1_drops) + 3'(r2_drops);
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

  assert property (@(posedge clk) checking && handshake |-> r1_in_ready);
`endif

endmodule
