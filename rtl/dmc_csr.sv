// AXI4-Lite slave of the unit and its bridge to the configuration bus.
// The slave runs on the control clock and serves one transaction at a time, alternating reads and writes when
// both are pending. ID is answered here and the sensor page goes to the sensor controller. Every other address
// becomes one cfg_* transfer on the core clock, whose read data are taken at the second control edge after the
// request, because the cfg bus has a fixed latency and control edges fall on every second core edge.
module dmc_csr (
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,
  input  logic        scan_en,

  // AXI4-Lite, control clock
  input  logic [15:0] csr_awaddr,
  input  logic        csr_awvalid,
  output logic        csr_awready,
  input  logic [31:0] csr_wdata,
  input  logic [3:0]  csr_wstrb,
  input  logic        csr_wvalid,
  output logic        csr_wready,
  output logic [1:0]  csr_bresp,
  output logic        csr_bvalid,
  input  logic        csr_bready,
  input  logic [15:0] csr_araddr,
  input  logic        csr_arvalid,
  output logic        csr_arready,
  output logic [31:0] csr_rdata,
  output logic [1:0]  csr_rresp,
  output logic        csr_rvalid,
  input  logic        csr_rready,

  // cfg bus, core clock
  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [15:0] cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic [31:0] cfg_rdata,

  // sensor registers, control clock
  output logic        sensor_write,
  output logic        sensor_read,
  output logic [7:0]  sensor_addr,
  output logic [31:0] sensor_wdata,
  input  logic [31:0] sensor_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h444D_4301;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_READ_ADDRESS,
    STATE_WRITE_ACCEPT,
    STATE_DECODE,
    STATE_SENSOR,
    STATE_CFG_REQUEST,
    STATE_CFG_WAIT,
    STATE_RESPONSE
  } state_t;

  state_t      state;
  logic        read_priority;
  logic        arready_q;
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        rvalid_q;
  logic        write_error;
  logic        request_write;
  logic        request_full_strobe;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic [31:0] read_data;
  logic        write_pending;
  logic        read_chosen;
  logic        ar_fire;
  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        r_fire;
  logic        id_selected;
  logic        sensor_selected;
  logic        strobe_error;
  logic        respond;
  logic        read_data_load;
  logic [31:0] read_data_next;
  logic        read_data_clk;
  logic        wdata_clk;
  logic        cfg_request;
  logic        cfg_request_seen;

  // AXI outputs
  // Ready and valid are masked by the reset itself, so that no handshake completes on the control edge at which
  // the slave takes its reset.
  assign csr_arready = arready_q & ctrl_rst_n;
  assign csr_awready = awready_q & ctrl_rst_n;
  assign csr_wready = wready_q & ctrl_rst_n;
  assign csr_bvalid = bvalid_q & ctrl_rst_n;
  assign csr_rvalid = rvalid_q & ctrl_rst_n;
  assign csr_bresp = write_error ? RESP_SLVERR : RESP_OKAY;
  assign csr_rresp = RESP_OKAY;
  assign csr_rdata = read_data;

  assign ar_fire = csr_arvalid & csr_arready;
  assign aw_fire = csr_awvalid & csr_awready;
  assign w_fire = csr_wvalid & csr_wready;
  assign b_fire = csr_bvalid & csr_bready;
  assign r_fire = csr_rvalid & csr_rready;
  assign write_pending = csr_awvalid | csr_wvalid;
  assign read_chosen = csr_arvalid & (read_priority | ~write_pending);

  // Address decode
  assign id_selected = request_addr[15:2] == 14'd0;
  assign sensor_selected = request_addr[15:8] == 8'h02;
  assign strobe_error = request_write & ~request_full_strobe;
  assign respond = (state == STATE_DECODE && (strobe_error || id_selected))
                || state == STATE_SENSOR
                || state == STATE_CFG_WAIT;

  // Transaction sequencer
  always_ff @(posedge ctrl_clk) begin
    if (!ctrl_rst_n) begin
      state <= STATE_IDLE;
      read_priority <= 1'b1;
      arready_q <= 1'b0;
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      rvalid_q <= 1'b0;
      write_error <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (read_chosen) begin
            arready_q <= 1'b1;
            state <= STATE_READ_ADDRESS;
          end else if (write_pending) begin
            awready_q <= 1'b1;
            wready_q <= 1'b1;
            state <= STATE_WRITE_ACCEPT;
          end
        end

        // A master whose own reset comes earlier than ours can withdraw arvalid, and we then arbitrate again.
        STATE_READ_ADDRESS: begin
          arready_q <= 1'b0;
          if (ar_fire) begin
            state <= STATE_DECODE;
          end else begin
            state <= STATE_IDLE;
          end
        end

        STATE_WRITE_ACCEPT: begin
          if (aw_fire) begin
            awready_q <= 1'b0;
          end
          if (w_fire) begin
            wready_q <= 1'b0;
          end
          if ((aw_fire || !awready_q) && (w_fire || !wready_q)) begin
            state <= STATE_DECODE;
          end
        end

        STATE_DECODE: begin
          if (strobe_error || id_selected) begin
            state <= STATE_RESPONSE;
          end else if (sensor_selected) begin
            state <= STATE_SENSOR;
          end else begin
            state <= STATE_CFG_REQUEST;
          end
        end

        STATE_SENSOR: begin
          state <= STATE_RESPONSE;
        end

        STATE_CFG_REQUEST: begin
          state <= STATE_CFG_WAIT;
        end

        STATE_CFG_WAIT: begin
          state <= STATE_RESPONSE;
        end

        STATE_RESPONSE: begin
          if (b_fire) begin
            bvalid_q <= 1'b0;
          end
          if (r_fire) begin
            rvalid_q <= 1'b0;
          end
          if (b_fire || r_fire) begin
            read_priority <= request_write;
            state <= STATE_IDLE;
          end
        end
      endcase

      if (respond) begin
        bvalid_q <= request_write;
        rvalid_q <= ~request_write;
        write_error <= strobe_error;
      end
    end
  end

  // Request registers
  // Address and data are loaded in every cycle while their ready is high, so the last load is the handshake.
  always_ff @(posedge ctrl_clk) begin
    if (state == STATE_IDLE) begin
      request_write <= ~read_chosen;
    end
    if (arready_q) begin
      request_addr <= csr_araddr;
    end else if (awready_q) begin
      request_addr <= csr_awaddr;
    end
    if (wready_q) begin
      request_full_strobe <= &csr_wstrb;
    end
  end

  dmc_clock_gate u_wdata_gate (
    .clk         (ctrl_clk),
    .enable      (wready_q),
    .test_enable (scan_en),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    request_wdata <= csr_wdata;
  end

  // Read data register
  always_comb begin
    case (state)
      STATE_SENSOR:   read_data_next = sensor_rdata;
      STATE_CFG_WAIT: read_data_next = cfg_rdata;
      default:        read_data_next = ID_VALUE;
    endcase
  end

  assign read_data_load = respond & ~request_write;

  dmc_clock_gate u_read_data_gate (
    .clk         (ctrl_clk),
    .enable      (read_data_load | ~ctrl_rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!ctrl_rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= read_data_next;
    end
  end

  // Sensor port
  assign sensor_write = state == STATE_SENSOR && request_write;
  assign sensor_read = state == STATE_SENSOR && !request_write;
  assign sensor_addr = request_addr[7:0];
  assign sensor_wdata = request_wdata;

  // cfg bus
  // cfg_request is high for one control cycle, which the core clock sees at two edges, so cfg_valid is made from
  // its rising edge alone. These flops take only the unit reset. A reset of the control domain alone therefore
  // never stops a transfer once cfg_request has risen. The target performs it and the slave, back in idle, drops
  // the response. A transfer that the slave has not yet requested is never issued.
  assign cfg_request = state == STATE_CFG_REQUEST;
  assign cfg_addr = request_addr;
  assign cfg_wdata = request_wdata;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      cfg_request_seen <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_write <= 1'b0;
    end else begin
      cfg_request_seen <= cfg_request;
      cfg_valid <= cfg_request & ~cfg_request_seen;
      cfg_write <= cfg_request & ~cfg_request_seen & request_write;
    end
  end

endmodule
