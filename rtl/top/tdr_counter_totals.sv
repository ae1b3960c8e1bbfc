// Error-counter totals, 33 per tile (32 spare monitors and the flush count), each 32-bit and saturating.
// A total is read through a registered one-hot select and a two-stage AND-OR mux, so read_data follows the select
// inputs after three cycles. A clear or an add is registered with its index where it arrives, summed in the next
// cycle and written in the one after over a shared write bus, each total clocked through its own gate. A clear and
// an add in the same cycle leave the added amount.
module tdr_counter_totals (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [2:0]  select_tile,
  input  logic [5:0]  select_counter,
  input  logic        clear,
  input  logic        add,
  input  logic [15:0] add_amount,
  output logic [31:0] read_data
);

  localparam int TILES    = 8;
  localparam int COUNTERS = 33;

  logic [31:0] total_value [TILES][COUNTERS];
  logic [31:0] tile_read [TILES];
  logic [31:0] tile_pick [TILES];
  logic [31:0] read_pick;
  logic [COUNTERS-1:0] counter_hot;
  logic [TILES-1:0]    tile_hot;

  logic        request_clear;
  logic        request_add;
  logic [15:0] request_amount;
  logic [2:0]  request_tile;
  logic [5:0]  request_counter;
  logic [31:0] base;
  logic [32:0] sum;
  logic        write_load;
  logic        clear_all;
  logic [2:0]  write_tile;
  logic [5:0]  write_counter;
  logic [31:0] write_value;

  // One-hot read select
  // The select fans out to every total, so we register it decoded and keep the mux to AND-OR gates.
  always_ff @(posedge clk) begin
    if (reset) begin
      counter_hot <= '0;
      tile_hot    <= '0;
    end else begin
      for (int j = 0; j < COUNTERS; j++) begin
        counter_hot[j] <= (select_counter == 6'(j));
      end
      for (int k = 0; k < TILES; k++) begin
        tile_hot[k] <= (select_tile == 3'(k));
      end
    end
  end

  // Read mux, first stage per tile
  always_comb begin
    for (int k = 0; k < TILES; k++) begin
      tile_pick[k] = '0;
      for (int j = 0; j < COUNTERS; j++) begin
        tile_pick[k] = tile_pick[k] | (total_value[k][j] & {32{counter_hot[j]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < TILES; k++) begin
      if (reset) begin
        tile_read[k] <= '0;
      end else begin
        tile_read[k] <= tile_pick[k];
      end
    end
  end

  // Read mux, second stage
  always_comb begin
    read_pick = '0;
    for (int k = 0; k < TILES; k++) begin
      read_pick = read_pick | (tile_read[k] & {32{tile_hot[k]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_data <= '0;
    end else begin
      read_data <= read_pick;
    end
  end

  // Request register
  // The ring master sits at the south end of the spine and the totals in its middle, so a clear or an add is
  // registered here first and that long wire carries no logic. The select changes no earlier than the cycle after
  // an add, and read_data lags it by three cycles, so the sum still reads the total that is added to.
  always_ff @(posedge clk) begin
    if (reset) begin
      request_clear   <= 1'b0;
      request_add     <= 1'b0;
      request_amount  <= '0;
      request_tile    <= '0;
      request_counter <= '0;
    end else begin
      request_clear   <= clear;
      request_add     <= add;
      request_amount  <= add_amount;
      request_tile    <= select_tile;
      request_counter <= select_counter;
    end
  end

  // Saturating add
  assign base = request_clear ? 32'h0 : read_data;
  assign sum  = {1'b0, base} + {17'h0, request_add ? request_amount : 16'h0};

  // Write stage
  // During reset every gate is open and the bus carries zero, so the totals reset without a gate of their own.
  always_ff @(posedge clk) begin
    clear_all <= reset;
    if (reset) begin
      write_load    <= 1'b0;
      write_tile    <= '0;
      write_counter <= '0;
      write_value   <= '0;
    end else begin
      write_load    <= request_clear | request_add;
      write_tile    <= request_tile;
      write_counter <= request_counter;
      write_value   <= sum[32] ? 32'hFFFF_FFFF : sum[31:0];
    end
  end

  // Totals, one clock gate each
  for (genvar k = 0; k < TILES; k++) begin : gen_tile
    for (genvar j = 0; j < COUNTERS; j++) begin : gen_counter
      logic        load;
      logic        gated_clk;
      logic [31:0] value;

      assign load = clear_all | (write_load & (write_tile == k) & (write_counter == j));

      tdr_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        value <= write_value;
      end

      assign total_value[k][j] = value;
    end
  end

endmodule
