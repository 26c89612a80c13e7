// Codes returned by the thermal sensor model, set by the testbench, and the model's count of clock edges
package thermal_sensor_stimulus_pkg;

  logic [9:0] temperature_code = 10'd400;
  logic [9:0] voltage_code = 10'd700;
  int unsigned clock_edges = 0;

endpackage
