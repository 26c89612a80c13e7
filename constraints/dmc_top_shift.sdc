# dmc_top, scan shift mode (ps, fF)

# Scan clock
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift mode holds scan_mode high, so the root mux u_clock_mux/u_mux passes scan_clk and the control
# clock gate passes every edge. Scan enable is held high, so every scan flop loads from its scan input
# and every clock gate is open.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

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
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Functional ports keep their functional delays against the scan clock, so that no path is left
# unconstrained and every port keeps its hold check.
set drop_inputs [get_ports drop*]
set_input_delay {*}$scan -max 400 $drop_inputs
set_input_delay {*}$scan -min 0 $drop_inputs

set core_inputs [get_ports mirror_tready]
set_input_delay {*}$scan -max 470 $core_inputs
set_input_delay {*}$scan -min 0 $core_inputs

set core_outputs [get_ports {mirror_tvalid mirror_tlast mirror_tdata* ctrl_clken}]
set_output_delay {*}$scan -max 470 $core_outputs
set_output_delay {*}$scan -min 0 $core_outputs

set csr_inputs [get_ports {csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}]
set_input_delay {*}$scan -max 850 $csr_inputs
set_input_delay {*}$scan -min 0 $csr_inputs

set csr_outputs [get_ports {csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid}]
set_output_delay {*}$scan -max 850 $csr_outputs
set_output_delay {*}$scan -min 0 $csr_outputs

set_output_delay {*}$scan -max 940 [get_ports thermal_alarm]
set_output_delay {*}$scan -min 0 [get_ports thermal_alarm]

# Resets
# Both resets enter the two-flop synchronizers of u_clock_reset and may change at any time, so they
# keep a bound of one core cycle to the first stage and have no hold check.
set reset_inputs [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
