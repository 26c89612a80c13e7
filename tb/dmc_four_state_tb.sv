`timescale 1ns/1ps
// Four-state run from power-up, in which no control signal may be unknown once the unit is in reset

`define KNOWN(signal) known(`"signal`", $isunknown(signal))
`define KNOWN_WHEN(valid, signal) if (valid === 1'b1) known(`"signal`", $isunknown(signal))

// Control means every signal that is used in each cycle without a qualifier (valid, ready, last, response, push, pop,
// resets, macro enables, and cfg_rdata, which every target drives to 0 when it is not answering), while a bus that is
// read only under a valid (mirror_tdata, csr_rdata, cand_*, return_*, sensor codes) is checked only while it is high.
`define CAPTURE_CHECKS(p) \
  `KNOWN(dut.u_capture``p.cand_push); \
  `KNOWN(dut.u_capture``p.cand_valid); \
  `KNOWN(dut.u_capture``p.return_valid); \
  `KNOWN(dut.u_capture``p.cfg_rdata); \
  `KNOWN_WHEN(dut.u_capture``p.cand_valid, dut.u_capture``p.cand_hash); \
  `KNOWN_WHEN(dut.u_capture``p.cand_valid, dut.u_capture``p.cand_reason); \
  `KNOWN_WHEN(dut.u_capture``p.cand_valid, dut.u_capture``p.cand_slot); \
  `KNOWN_WHEN(dut.u_capture``p.cand_valid, dut.u_capture``p.cand_source); \
  `KNOWN_WHEN(dut.u_capture``p.cand_valid, dut.u_capture``p.cand_force); \
  `KNOWN_WHEN(dut.u_capture``p.return_valid, dut.u_capture``p.return_slot); \
  `KNOWN_WHEN(dut.u_capture``p.return_valid, dut.u_capture``p.return_data); \
  `MACRO_CHECKS(dut.u_capture``p.u_ring.u_header_lo); \
  `MACRO_CHECKS(dut.u_capture``p.u_ring.u_header_hi); \
  `MACRO_CHECKS(dut.u_capture``p.u_ring.u_descriptor)

// The kit models write X into every word on an unknown write enable or address
`define MACRO_CHECKS(ram) \
  `KNOWN(ram.chip_enable); \
  `KNOWN_WHEN(ram.chip_enable, ram.write_enable); \
  `KNOWN_WHEN(ram.chip_enable, ram.address)

module dmc_four_state_tb;

  localparam real PERIOD_NS = 0.941;
  // Minimum reset at the pins, and the edges until the whole unit is in reset
  localparam int RESET_CYCLES = 16;
  localparam int IN_RESET_EDGE = 7;

  localparam int BURST_DELAY = 8;
  localparam int BURST_GAP = 4;
  localparam int PACKETS = 24;
  localparam int TAIL_CYCLES = 300;
  localparam int EDGE_LIMIT = 4000;
  localparam int REPORT_LIMIT = 30;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;

  // Clocks, resets and scan
  logic        core_clk = 0;
  logic        scan_clk = 0;
  logic        core_rst_n = 0;
  logic        ctrl_rst_n = 0;
  logic        scan_mode = 0;
  logic        scan_en = 0;
  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  // Drop sources, lane = 3 * pipe + source
  logic [11:0]  lane_valid = '0;
  logic [447:0] lane_data [12];

  // Mirror stream
  logic         mirror_tvalid;
  logic         mirror_tlast;
  logic [255:0] mirror_tdata;
  logic         mirror_tready = 1;

  // AXI4-Lite
  logic [15:0] csr_awaddr = '0;
  logic        csr_awvalid = 0;
  logic        csr_awready;
  logic [31:0] csr_wdata = '0;
  logic [3:0]  csr_wstrb = '0;
  logic        csr_wvalid = 0;
  logic        csr_wready;
  logic        csr_bvalid;
  logic [1:0]  csr_bresp;
  logic        csr_bready = 0;
  logic [15:0] csr_araddr = '0;
  logic        csr_arvalid = 0;
  logic        csr_arready;
  logic        csr_rvalid;
  logic [31:0] csr_rdata;
  logic [1:0]  csr_rresp;
  logic        csr_rready = 0;
  logic        thermal_alarm;
  logic        ctrl_clken;

  initial begin
    for (int lane = 0; lane < 12; lane++) begin
      lane_data[lane] = '0;
    end
  end

  dmc_top dut (
    .core_clk        (core_clk),
    .scan_clk        (scan_clk),
    .core_rst_n      (core_rst_n),
    .ctrl_rst_n      (ctrl_rst_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .drop0_ing_valid (lane_valid[0]),
    .drop0_ing_data  (lane_data[0]),
    .drop0_adm_valid (lane_valid[1]),
    .drop0_adm_data  (lane_data[1]),
    .drop0_egr_valid (lane_valid[2]),
    .drop0_egr_data  (lane_data[2]),
    .drop1_ing_valid (lane_valid[3]),
    .drop1_ing_data  (lane_data[3]),
    .drop1_adm_valid (lane_valid[4]),
    .drop1_adm_data  (lane_data[4]),
    .drop1_egr_valid (lane_valid[5]),
    .drop1_egr_data  (lane_data[5]),
    .drop2_ing_valid (lane_valid[6]),
    .drop2_ing_data  (lane_data[6]),
    .drop2_adm_valid (lane_valid[7]),
    .drop2_adm_data  (lane_data[7]),
    .drop2_egr_valid (lane_valid[8]),
    .drop2_egr_data  (lane_data[8]),
    .drop3_ing_valid (lane_valid[9]),
    .drop3_ing_data  (lane_data[9]),
    .drop3_adm_valid (lane_valid[10]),
    .drop3_adm_data  (lane_data[10]),
    .drop3_egr_valid (lane_valid[11]),
    .drop3_egr_data  (lane_data[11]),
    .mirror_tvalid   (mirror_tvalid),
    .mirror_tdata    (mirror_tdata),
    .mirror_tlast    (mirror_tlast),
    .mirror_tready   (mirror_tready),
    .csr_awaddr      (csr_awaddr),
    .csr_awvalid     (csr_awvalid),
    .csr_awready     (csr_awready),
    .csr_wdata       (csr_wdata),
    .csr_wstrb       (csr_wstrb),
    .csr_wvalid      (csr_wvalid),
    .csr_wready      (csr_wready),
    .csr_bvalid      (csr_bvalid),
    .csr_bresp       (csr_bresp),
    .csr_bready      (csr_bready),
    .csr_araddr      (csr_araddr),
    .csr_arvalid     (csr_arvalid),
    .csr_arready     (csr_arready),
    .csr_rvalid      (csr_rvalid),
    .csr_rdata       (csr_rdata),
    .csr_rresp       (csr_rresp),
    .csr_rready      (csr_rready),
    .thermal_alarm   (thermal_alarm),
    .ctrl_clken      (ctrl_clken)
  );

  // Core clock. The scan clock stays low, since it runs only in shift mode.
  always #(PERIOD_NS / 2.0) core_clk = !core_clk;

  // Bench state
  int  edge_count = 0;
  int  release_edge = 0;
  bit  checking = 0;
  int  checks = 0;
  int  unknowns = 0;
  int  gates = 0;
  int  packets = 0;
  bit  read_done = 0;
  bit  failed = 0;

  always @(posedge core_clk) begin
    edge_count++;
    if (edge_count == IN_RESET_EDGE) begin
      checking = 1;
    end
  end

  function automatic string position();
    if (release_edge == 0) begin
      return $sformatf("edge %0d, in reset", edge_count);
    end
    return $sformatf("edge %0d, %0d after the release", edge_count, edge_count - release_edge);
  endfunction

  function automatic void fail(string message);
    failed = 1;
    $display("FAIL %s at %s", message, position());
  endfunction

  function automatic void known(string name, bit unknown, bit at_edge = 0);
    checks++;
    if (unknown) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT && at_edge) begin
        $display("UNKNOWN %s at %s", name, position());
      end else if (unknowns <= REPORT_LIMIT) begin
        $display("UNKNOWN %s after %s", name, position());
      end
    end
  endfunction

  // Checks of the values that the next rising edge samples
  always @(negedge core_clk) begin
    #(PERIOD_NS / 4.0);
    if (checking) begin
      check_ports();
      check_top();
      `CAPTURE_CHECKS(0);
      `CAPTURE_CHECKS(1);
      `CAPTURE_CHECKS(2);
      `CAPTURE_CHECKS(3);
      count_packets();
    end
  end

  function automatic void check_ports();
    `KNOWN(mirror_tvalid);
    `KNOWN(mirror_tlast);
    `KNOWN_WHEN(mirror_tvalid, mirror_tdata);
    `KNOWN(csr_awready);
    `KNOWN(csr_wready);
    `KNOWN(csr_bvalid);
    `KNOWN(csr_bresp);
    `KNOWN(csr_arready);
    `KNOWN(csr_rvalid);
    `KNOWN(csr_rresp);
    `KNOWN_WHEN(csr_rvalid, csr_rdata);
    `KNOWN(thermal_alarm);
    `KNOWN(ctrl_clken);
  endfunction

  // Top logic between the partitions, the sensor's pins and the top's macros
  function automatic void check_top();
    `KNOWN(dut.core_reset_n);
    `KNOWN(dut.ctrl_reset_n);
    `KNOWN(dut.cand_pop);
    `KNOWN(dut.clear_done);
    `KNOWN(dut.lookup_valid);
    `KNOWN(dut.u_table.cycle0_valid);
    `KNOWN_WHEN(dut.u_table.cycle0_valid, dut.token_ok);
    `KNOWN_WHEN(dut.u_table.cycle0_valid, dut.room_ok);
    `KNOWN(dut.token_ahead);
    `KNOWN(dut.room_ahead);
    `KNOWN(dut.consume_valid);
    `KNOWN(dut.grant_commit);
    `KNOWN(dut.verdict_valid);
    `KNOWN_WHEN(|dut.verdict_valid, dut.verdict_mirror);
    `KNOWN_WHEN(|dut.verdict_valid, dut.verdict_slot);
    `KNOWN(dut.grant_valid);
    `KNOWN(dut.beat_valid);
    `KNOWN(dut.cfg_valid);
    `KNOWN(dut.cfg_write);
    `KNOWN(dut.cfg_rdata);
    `KNOWN(dut.sensor_write);
    `KNOWN(dut.sensor_read);
    `KNOWN(dut.sensor_start);
    `KNOWN(dut.code_valid);
    `KNOWN_WHEN(dut.code_valid, dut.temp_code);
    `KNOWN_WHEN(dut.code_valid, dut.volt_code);
    `MACRO_CHECKS(dut.u_table.u_bank0);
    `MACRO_CHECKS(dut.u_table.u_bank1);
    `MACRO_CHECKS(dut.u_table.u_bank2);
    `MACRO_CHECKS(dut.u_table.u_bank3);
    `MACRO_CHECKS(dut.u_fifo.u_ram);
  endfunction

  function automatic void count_packets();
    if (mirror_tvalid === 1'b1 && mirror_tready && mirror_tlast === 1'b1) begin
      packets++;
    end
  endfunction

  // Drop events with a flow of their own, so that every one misses and is mirrored
  function automatic logic [447:0] drop_event(int lane, int number);
    logic [127:0] flow_key;
    logic [63:0]  descriptor;
    logic [255:0] header;
    flow_key = {32'h0F10_0000 + 32'(number), 32'(lane), 64'h5EED_0000_0000_0001};
    descriptor = {18'(number), 14'd64, 5'(lane), 9'(lane), 9'(lane), 9'(16 * lane + number)};
    header = {8{32'hA5A5_0000 + 32'(lane * 256 + number)}};
    return {flow_key, descriptor, header};
  endfunction

  task automatic drop_burst(int number);
    for (int lane = 0; lane < 12; lane++) begin
      lane_data[lane] = drop_event(lane, number);
    end
    lane_valid = '1;
    @(negedge core_clk);
    lane_valid = '0;
    for (int lane = 0; lane < 12; lane++) begin
      lane_data[lane] = '0;
    end
  endtask

  // AXI4-Lite master on the core clock, moving on the edges that ctrl_clken marks as control edges
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    csr_araddr = address;
    csr_arvalid = 1;
    do begin
      @(negedge core_clk);
    end while (!(ctrl_clken && csr_arready));
    @(negedge core_clk);
    csr_arvalid = 0;
    csr_araddr = '0;
    csr_rready = 1;
    do begin
      @(negedge core_clk);
    end while (!(ctrl_clken && csr_rvalid));
    data = csr_rdata;
    response = csr_rresp;
    @(negedge core_clk);
    csr_rready = 0;
  endtask

  // Sequence
  logic [31:0] status;
  logic [1:0]  response;

  initial begin
    #(PERIOD_NS / 4.0);
    if (!$isunknown(dut.core_reset_n)) begin
      fail("the registers do not start unknown");
    end

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1;
    ctrl_rst_n = 1;
    release_edge = edge_count;

    repeat (BURST_DELAY) @(negedge core_clk);
    drop_burst(0);
    repeat (BURST_GAP) @(negedge core_clk);
    drop_burst(1);

    wait (packets > 0);
    @(negedge core_clk);
    axi_read(STATUS_ADDRESS, status, response);
    read_done = 1;
    if (response !== 2'b00 || status !== 32'd1) begin
      fail($sformatf("STATUS read returned %h, response %b", status, response));
    end

    wait (packets == PACKETS);
    repeat (TAIL_CYCLES) @(negedge core_clk);
    finish();
  end

  always @(posedge core_clk) begin
    if (edge_count >= EDGE_LIMIT) begin
      fail($sformatf("time-out with %0d of %0d packets", packets, PACKETS));
      finish();
    end
  end

  task automatic finish();
    if (packets != PACKETS) begin
      fail($sformatf("%0d packets on the stream, %0d expected", packets, PACKETS));
    end
    if (!read_done) begin
      fail("the register read did not complete");
    end
    if (unknowns > REPORT_LIMIT) begin
      $display("UNKNOWN %0d further reports not shown", unknowns - REPORT_LIMIT);
    end
    if (failed || unknowns > 0) begin
      $display("FOUR-STATE FAIL: %0d unknown of %0d checks, %0d clock gates, %0d packets", unknowns, checks, gates,
               packets);
    end else begin
      $display("FOUR-STATE PASS: %0d checks from edge %0d to %0d, %0d clock gates, %0d packets, 1 register read",
               checks, IN_RESET_EDGE, edge_count, gates, packets);
    end
    $finish;
  endtask

endmodule

// Clock gate cell with the function of the kit's ICGx1. It also reports an unknown enable in the latch, because
// an unknown enable makes the gated clock unknown.
module ICGx1_ASAP7_75t_R (
  input  CLK,
  input  ENA,
  input  SE,
  output GCLK
);

  logic enable_latch;

  initial begin
    dmc_four_state_tb.gates++;
  end

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;

  always @(posedge CLK) begin
    if (dmc_four_state_tb.checking) begin
      dmc_four_state_tb.known($sformatf("%m enable"), $isunknown(enable_latch), 1);
    end
  end

endmodule
