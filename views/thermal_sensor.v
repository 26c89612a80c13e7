// Simulation model written from the requirements' figures for the thermal sensor
module thermal_sensor (
  input  logic       clk,
  input  logic       start,
  output logic [9:0] temp_code,
  output logic [9:0] volt_code,
  output logic       code_valid
);

  import thermal_sensor_stimulus_pkg::clock_edges;

  logic [4:0] remaining;
  logic [9:0] temperature;
  logic [9:0] voltage;
  logic       valid;

  // The macro has no reset, so the model powers up idle
  initial begin
    remaining = 5'd0;
    temperature = 10'd0;
    voltage = 10'd0;
    valid = 1'b0;
  end

  // Clock edges, counted for the testbench
  always @(posedge clk) begin
    clock_edges = clock_edges + 1;
  end

  // A start is taken only while idle, and the codes follow 16 cycles later
  always @(posedge clk) begin
    valid <= 1'b0;
    if (remaining == 5'd0) begin
      if (start) begin
        remaining <= 5'd16;
      end
    end else begin
      remaining <= remaining - 5'd1;
      if (remaining == 5'd1) begin
        valid <= 1'b1;
        temperature <= thermal_sensor_stimulus_pkg::temperature_code;
        voltage <= thermal_sensor_stimulus_pkg::voltage_code;
      end
    end
  end

  assign temp_code = temperature;
  assign volt_code = voltage;
  assign code_valid = valid;

endmodule
