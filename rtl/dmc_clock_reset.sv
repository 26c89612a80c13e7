// Reset synchronizers and the control clock. The control clock is a clock gate on the root clock,
// opened in every second core cycle by a toggle register. While the unit reset is asserted the gate opens
// at every core edge, so that every control register takes its synchronous reset, but only from the cycle
// after the control reset has reached ctrl_reset_n at a control edge: full-rate edges then find every
// control register in reset. ctrl_clken, which tells the receivers at the ports when to sample, is low from
// the cycle after edge 3 of the unit reset until the cycle after edge 3 of its release, so no receiver
// samples the ports at a full-rate edge. The sensor's clock is a second gate behind the control clock,
// closed while the unit reset is asserted, so the sensor sees control edges only. Scan mode opens both
// gates for every edge.
module dmc_clock_reset (
  input  logic clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  output logic core_reset_n,
  output logic ctrl_reset_n,
  output logic ctrl_clk,
  output logic ctrl_clken,
  output logic sensor_clk
);

  // Reset synchronizers
  logic core_sync_n;
  logic ctrl_sync_n;

  dmc_sync u_core_sync (
    .clk      (clk),
    .data_in  (core_rst_n),
    .data_out (core_sync_n)
  );

  dmc_sync u_ctrl_sync (
    .clk      (clk),
    .data_in  (ctrl_rst_n),
    .data_out (ctrl_sync_n)
  );

  // The control reset is also asserted by the unit reset
  logic ctrl_request_n;

  // core_reset_late_n follows core_reset_n one cycle later, so the full-rate edges of the control clock
  // begin one core cycle after ctrl_request_n falls (design review, R1, and the Resets section of the
  // specification give the edges).
  logic core_reset_late_n;

  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
    core_reset_late_n <= core_reset_n;
    ctrl_request_n <= core_sync_n && ctrl_sync_n;
  end

  // Divider
  logic ctrl_phase;
  logic ctrl_enable;

  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      ctrl_phase <= 1'b0;
    end else begin
      ctrl_phase <= !ctrl_phase;
    end
  end

  // Full rate only while both copies of the unit reset are asserted: from the cycle after edge 4 of the
  // unit reset to the cycle that ends at edge 3 of its release
  assign ctrl_enable = ctrl_phase || (!core_reset_n && !core_reset_late_n);

  dmc_clock_gate u_ctrl_gate (
    .clk         (clk),
    .enable      (ctrl_enable),
    .test_enable (scan_mode),
    .gated_clk   (ctrl_clk)
  );

  // The control domain takes its reset from a register on the control clock, so that the reset and the
  // slave's ready masks change only at control edges and the paths to the AXI4-Lite ports get a whole
  // control cycle.
  always_ff @(posedge ctrl_clk) begin
    ctrl_reset_n <= ctrl_request_n;
  end

  // Phase flag at the port: equal to the gate enable of the same cycle outside the unit reset, and low from
  // the cycle after edge 3 of the unit reset to the cycle after edge 3 of its release
  always_ff @(posedge clk) begin
    ctrl_clken <= core_sync_n && core_reset_n && !ctrl_phase;
  end

  // Sensor clock: the control clock, stopped while the unit reset is asserted. The gate's latch takes
  // core_reset_n while the control clock is low, so the sensor sees no edge from edge 4 of the unit reset
  // to edge 5 of its release.
  dmc_clock_gate u_sensor_gate (
    .clk         (ctrl_clk),
    .enable      (core_reset_n),
    .test_enable (scan_mode),
    .gated_clk   (sensor_clk)
  );

endmodule
