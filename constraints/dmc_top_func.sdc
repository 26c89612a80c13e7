# dmc_top, functional mode (ps, fF)

# Core clock
create_clock -name core_clk -period 941 [get_ports core_clk]

# Control clock
# The clock gate u_ctrl_gate opens in every second core cycle, so its output rises at the first and
# fifth edges of core_clk and falls at the second. The clock is defined on the gate, after the
# toggle register, since the tree builder fails on a clock defined at a divider's own output.
create_generated_clock -name ctrl_clk -source [get_pins u_clock_reset/u_ctrl_gate/u_icg/CLK] \
  -master_clock core_clk -edges {1 2 5} [get_pins u_clock_reset/u_ctrl_gate/u_icg/GCLK]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Functional mode holds scan_mode low, so the root mux u_clock_mux/u_mux passes core_clk and the
# control clock gate follows its enable. Scan enable is held low, so every scan flop and clock gate
# works on its functional input.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The table banks and the output FIFO macro have only a typical timing view, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_2048x39 */fakeram7_64x256}]

# The sensor's views carry its data sheet figures, the same at every corner, so it takes the same
# wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */thermal_sensor]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */thermal_sensor]

# Drivers and loads
# The hand-off timing views are written with DMC_TIMING_VIEW set. They leave the clock ports undriven,
# because write_timing_model would add that driver's delay to every arc of the view, and the data
# inputs too, because the view script sets their slew itself, one value for each point of its tables.
if {![info exists ::env(DMC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {core_clk scan_clk}]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# Drop events of the four pipelines
set drop_inputs [get_ports drop*]
set_input_delay {*}$core -max 400 $drop_inputs
set_input_delay {*}$core -min 0 $drop_inputs

# Mirror stream
set stream_outputs [get_ports {mirror_tvalid mirror_tlast mirror_tdata*}]
set_output_delay {*}$core -max 470 $stream_outputs
set_output_delay {*}$core -min 0 $stream_outputs
set_input_delay {*}$core -max 470 [get_ports mirror_tready]
set_input_delay {*}$core -min 0 [get_ports mirror_tready]

# Control clock phase
# The receivers of ctrl_clken are the AXI4-Lite master and the alarm receiver, which run on the core
# clock beside the stream's receiver, so it gets the stream's output budget.
set_output_delay {*}$core -max 470 [get_ports ctrl_clken]
set_output_delay {*}$core -min 0 [get_ports ctrl_clken]

# AXI4-Lite
set csr_inputs [get_ports {csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}]
set_input_delay {*}$ctrl -max 850 $csr_inputs
set_input_delay {*}$ctrl -min 0 $csr_inputs

set csr_outputs [get_ports {csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid}]
set_output_delay {*}$ctrl -max 850 $csr_outputs
set_output_delay {*}$ctrl -min 0 $csr_outputs

# Thermal alarm
set_output_delay {*}$ctrl -max 940 [get_ports thermal_alarm]
set_output_delay {*}$ctrl -min 0 [get_ports thermal_alarm]

# Resets
# Both resets enter the two-flop synchronizers of u_clock_reset and may change at any time, so they
# keep a bound of one core cycle to the first stage and have no hold check.
set reset_inputs [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# Scan ports
# They carry no data in this mode, but keep core-clock budgets (those of the drop inputs and of the
# stream) so that the top's scan wiring stays timed, with hold, in every mode.
set_input_delay {*}$core -max 400 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
