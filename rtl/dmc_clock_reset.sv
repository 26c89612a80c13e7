// Reset synchronizers and the control clock. The control clock is a clock gate on the root clock,
// opened in every second cycle by a toggle register and held open while the unit reset is asserted,
// so that every control register takes its synchronous reset. Scan mode opens the gate for every edge.
module dmc_clock_reset (
  input  logic clk,
  input  logic scan_mode,
  input  logic core_rst_n,
  input  logic ctrl_rst_n,
  output logic core_reset_n,
  output logic ctrl_reset_n,
  output logic ctrl_clk,
  output logic ctrl_clken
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

  always_ff @(posedge clk) begin
    core_reset_n <= core_sync_n;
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

  assign ctrl_enable = ctrl_phase || !core_reset_n;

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

  // Phase flag at the port, equal to the gate enable of the same cycle
  always_ff @(posedge clk) begin
    ctrl_clken <= !core_sync_n || (core_reset_n && !ctrl_phase);
  end

endmodule
