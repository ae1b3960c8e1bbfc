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
  input  logic             fill_taken,
  input  logic             fill_held,
  input  logic             fill_select,
  input  logic             in_valid,
  input  logic             in_open,
  output logic             in_ready,
  output logic             in_ready_idle,
  output logic             in_ready_offer,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             empty,
  output logic [1:0]       flush_drops,
  output logic [WIDTH-1:0] taken_data
);

  logic             main_valid;
  logic             skid_valid;
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] skid_data;
  logic             push;
  logic             fill;
  logic             main_load;
  logic             skid_load;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             late_drop;
  logic             skid_select;

  // Handshake
  // Either in_valid or out_ready can arrive late: at a port, or behind an
  // arbiter. Each next state is built for both values of the late one from
  // registered state, and the late one selects ahead of the reset gate. At an
  // output port that is out_ready, elsewhere in_valid. The two
  // halves are kept wires, so that synthesis does not merge the select back
  // into them. A beat is pushed when in_valid and in_open are both high and
  // the skid entry is free.
  logic load_taken_offer;
  logic load_taken_idle;
  logic load_held_offer;
  logic load_held_idle;
  logic main_taken_offer;
  logic main_taken_idle;
  logic main_held_offer;
  logic main_held_idle;
  logic skid_held_offer;
  logic skid_held_idle;
  logic skid_fills;

  assign push = in_valid & in_open & ~skid_valid;
  assign fill = out_ready ? fill_taken : fill_held;

  assign load_taken_offer = fill_taken | skid_valid | in_open;
  assign load_taken_idle  = fill_taken | skid_valid;
  assign load_held_offer  = fill_held | (~main_valid & (skid_valid | in_open));
  assign load_held_idle   = fill_held | (~main_valid & skid_valid);
  assign main_taken_offer = fill_taken | (~flush & (skid_valid | in_open));
  assign main_taken_idle  = fill_taken | (~flush & skid_valid);
  assign main_held_offer  = fill_held | (~flush & (main_valid | skid_valid | in_open));
  assign main_held_idle   = fill_held | (~flush & (main_valid | skid_valid));
  assign skid_held_offer  = ~fill_held & ~flush & main_valid & (skid_valid | in_open);
  assign skid_held_idle   = ~fill_held & ~flush & main_valid & skid_valid;
  assign skid_fills       = in_open & ~skid_valid & main_valid;

  if (OUTPUT_PORT) begin : ready_last
    (* keep *) logic load_taken;
    (* keep *) logic load_held;
    (* keep *) logic main_taken;
    (* keep *) logic main_held;
    (* keep *) logic skid_held;
    (* keep *) logic skid_offered;

    assign load_taken   = in_valid ? load_taken_offer : load_taken_idle;
    assign load_held    = in_valid ? load_held_offer : load_held_idle;
    assign main_taken   = in_valid ? main_taken_offer : main_taken_idle;
    assign main_held    = in_valid ? main_held_offer : main_held_idle;
    assign skid_held    = in_valid ? skid_held_offer : skid_held_idle;
    assign skid_offered = in_valid & skid_fills;

    assign main_load       = out_ready ? load_taken : load_held;
    assign main_valid_next = out_ready ? main_taken : main_held;
    assign skid_valid_next = ~out_ready & skid_held;
    assign skid_load       = ~out_ready & skid_offered;
  end else begin : valid_last
    (* keep *) logic load_offer;
    (* keep *) logic load_idle;
    (* keep *) logic main_offer;
    (* keep *) logic main_idle;
    (* keep *) logic skid_offer;
    (* keep *) logic skid_idle;
    (* keep *) logic skid_open;

    assign load_offer = out_ready ? load_taken_offer : load_held_offer;
    assign load_idle  = out_ready ? load_taken_idle : load_held_idle;
    assign main_offer = out_ready ? main_taken_offer : main_held_offer;
    assign main_idle  = out_ready ? main_taken_idle : main_held_idle;
    assign skid_offer = ~out_ready & skid_held_offer;
    assign skid_idle  = ~out_ready & skid_held_idle;
    assign skid_open  = ~out_ready & skid_fills;

    assign main_load       = in_valid ? load_offer : load_idle;
    assign main_valid_next = in_valid ? main_offer : main_idle;
    assign skid_valid_next = in_valid ? skid_offer : skid_idle;
    assign skid_load       = in_valid & skid_open;
  end

  assign in_ready       = ~skid_valid;
  assign in_ready_idle  = ~(~out_ready & skid_held_idle);
  assign in_ready_offer = ~(~out_ready & skid_held_offer);
  assign out_valid      = main_valid;
  assign out_data       = main_data;
  assign empty          = ~main_valid & ~skid_valid;
  assign taken_data     = skid_data;

  // Occupancy
  // skid_select is a copy of skid_valid that drives only the data mux, so that
  // its WIDTH loads stay off the control logic.
  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid  <= 1'b0;
      skid_valid  <= 1'b0;
      skid_select <= 1'b0;
    end else begin
      main_valid  <= main_valid_next;
      skid_valid  <= skid_valid_next;
      skid_select <= skid_valid_next;
    end
  end

  // Flush drops
  // A beat that moves between stages in the flush cycle is counted in the
  // stage that held it, so the count does not depend on arbitration further
  // on. A beat leaving through an output port in that cycle is delivered, and
  // one arriving at an input port is lost. Both of those hang on a port input,
  // so they are registered and counted a cycle later.
  always_ff @(posedge clk) begin
    if (reset) begin
      late_drop <= 1'b0;
    end else begin
      late_drop <= flush & ((OUTPUT_PORT & main_valid & ~out_ready) | (INPUT_PORT & push));
    end
  end

  always_comb begin
    flush_drops = {1'b0, late_drop};
    if (flush) begin
      flush_drops = {1'b0, late_drop} + {1'b0, main_valid & ~OUTPUT_PORT} + {1'b0, skid_valid};
    end
  end

  // Data banks
  // At a port stage the load depends on a port input, and a clock gate's
  // enable would have to arrive ahead of its early clock, which the port
  // budget leaves no room for. Those banks use flip-flop enables instead.
  // A fill loads an all-zero beat into the main entry. The zero is selected by
  // fill_select, which comes from registered state, so a late out_ready reaches
  // only the load enables and not the data mux. fill_select may also be set
  // in a cycle without fill, but then main holds no valid beat afterwards.
  logic [WIDTH-1:0] main_next;

  always_comb begin
    if (fill_select) begin
      main_next = '0;
    end else if (skid_select) begin
      main_next = skid_data;
    end else begin
      main_next = in_data;
    end
  end

  if (INPUT_PORT) begin : g_input_banks
    // The entries load whenever they are free, from registered state alone, so
    // in_valid from the port reaches only the occupancy flags. A free entry may
    // take a beat that is not valid, which nothing reads. The skid entry is
    // free whenever a beat is pushed, so in the cycle after a push taken_data
    // holds that beat, whether it went to main or skid and whatever a flush
    // does to the occupancy.
    logic main_free;

    assign main_free = ~main_valid | out_ready;

    always_ff @(posedge clk) begin
      if (main_free) begin
        main_data <= main_next;
      end
    end

    always_ff @(posedge clk) begin
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end else if (OUTPUT_PORT) begin : g_output_banks
    // Both next values are built from registered and inner signals, and the
    // port's ready picks one at the last gate before each flip-flop. The skid
    // entry loads whenever it is free, like the input banks.
    (* keep *) logic [WIDTH-1:0] taken_next;
    (* keep *) logic [WIDTH-1:0] held_next;

    assign taken_next = ready_last.load_taken ? main_next : main_data;
    assign held_next  = ready_last.load_held ? main_next : main_data;

    always_ff @(posedge clk) begin
      main_data <= out_ready ? taken_next : held_next;
    end

    always_ff @(posedge clk) begin
      if (!skid_valid) begin
        skid_data <= in_data;
      end
    end
  end else begin : g_gated_banks
    logic main_clk;
    logic skid_clk;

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

    always_ff @(posedge main_clk) begin
      main_data <= main_next;
    end

    always_ff @(posedge skid_clk) begin
      skid_data <= in_data;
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

  assert property (@(posedge clk) checking && (fill_taken || fill_held) |-> fill_select);
  assert property (@(posedge clk) checking && fill_select && main_load && !fill |-> !main_valid_next);
`endif

endmodule
