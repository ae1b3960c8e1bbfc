`timescale 1ns/1ps

// Shift a random pattern through every scan chain of a netlist and find it at the chain's far end.
// The chain lengths are not given: each is read off the cycle at which the pattern appears, and
// together they must account for every scan flip-flop. SDFH has only QN, so a chain of odd length
// returns the pattern inverted.

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int FLOPS = `SCAN_FLOPS;
  localparam int PATTERN = 96;
  // A chain more than twice the mean length counts as broken
  localparam int LONGEST = 2 * FLOPS / CHAINS + 16;
  localparam int CYCLES = LONGEST + PATTERN;
  localparam realtime HALF_PERIOD = 5.0;

  logic shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  logic sent [CHAINS][CYCLES];
  logic seen [CHAINS][CYCLES];

`ifdef SCAN_TOP
  tdr_top dut (
    .clk         (1'b0),
    .scan_clk    (shift_clk),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .rst_n       (1'b1),
    .axi_aresetn (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );
`else
  tdr_tile dut (
    .clk      (shift_clk),
    .rst_n    (1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(HALF_PERIOD) shift_clk = ~shift_clk;

  // Shift
  initial begin
    int length [CHAINS];
    int total;
    int broken;

    for (int chain = 0; chain < CHAINS; chain++)
      for (int cycle = 0; cycle < CYCLES; cycle++)
        sent[chain][cycle] = $urandom() & 1;

    // Sample after each rising edge, then present the next bit for the one after
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Length of each chain
    total = 0;
    broken = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      for (int delay = 1; delay <= LONGEST && length[chain] == 0; delay++) begin
        bit match;
        match = 1'b1;
        for (int bit_index = 0; bit_index < PATTERN && match; bit_index++)
          match = seen[chain][bit_index + delay] === (sent[chain][bit_index] ^ delay[0]);
        if (match)
          length[chain] = delay;
      end
      if (length[chain] == 0) begin
        $display("chain %0d: pattern not seen within %0d cycles (last bits seen %b%b%b%b)", chain, LONGEST,
                 seen[chain][CYCLES-4], seen[chain][CYCLES-3], seen[chain][CYCLES-2], seen[chain][CYCLES-1]);
        broken++;
      end else begin
        $display("chain %0d: %0d flip-flops, pattern out %s", chain, length[chain],
                 length[chain] % 2 ? "inverted" : "as sent");
        total += length[chain];
      end
    end

    // Every scan flip-flop on exactly one chain
    if (broken != 0)
      $error("%0d of %0d chains broken", broken, CHAINS);
    else if (total != FLOPS)
      $error("chains hold %0d flip-flops, the netlist has %0d", total, FLOPS);
    else
      $display("PASS scan shift: %0d chains, %0d flip-flops", CHAINS, total);
    $finish;
  end

endmodule
