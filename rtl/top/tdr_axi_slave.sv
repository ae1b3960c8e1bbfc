// AXI4-Lite slave on clk_axi.
// It holds at most one write and one read, runs them one at a time (a write before a read that came with it or
// later), and hands each to the core side in request registers with a toggle. The core side takes a request when the
// toggle differs from its own taken toggle and answers by setting its response toggle equal to it. Strobe and
// alignment faults, and every access while the core side is in reset, are answered here with SLVERR.
module tdr_axi_slave (
  input  logic        clk,
  input  logic        reset,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [15:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [15:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  output logic        request_valid,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_data,
  input  logic        core_alive,
  input  logic        taken_toggle,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data
);

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  typedef enum logic [1:0] {
    SLAVE_IDLE,
    SLAVE_WAIT,
    SLAVE_WRITE_RESPONSE,
    SLAVE_READ_RESPONSE
  } slave_state_t;

  slave_state_t state;

  logic        awready_q;
  logic        wready_q;
  logic        arready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:0] aw_address;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic [15:0] ar_address;

  logic        aw_take;
  logic        w_take;
  logic        ar_take;
  logic        write_done;
  logic        read_done;
  logic        aw_held_next;
  logic        w_held_next;
  logic        ar_held_next;

  logic        write_runnable;
  logic        read_runnable;
  logic        core_free;
  logic        start;
  logic [15:0] start_address;
  logic        local_error;
  logic        core_answered;
  logic        finish;
  logic        finish_error;
  logic [31:0] finish_data;
  logic        finish_write;

  // Port handshakes
  assign aw_take    = axi_awvalid & awready_q;
  assign w_take     = axi_wvalid & wready_q;
  assign ar_take    = axi_arvalid & arready_q;
  assign write_done = bvalid_q & axi_bready;
  assign read_done  = rvalid_q & axi_rready;

  assign aw_held_next = (aw_held | aw_take) & ~write_done;
  assign w_held_next  = (w_held | w_take) & ~write_done;
  assign ar_held_next = (ar_held | ar_take) & ~read_done;

  // Held accesses
  always_ff @(posedge clk) begin
    if (reset) begin
      aw_held    <= 1'b0;
      w_held     <= 1'b0;
      ar_held    <= 1'b0;
      aw_address <= '0;
      w_data     <= '0;
      w_strb     <= '0;
      ar_address <= '0;
    end else begin
      aw_held <= aw_held_next;
      w_held  <= w_held_next;
      ar_held <= ar_held_next;
      if (aw_take) begin
        aw_address <= axi_awaddr;
      end
      if (w_take) begin
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end
      if (ar_take) begin
        ar_address <= axi_araddr;
      end
    end
  end

  // Registered readies
  // A held read blocks a new write, and a held write half keeps only its other half open.
  always_ff @(posedge clk) begin
    if (reset) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      arready_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & (w_held_next | ~ar_held_next);
      wready_q  <= ~w_held_next & (aw_held_next | ~ar_held_next);
      arready_q <= ~ar_held_next & ~aw_held_next & ~w_held_next;
    end
  end

  // Access start
  // We post only when the core side has answered everything it took, which matters after an AXI reset alone.
  assign write_runnable = aw_held & w_held;
  assign read_runnable  = ar_held & ~aw_held & ~w_held;
  assign core_free      = ~core_alive | (taken_toggle == response_toggle);
  assign start          = (state == SLAVE_IDLE) & (write_runnable | read_runnable) & core_free;
  assign start_address  = write_runnable ? aw_address : ar_address;
  assign local_error    = ~core_alive | (start_address[1:0] != 2'b00) | (write_runnable & (w_strb != 4'hF));

  // Core answer
  assign core_answered = (state == SLAVE_WAIT) & (~core_alive | (response_toggle == request_toggle));

  assign finish       = (start & local_error) | core_answered;
  assign finish_error = start | ~core_alive | response_error;
  assign finish_data  = finish_error ? 32'h0 : response_data;
  assign finish_write = (state == SLAVE_IDLE) ? write_runnable : request_write;

  // Request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid   <= 1'b0;
      request_toggle  <= 1'b0;
      request_write   <= 1'b0;
      request_address <= '0;
      request_data    <= '0;
    end else if (start & ~local_error) begin
      request_valid   <= 1'b1;
      request_toggle  <= ~taken_toggle;
      request_write   <= write_runnable;
      request_address <= start_address[15:2];
      request_data    <= w_data;
    end else if (core_answered) begin
      request_valid <= 1'b0;
    end
  end

  // Access state
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= SLAVE_IDLE;
    end else begin
      case (state)
        SLAVE_IDLE: begin
          if (start & ~local_error) begin
            state <= SLAVE_WAIT;
          end else if (finish) begin
            state <= finish_write ? SLAVE_WRITE_RESPONSE : SLAVE_READ_RESPONSE;
          end
        end
        SLAVE_WAIT: begin
          if (finish) begin
            state <= finish_write ? SLAVE_WRITE_RESPONSE : SLAVE_READ_RESPONSE;
          end
        end
        SLAVE_WRITE_RESPONSE: begin
          if (write_done) begin
            state <= SLAVE_IDLE;
          end
        end
        default: begin
          if (read_done) begin
            state <= SLAVE_IDLE;
          end
        end
      endcase
    end
  end

  // Response registers
  always_ff @(posedge clk) begin
    if (reset) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
      rdata_q  <= '0;
    end else begin
      if (finish & finish_write) begin
        bvalid_q <= 1'b1;
        bresp_q  <= finish_error ? RESP_SLVERR : RESP_OKAY;
      end else if (write_done) begin
        bvalid_q <= 1'b0;
      end
      if (finish & ~finish_write) begin
        rvalid_q <= 1'b1;
        rresp_q  <= finish_error ? RESP_SLVERR : RESP_OKAY;
        rdata_q  <= finish_data;
      end else if (read_done) begin
        rvalid_q <= 1'b0;
      end
    end
  end

  // Ports are closed from the first cycle of a reset
  assign axi_awready = awready_q & ~reset;
  assign axi_wready  = wready_q & ~reset;
  assign axi_arready = arready_q & ~reset;
  assign axi_bvalid  = bvalid_q & ~reset;
  assign axi_rvalid  = rvalid_q & ~reset;
  assign axi_bresp   = bresp_q;
  assign axi_rresp   = rresp_q;
  assign axi_rdata   = rdata_q;

endmodule
