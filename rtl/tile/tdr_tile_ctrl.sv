// Configuration ring node and register file of the tile.
// A flit is held in the ring input register, where a request with hop 0 reads or
// writes a tile register and is replaced by its response. Every other flit
// leaves through the output register, a request with its hop count lowered by
// one. The lane maps and the spare and flush counters live here as well.
module tdr_tile_ctrl #(
  parameter int REMAP_REACH = 8
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 port_run,
  input  logic                 scan_en,
  input  logic                 cfg_in_valid,
  input  logic [47:0]          cfg_in_flit,
  output logic                 cfg_out_valid,
  output logic [47:0]          cfg_out_flit,
  output logic                 enable,
  output logic                 flush,
  output logic [7:0]           dbi_wr_enable,
  output logic [7:0]           dbi_rd_enable,
  output logic [63:0]          steer,
  output logic [4*80*4-1:0]    dn_shift,
  output logic [4*80-1:0]      dn_unused,
  output logic [4*72*4-1:0]    up_shift,
  output logic [4*8*7-1:0]     spare_tsv,
  input  logic                 datapath_drained,
  input  logic [3:0]           frame_error,
  input  logic [31:0]          spare_hit,
  input  logic [7:0]           dropped_beats
);

  localparam logic [1:0] KIND_WRITE    = 2'd1;
  localparam logic [1:0] KIND_READ     = 2'd2;
  localparam logic [1:0] KIND_RESPONSE = 2'd3;

  localparam logic [1:0] STATUS_DONE    = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_UNKNOWN = 2'd2;

  localparam logic [8:0] INDEX_CTRL        = 9'h000;
  localparam logic [8:0] INDEX_STATUS      = 9'h001;
  localparam logic [8:0] INDEX_ERROR       = 9'h002;
  localparam logic [8:0] INDEX_DBI_EN      = 9'h003;
  localparam logic [8:0] INDEX_STEER0      = 9'h004;
  localparam logic [8:0] INDEX_STEER1      = 9'h005;
  localparam logic [8:0] INDEX_MASK        = 9'h010;
  localparam logic [8:0] INDEX_FLUSH_COUNT = 9'h080;

  localparam int MASK_WORDS = 24;

  // Ring input register
  logic        request_valid;
  logic [47:0] request_flit;
  logic        request_clk;

  tdr_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_in_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_in_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_flit <= cfg_in_flit;
  end

  // Flit decode
  logic [1:0]  kind;
  logic [2:0]  hop;
  logic [8:0]  index;
  logic [31:0] write_data;
  logic        is_request;
  logic        targeted;
  logic        write_access;
  logic        read_access;

  assign kind       = request_flit[47:46];
  assign hop        = request_flit[45:43];
  assign index      = request_flit[42:34];
  assign write_data = request_flit[31:0];

  assign is_request   = request_valid && (kind == KIND_WRITE || kind == KIND_READ);
  assign targeted     = is_request && hop == 3'd0;
  assign write_access = targeted && kind == KIND_WRITE;
  assign read_access  = targeted && kind == KIND_READ;

  // Register select
  logic                  select_ctrl;
  logic                  select_status;
  logic                  select_error;
  logic                  select_dbi;
  logic                  select_steer0;
  logic                  select_steer1;
  logic [MASK_WORDS-1:0] select_mask;
  logic                  select_any_mask;
  logic                  select_spare_count;
  logic                  select_spare_tsv;
  logic                  select_flush_count;
  logic                  known;
  logic [4:0]            mask_word;
  logic [4:0]            monitor;

  assign select_ctrl   = index == INDEX_CTRL;
  assign select_status = index == INDEX_STATUS;
  assign select_error  = index == INDEX_ERROR;
  assign select_dbi    = index == INDEX_DBI_EN;
  assign select_steer0 = index == INDEX_STEER0;
  assign select_steer1 = index == INDEX_STEER1;

  for (genvar k = 0; k < MASK_WORDS; k++) begin : mask_select
    assign select_mask[k] = index == INDEX_MASK + 9'(k);
  end

  assign select_any_mask    = |select_mask;
  assign select_spare_count = index[8:5] == 4'h2;
  assign select_spare_tsv   = index[8:5] == 4'h3;
  assign select_flush_count = index == INDEX_FLUSH_COUNT;

  assign known = select_ctrl || select_status || select_error || select_dbi || select_steer0 || select_steer1
              || select_any_mask || select_spare_count || select_spare_tsv || select_flush_count;

  assign mask_word = 5'(index - INDEX_MASK);
  assign monitor   = index[4:0];

  // Write rules
  logic [3:0] refused_dn;
  logic [3:0] refused_up;
  logic [3:0] array_refused;
  logic       busy;
  logic       steer_to_refused;
  logic       configuration_open;
  logic       drained_refused;
  logic       enable_refused;
  logic       flush_refused;
  logic       ctrl_write;
  logic       dbi_write;
  logic       steer0_write;
  logic       steer1_write;
  logic [MASK_WORDS-1:0] mask_write;

  assign array_refused = refused_dn | refused_up;

  always_comb begin
    steer_to_refused = 1'b0;
    for (int entry = 0; entry < 32; entry++) begin
      steer_to_refused = steer_to_refused || array_refused[steer[2*entry +: 2]];
    end
  end

  assign configuration_open = !enable && datapath_drained && !busy;

  assign drained_refused = write_access && !configuration_open
                        && (select_dbi || select_steer0 || select_steer1 || select_any_mask);
  assign enable_refused  = write_access && select_ctrl && write_data[0] && (busy || steer_to_refused);
  assign flush_refused   = write_access && select_ctrl && write_data[1] && (enable || write_data[0]);

  assign ctrl_write   = write_access && select_ctrl && !enable_refused && !flush_refused;
  assign dbi_write    = write_access && select_dbi && configuration_open;
  assign steer0_write = write_access && select_steer0 && configuration_open;
  assign steer1_write = write_access && select_steer1 && configuration_open;
  assign mask_write   = (write_access && configuration_open) ? select_mask : '0;

  // CTRL
  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b1;
      flush  <= 1'b0;
    end else begin
      if (ctrl_write) begin
        enable <= write_data[0];
      end
      flush <= ctrl_write && write_data[1];
    end
  end

  // ERROR
  logic [2:0] error_refusal;
  logic [3:0] error_framing;
  logic [2:0] refusal_kept;
  logic [3:0] framing_kept;

  assign refusal_kept = (write_access && select_error) ? error_refusal & ~write_data[2:0] : error_refusal;
  assign framing_kept = (write_access && select_error) ? error_framing & ~write_data[7:4] : error_framing;

  // A new event wins over a clear of the same bit in that cycle, to avoid losing it.
  always_ff @(posedge clk) begin
    if (reset) begin
      error_refusal <= '0;
      error_framing <= '0;
    end else begin
      error_refusal <= refusal_kept | {flush_refused, enable_refused, drained_refused};
      error_framing <= framing_kept | frame_error;
    end
  end

  // DBI_EN, STEER0, STEER1
  logic [15:0] dbi_enable;
  logic [31:0] steer0;
  logic [31:0] steer1;
  logic        dbi_clk;
  logic        steer0_clk;
  logic        steer1_clk;

  tdr_clock_gate u_dbi_gate (
    .clk         (clk),
    .enable      (dbi_write || reset),
    .test_enable (scan_en),
    .gated_clk   (dbi_clk)
  );

  tdr_clock_gate u_steer0_gate (
    .clk         (clk),
    .enable      (steer0_write || reset),
    .test_enable (scan_en),
    .gated_clk   (steer0_clk)
  );

  tdr_clock_gate u_steer1_gate (
    .clk         (clk),
    .enable      (steer1_write || reset),
    .test_enable (scan_en),
    .gated_clk   (steer1_clk)
  );

  always_ff @(posedge dbi_clk) begin
    if (reset) begin
      dbi_enable <= '0;
    end else begin
      dbi_enable <= write_data[15:0];
    end
  end

  always_ff @(posedge steer0_clk) begin
    if (reset) begin
      steer0 <= 32'h5555_0000;
    end else begin
      steer0 <= write_data;
    end
  end

  always_ff @(posedge steer1_clk) begin
    if (reset) begin
      steer1 <= 32'hFFFF_AAAA;
    end else begin
      steer1 <= write_data;
    end
  end

  assign steer         = {steer1, steer0};
  assign dbi_wr_enable = dbi_enable[7:0];
  assign dbi_rd_enable = dbi_enable[15:8];

  // MASK words
  logic [639:0] mask;
  logic [31:0]  mask_read [32];

  for (genvar k = 0; k < MASK_WORDS; k++) begin : mask_store
    localparam int WIDTH = (k % 3 == 2) ? 16 : 32;
    localparam int LOW   = 80 * (k / 3) + 32 * (k % 3);

    logic             word_clk;
    logic [WIDTH-1:0] word;

    tdr_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (mask_write[k] || reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (reset) begin
        word <= '0;
      end else begin
        word <= write_data[WIDTH-1:0];
      end
    end

    assign mask[LOW +: WIDTH] = word;
    assign mask_read[k]       = 32'(word);
  end

  for (genvar k = MASK_WORDS; k < 32; k++) begin : mask_pad
    assign mask_read[k] = 32'h0;
  end

  // Lane maps
  logic [7:0] map_busy;

  for (genvar a = 0; a < 4; a++) begin : array
    localparam int DOWN_MASK = 80 * a;
    localparam int UP_MASK   = 80 * (a + 4);

    tdr_lane_map #(
      .REMAP_REACH (REMAP_REACH),
      .UPWARD      (1'b0)
    ) u_down_map (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .start      (|mask_write[3*a +: 3]),
      .mask       (mask[DOWN_MASK +: 80]),
      .busy       (map_busy[a]),
      .refused    (refused_dn[a]),
      .shift      (dn_shift[320*a +: 320]),
      .unused_tsv (dn_unused[80*a +: 80])
    );

    tdr_lane_map #(
      .REMAP_REACH (REMAP_REACH),
      .UPWARD      (1'b1)
    ) u_up_map (
      .clk        (clk),
      .reset      (reset),
      .scan_en    (scan_en),
      .start      (|mask_write[12 + 3*a +: 3]),
      .mask       (mask[UP_MASK +: 80]),
      .busy       (map_busy[4 + a]),
      .refused    (refused_up[a]),
      .shift      (up_shift[288*a +: 288]),
      .unused_tsv (spare_tsv[56*a +: 56])
    );
  end

  assign busy = |map_busy;

  // Spare counters
  // Each counter keeps a flag for its top value. The flag is set a count
  // ahead, so the 16-bit compare reaches only its D input, and the enable of
  // the counter bits sees a single flop.
  logic [15:0] spare_count [32];
  logic [31:0] spare_full;
  logic        spare_clear;

  assign spare_clear = read_access && select_spare_count;

  always_ff @(posedge clk) begin
    for (int c = 0; c < 32; c++) begin
      if (reset) begin
        spare_count[c] <= '0;
        spare_full[c]  <= 1'b0;
      end else if (spare_clear && monitor == 5'(c)) begin
        spare_count[c] <= 16'(spare_hit[c]);
        spare_full[c]  <= 1'b0;
      end else if (spare_hit[c] && !spare_full[c]) begin
        spare_count[c] <= spare_count[c] + 16'd1;
        spare_full[c]  <= spare_count[c] == 16'hFFFE;
      end
    end
  end

  // FLUSH_COUNT
  logic [15:0] flush_count;
  logic [16:0] flush_sum;
  logic        flush_clear;

  assign flush_sum   = 17'(flush_count) + 17'(dropped_beats);
  assign flush_clear = read_access && select_flush_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_count <= '0;
    end else if (flush_clear) begin
      flush_count <= 16'(dropped_beats);
    end else if (flush_sum[16]) begin
      flush_count <= 16'hFFFF;
    end else begin
      flush_count <= flush_sum[15:0];
    end
  end

  // Read data
  logic [31:0] status_word;
  logic [31:0] read_data;

  assign status_word = {20'h0, refused_up, refused_dn, 2'b00, busy, datapath_drained};

  always_comb begin
    read_data = '0;
    if (select_spare_count) begin
      read_data = 32'(spare_count[monitor]);
    end else if (select_spare_tsv) begin
      read_data = 32'(spare_tsv[7*monitor +: 7]);
    end else if (select_any_mask) begin
      read_data = mask_read[mask_word];
    end else if (select_ctrl) begin
      read_data = 32'(enable);
    end else if (select_status) begin
      read_data = status_word;
    end else if (select_error) begin
      read_data = {24'h0, error_framing, 1'b0, error_refusal};
    end else if (select_dbi) begin
      read_data = 32'(dbi_enable);
    end else if (select_steer0) begin
      read_data = steer0;
    end else if (select_steer1) begin
      read_data = steer1;
    end else if (select_flush_count) begin
      read_data = 32'(flush_count);
    end
  end

  // Response and forwarding
  logic [1:0]  status;
  logic [31:0] response_data;
  logic [47:0] out_flit_next;
  logic        out_clk;

  always_comb begin
    if (!known) begin
      status = STATUS_UNKNOWN;
    end else if (drained_refused || enable_refused || flush_refused) begin
      status = STATUS_REFUSED;
    end else begin
      status = STATUS_DONE;
    end
  end

  assign response_data = (read_access && known) ? read_data : 32'h0;

  always_comb begin
    if (targeted) begin
      out_flit_next = {KIND_RESPONSE, 3'd0, index, status, response_data};
    end else if (is_request) begin
      out_flit_next = {kind, hop - 3'd1, request_flit[42:0]};
    end else begin
      out_flit_next = request_flit;
    end
  end

  // Ring output register
  tdr_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (request_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // port_run is low from the first cycle of the tile's reset, one cycle before
  // reset clears out_valid.
  logic out_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= request_valid;
    end
  end

  assign cfg_out_valid = out_valid & port_run;

  always_ff @(posedge out_clk) begin
    cfg_out_flit <= out_flit_next;
  end

endmodule
