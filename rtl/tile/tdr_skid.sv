// Pipeline register with one skid entry, so the ready it returns is registered
module tdr_skid #(
  parameter int WIDTH       = 72,
  parameter bit INPUT_PORT  = 1'b0,
  parameter bit OUTPUT_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             flush,
  input  logic             fill,
  input  logic             fill_select,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty,
  output logic [1:0]       flush_drops
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             main_free;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_clk;
  logic             skid_clk;
  logic             main_stays;

  // Handshake
  assign push      = in_valid & ~skid_valid;
  assign main_free = ~main_valid | out_ready;
  assign main_load = fill | (main_free & (skid_valid | push));
  assign skid_load = push & ~main_free;

  assign in_ready      = ~skid_valid;
  assign in_ready_next = ~skid_valid_next;
  assign out_valid     = main_valid;
  assign out_data      = main_data;
  assign empty         = ~main_valid & ~skid_valid;

  // Occupancy
  always_comb begin
    if (fill) begin
      main_valid_next = 1'b1;
      skid_valid_next = 1'b0;
    end else if (flush) begin
      main_valid_next = 1'b0;
      skid_valid_next = 1'b0;
    end else begin
      main_valid_next = main_free ? (skid_valid | push) : 1'b1;
      skid_valid_next = skid_valid ? ~main_free : skid_load;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  // A beat that moves between stages in the flush cycle is counted in the
  // stage that held it, so the count does not depend on arbitration further
  // on. A beat leaving through an output port in that cycle is delivered, and
  // one arriving at an input port is lost.
  assign main_stays = main_valid & ~(out_ready & OUTPUT_PORT);

  always_comb begin
    flush_drops = 2'd0;
    if (flush) begin
      flush_drops = {1'b0, main_stays} + {1'b0, skid_valid} + {1'b0, push & INPUT_PORT};
    end
  end

  // Data banks
  tdr_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  tdr_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  // A fill loads an all-zero beat into the main entry. The zero is selected by
  // fill_select, which comes from registered state, so a late out_ready reaches
  // only the clock-gate enables and not the data mux. fill_select may also be set
  // in a cycle without fill, but then main holds no valid beat afterwards.
  assert property (@(posedge clk) disable iff (reset) fill |-> fill_select);
  assert property (@(posedge clk) disable iff (reset) (fill_select && main_load && !fill) |-> !main_valid_next);

  always_ff @(posedge main_clk) begin
    if (fill_select) begin
      main_data <= '0;
    end else if (skid_valid) begin
      main_data <= skid_data;
    end else begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
