// Core side of the AXI bridge, the top registers, the configuration ring master and the counter sweep.
// An AXI access is taken from the request registers, decoded, and served from a top register, the totals or a
// tile over the ring. The answer goes back in registers that change only on clk edges where clk_axi does not rise.
// The ring carries at most one flit. When no AXI access waits, the sweep reads each SPARE_COUNT and FLUSH_COUNT
// of tiles 0 to 7 in turn (reading clears them) and adds the value to its total.
module tdr_ring_master (
  input  logic        clk,
  input  logic        reset,
  input  logic        axi_edge_next,

  input  logic        request_valid,
  input  logic        request_toggle,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_data,
  output logic        core_alive,
  output logic        taken_toggle,
  output logic        response_toggle,
  output logic        response_error,
  output logic [31:0] response_data,

  output logic        ring_out_valid,
  output logic [47:0] ring_out_flit,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_flit,

  output logic [2:0]  total_tile,
  output logic [5:0]  total_counter,
  output logic        total_clear,
  output logic        total_add,
  output logic [15:0] total_amount,
  input  logic [31:0] total_read_data
);

  localparam logic [31:0] ID_VALUE      = 32'h7D70_0001;
  localparam logic [1:0]  KIND_WRITE    = 2'd1;
  localparam logic [1:0]  KIND_READ     = 2'd2;
  localparam logic [1:0]  KIND_RESPONSE = 2'd3;

  typedef enum logic [2:0] {
    ACCESS_NONE,
    ACCESS_DISPATCH,
    ACCESS_TOTAL,
    ACCESS_RING,
    ACCESS_RESPOND
  } access_state_t;

  typedef enum logic [1:0] {
    SWEEP_IDLE,
    SWEEP_RING,
    SWEEP_ADD
  } sweep_state_t;

  access_state_t access_state;
  sweep_state_t  sweep_state;

  logic        update_enable;
  logic        request_waiting;
  logic        take;

  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;

  logic        is_id;
  logic        is_status;
  logic        is_sweep_ctrl;
  logic        is_top;
  logic        in_total_space;
  logic        is_total;
  logic        is_tile;
  logic [2:0]  access_total_tile;
  logic [5:0]  access_total_counter;
  logic [2:0]  access_tile;
  logic [8:0]  access_register;

  logic        sweep_enable;
  logic        sweep_busy;
  logic [2:0]  sweep_tile;
  logic [5:0]  sweep_counter;
  logic [8:0]  sweep_register;
  logic [15:0] sweep_amount;

  logic        ring_busy;
  logic        dispatch;
  logic        start_total;
  logic        start_ring;
  logic        start_sweep;
  logic [1:0]  total_wait;
  logic        total_ready;
  logic [31:0] top_read_data;
  logic        result_error;
  logic [31:0] result_data;

  logic [1:0]  ring_kind;
  logic [1:0]  ring_status;
  logic [31:0] ring_data;
  logic        ring_error;

  // Tile k sits at ring position 0, 1, 2, 3, 7, 6, 5, 4
  function automatic logic [2:0] ring_hop(input logic [2:0] tile);
    return tile[2] ? {1'b1, ~tile[1:0]} : tile;
  endfunction

  // Bridge timing
  // Every register that the AXI side reads is written only when update_enable is high.
  assign update_enable   = ~axi_edge_next;
  assign request_waiting = request_valid & (request_toggle != taken_toggle);
  assign take            = update_enable & request_waiting & (access_state == ACCESS_NONE);

  // Address decode
  assign is_id          = (access_address == 14'h0000);
  assign is_status      = (access_address == 14'h0001);
  assign is_sweep_ctrl  = (access_address == 14'h0002);
  assign is_top         = is_id | is_status | is_sweep_ctrl;
  assign in_total_space = (access_address[15:11] == 5'b00010);
  assign is_total       = in_total_space & (~access_address[7] | (access_address[6:2] == 5'd0));
  assign is_tile        = access_address[15] & ~access_address[11];

  assign access_total_tile    = access_address[10:8];
  assign access_total_counter = {access_address[7], access_address[6:2] & {5{~access_address[7]}}};
  assign access_tile          = access_address[14:12];
  assign access_register      = access_address[10:2];

  // Resource use
  assign ring_busy   = (access_state == ACCESS_RING) | (sweep_state == SWEEP_RING);
  assign dispatch    = (access_state == ACCESS_DISPATCH);
  assign start_total = dispatch & is_total & (sweep_state == SWEEP_IDLE);
  assign start_ring  = dispatch & is_tile & ~ring_busy;
  assign start_sweep = (sweep_state == SWEEP_IDLE) & sweep_enable & (access_state == ACCESS_NONE) & ~request_waiting;
  assign total_ready = (access_state == ACCESS_TOTAL) & (total_wait == 2'd0);
  assign sweep_busy  = (sweep_state != SWEEP_IDLE);

  always_comb begin
    top_read_data = 32'h0;
    if (is_id) begin
      top_read_data = ID_VALUE;
    end else if (is_status) begin
      top_read_data = {30'h0, sweep_busy, 1'b1};
    end else if (is_sweep_ctrl) begin
      top_read_data = {31'h0, sweep_enable};
    end
  end

  // Returning flit
  assign ring_kind   = ring_in_flit[47:46];
  assign ring_status = ring_in_flit[33:32];
  assign ring_data   = ring_in_flit[31:0];
  assign ring_error  = (ring_kind != KIND_RESPONSE) | (ring_status != 2'd0);

  // Access taken from the AXI side
  always_ff @(posedge clk) begin
    if (reset) begin
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
    end else if (take) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_data;
    end
  end

  // Access sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      access_state <= ACCESS_NONE;
      total_wait   <= '0;
      result_error <= 1'b0;
      result_data  <= '0;
      sweep_enable <= 1'b1;
    end else begin
      case (access_state)
        ACCESS_NONE: begin
          if (take) begin
            access_state <= ACCESS_DISPATCH;
          end
        end
        ACCESS_DISPATCH: begin
          if (~is_top & ~is_total & ~is_tile) begin
            result_error <= 1'b1;
            result_data  <= '0;
            access_state <= ACCESS_RESPOND;
          end else if (is_top) begin
            result_error <= 1'b0;
            result_data  <= access_write ? 32'h0 : top_read_data;
            if (access_write & is_sweep_ctrl) begin
              sweep_enable <= access_data[0];
            end
            access_state <= ACCESS_RESPOND;
          end else if (start_total) begin
            total_wait   <= 2'd3;
            access_state <= ACCESS_TOTAL;
          end else if (start_ring) begin
            access_state <= ACCESS_RING;
          end
        end
        ACCESS_TOTAL: begin
          if (total_wait != 2'd0) begin
            total_wait <= total_wait - 2'd1;
          end else begin
            result_error <= 1'b0;
            result_data  <= access_write ? 32'h0 : total_read_data;
            access_state <= ACCESS_RESPOND;
          end
        end
        ACCESS_RING: begin
          if (ring_in_valid) begin
            result_error <= ring_error;
            result_data  <= (ring_error | access_write) ? 32'h0 : ring_data;
            access_state <= ACCESS_RESPOND;
          end
        end
        default: begin
          if (update_enable) begin
            access_state <= ACCESS_NONE;
          end
        end
      endcase
    end
  end

  // Answer to the AXI side
  always_ff @(posedge clk) begin
    if (update_enable) begin
      if (reset) begin
        core_alive      <= 1'b0;
        taken_toggle    <= 1'b0;
        response_toggle <= 1'b0;
        response_error  <= 1'b0;
        response_data   <= '0;
      end else begin
        core_alive <= 1'b1;
        if (take) begin
          taken_toggle <= request_toggle;
        end
        if (access_state == ACCESS_RESPOND) begin
          response_toggle <= taken_toggle;
          response_error  <= result_error;
          response_data   <= result_data;
        end
      end
    end
  end

  // Sweep
  assign sweep_register = sweep_counter[5] ? 9'h080 : {4'b0010, sweep_counter[4:0]};

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_state   <= SWEEP_IDLE;
      sweep_tile    <= '0;
      sweep_counter <= '0;
      sweep_amount  <= '0;
    end else begin
      case (sweep_state)
        SWEEP_IDLE: begin
          if (start_sweep) begin
            sweep_state <= SWEEP_RING;
          end
        end
        SWEEP_RING: begin
          if (ring_in_valid) begin
            sweep_amount <= ring_error ? 16'h0 : ring_data[15:0];
            sweep_state  <= SWEEP_ADD;
          end
        end
        default: begin
          if (sweep_counter == 6'd32) begin
            sweep_counter <= '0;
            sweep_tile    <= sweep_tile + 3'd1;
          end else begin
            sweep_counter <= sweep_counter + 6'd1;
          end
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  // Totals
  // The sweep selects its total when it sends the flit. A ring round trip takes at least 16 cycles, so the read mux
  // has settled by the time the answer returns.
  always_ff @(posedge clk) begin
    if (reset) begin
      total_tile    <= '0;
      total_counter <= '0;
    end else if (start_sweep) begin
      total_tile    <= sweep_tile;
      total_counter <= sweep_counter;
    end else if (start_total) begin
      total_tile    <= access_total_tile;
      total_counter <= access_total_counter;
    end
  end

  assign total_clear  = total_ready & access_write;
  assign total_add    = (sweep_state == SWEEP_ADD);
  assign total_amount = sweep_amount;

  // Ring output register
  always_ff @(posedge clk) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
      ring_out_flit  <= '0;
    end else begin
      ring_out_valid <= start_ring | start_sweep;
      if (start_ring) begin
        ring_out_flit <= {access_write ? KIND_WRITE : KIND_READ, ring_hop(access_tile), access_register, 2'd0,
                          access_write ? access_data : 32'h0};
      end else if (start_sweep) begin
        ring_out_flit <= {KIND_READ, ring_hop(sweep_tile), sweep_register, 2'd0, 32'h0};
      end
    end
  end

endmodule
