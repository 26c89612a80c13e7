# dmc_top while the unit reset is asserted (ps, fF)
# A timing mode of its own for scripts/reset_timing.tcl. It holds the registers of u_clock_reset at their
# values in the reset, so the control clock gate opens at every core edge, and times the ports against
# the receivers that the integration notes describe.

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

proc sim_value {name} {
  return [sta::pin_sim_logic_value [get_pins $name]]
}

# Reset state
# The synchronized unit reset, its later copy, the control request and the divider are low. ctrl_reset_n
# is left free, since its fall is the launch into the slave's ready and valid masks.
proc reset_state_pin {name value} {
  set cells [get_cells -quiet "u_clock_reset/$name\$*"]
  if {[llength $cells] != 1} { return "" }
  set output [get_pins -quiet -of_objects $cells -filter "direction == output"]
  if {[llength $output] != 1} { error "reset mode: u_clock_reset/$name has [llength $output] outputs" }
  set inverted [string equal [get_property $output lib_pin_name] QN]
  set_case_analysis [expr {$inverted ? !$value : $value}] $output
  return [get_full_name $output]
}
set reset_state {}
foreach name {u_core_sync/data_out core_reset_n ctrl_request_n ctrl_phase} {
  set pin [reset_state_pin $name 0]
  if {$pin eq ""} { error "reset mode: no single register u_clock_reset/$name" }
  lappend reset_state $pin
}
set pin [reset_state_pin core_reset_late_n 0]
if {$pin ne ""} { lappend reset_state $pin }

# Control clock
# The gate's enable is constant in the reset state. Open, the control clock runs at the core rate.
set ctrl_enable [sim_value u_clock_reset/u_ctrl_gate/u_icg/ENA]
if {$ctrl_enable eq "1"} {
  create_generated_clock -name ctrl_clk -source [get_pins u_clock_reset/u_ctrl_gate/u_icg/CLK] \
    -master_clock core_clk -divide_by 1 [get_pins u_clock_reset/u_ctrl_gate/u_icg/GCLK]
} else {
  create_generated_clock -name ctrl_clk -source [get_pins u_clock_reset/u_ctrl_gate/u_icg/CLK] \
    -master_clock core_clk -edges {1 2 5} [get_pins u_clock_reset/u_ctrl_gate/u_icg/GCLK]
}
set_clock_uncertainty -setup 30 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# On-chip variation, as in the functional mode
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */thermal_sensor}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256 */thermal_sensor}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk scan_clk}]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Receivers
# The AXI4-Lite master and the alarm receiver act only at the core edges that end a cycle with ctrl_clken
# high. When the reset state holds the data input of the ctrl_clken register at 0, they act at no edge
# during the reset, and the ports carry no path in this mode. Otherwise any core edge may be theirs.
set clken_register [get_cells {u_clock_reset/ctrl_clken$*}]
set reset_clken [sim_value [get_full_name [get_pins -of_objects $clken_register -filter "lib_pin_name == D"]]]
set csr_inputs [get_ports {csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}]
set csr_outputs [get_ports {csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid}]
if {$reset_clken ne "0"} {
  set_input_delay {*}$core -max 850 $csr_inputs
  set_input_delay {*}$core -min 0 $csr_inputs
  set_output_delay {*}$core -max 850 $csr_outputs
  set_output_delay {*}$core -min 0 $csr_outputs
  set_output_delay {*}$core -max 940 [get_ports thermal_alarm]
  set_output_delay {*}$core -min 0 [get_ports thermal_alarm]
}

# Resets
set reset_inputs [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
