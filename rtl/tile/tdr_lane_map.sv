// Lane map of one via array and direction, computed from its fault mask.
// A start pulse (a MASK write that was done) first counts the faults below TSV
// 72 + REMAP_REACH in two registered steps. If that count fits the reach, we walk
// the 80 TSVs in ascending order, one per cycle, and shift each result into
// chains that shift towards index 0, so no 80-way decoder is needed. An
// unrepairable mask leaves the chains alone and sets refused.
module tdr_lane_map #(
  parameter int REMAP_REACH     = 8,
  parameter bit UPWARD          = 1'b0,
  localparam int SHIFT_WIDTH    = UPWARD ? 4 * 72 : 4 * 80,
  localparam int UNUSED_WIDTH   = UPWARD ? 7 * 8 : 80
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         start,
  input  logic [79:0]  mask,
  output logic         busy,
  output logic         refused,
  output logic [SHIFT_WIDTH-1:0]  shift,
  output logic [UNUSED_WIDTH-1:0] unused_tsv
);

  localparam int COUNTED = 72 + REMAP_REACH;
  localparam int GROUPS  = (COUNTED + 15) / 16;

  localparam logic [79:0] UNUSED_RESET = {8'hFF, 72'h0};
  localparam logic [55:0] SPARE_RESET  = {7'd79, 7'd78, 7'd77, 7'd76, 7'd75, 7'd74, 7'd73, 7'd72};

  function automatic logic [4:0] group_faults(input logic [79:0] bits, input int group);
    logic [4:0] total;
    total = '0;
    for (int i = 16 * group; i < 16 * group + 16; i++) begin
      if (i < COUNTED) begin
        total = total + 5'(bits[i]);
      end
    end
    return total;
  endfunction

  // Repairability check
  logic       load;
  logic       decide;
  logic       count_clk;
  logic [4:0] faults_in_group [GROUPS];
  logic [6:0] total_faults;
  logic       repairable;

  always_ff @(posedge clk) begin
    if (reset) begin
      load   <= 1'b0;
      decide <= 1'b0;
    end else begin
      load   <= start;
      decide <= load;
    end
  end

  tdr_clock_gate u_count_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      faults_in_group[g] <= group_faults(mask, g);
    end
  end

  always_comb begin
    total_faults = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total_faults = total_faults + 7'(faults_in_group[g]);
    end
  end

  assign repairable = total_faults <= 7'(REMAP_REACH);

  // TSV walk
  // The mask bit of each TSV is registered a cycle ahead of its use, so the
  // 80-way mask read stays off the paths into the chain clock gates.
  logic         walking;
  logic [6:0]   tsv;
  logic [6:0]   fetch;
  logic         faulty;
  logic [3:0]   faults;
  logic [6:0]   lane;
  logic         carries_lane;
  logic [127:0] padded_mask;

  assign padded_mask  = 128'(mask);
  assign fetch        = decide ? 7'd0 : tsv + 7'd1;
  assign carries_lane = !faulty && lane != 7'd72;

  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b0;
      refused <= 1'b0;
    end else if (decide) begin
      walking <= repairable;
      refused <= !repairable;
    end else if (walking && tsv == 7'd79) begin
      walking <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (decide || walking) begin
      tsv    <= fetch;
      faulty <= padded_mask[fetch];
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      faults <= '0;
      lane   <= '0;
    end else if (walking) begin
      faults <= faults + 4'(faulty);
      lane   <= lane + 7'(carries_lane);
    end
  end

  assign busy = load || decide || walking;

  // Map chains
  // The down map keeps a shift and an unused flag per TSV. The up map keeps a
  // shift per lane and, as its unused_tsv, the index of each unused TSV in turn.
  if (!UPWARD) begin : down
    logic chain_clk;

    tdr_clock_gate u_chain_gate (
      .clk         (clk),
      .enable      (walking || reset),
      .test_enable (scan_en),
      .gated_clk   (chain_clk)
    );

    always_ff @(posedge chain_clk) begin
      if (reset) begin
        shift      <= '0;
        unused_tsv <= UNUSED_RESET;
      end else begin
        shift      <= {carries_lane ? faults : 4'd0, shift[319:4]};
        unused_tsv <= {!carries_lane, unused_tsv[79:1]};
      end
    end
  end else begin : up
    logic lane_clk;
    logic spare_clk;

    tdr_clock_gate u_lane_gate (
      .clk         (clk),
      .enable      ((walking && carries_lane) || reset),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    tdr_clock_gate u_spare_gate (
      .clk         (clk),
      .enable      ((walking && !carries_lane) || reset),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge lane_clk) begin
      if (reset) begin
        shift <= '0;
      end else begin
        shift <= {faults, shift[287:4]};
      end
    end

    always_ff @(posedge spare_clk) begin
      if (reset) begin
        unused_tsv <= SPARE_RESET;
      end else begin
        unused_tsv <= {tsv, unused_tsv[55:7]};
      end
    end
  end

endmodule
