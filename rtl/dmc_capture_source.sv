// Holding register of one drop source, with inhibit, force and loss detection
module dmc_capture_source (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         event_valid,
  input  logic [447:0] event_data,
  input  logic         inhibit,
  input  logic         force_enable,
  input  logic         take,
  output logic         held_valid,
  output logic [447:0] held_data,
  output logic         held_force,
  output logic         lost,
  output logic         inhibited
);

  logic arrival;
  logic load;
  logic hold_clk;

  // Arrival decisions
  assign arrival = rst_n & event_valid;
  assign load = arrival & ~inhibit & (~held_valid | take);
  assign lost = arrival & ~inhibit & held_valid & ~take;
  assign inhibited = arrival & inhibit;

  // Holding register, also the port register of the source
  dmc_clock_gate u_hold_gate (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_data <= event_data;
    held_force <= force_enable;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      held_valid <= 1'b0;
    else
      held_valid <= load | (held_valid & ~take);
  end

endmodule
