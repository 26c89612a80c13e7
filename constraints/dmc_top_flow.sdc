# dmc_top, implementation constraints (ps, fF)
# These are the functional constraints with scan_mode and scan_en left free and the scan clock added,
# so that shift paths get their hold repair in the same runs. Sign-off holds both pins by case analysis
# in each mode instead.

# Clocks
create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# The clock gate u_ctrl_gate opens in every second core cycle, so its output rises at the first and
# fifth edges of core_clk and falls at the second. The clock is defined on the gate, after the
# toggle register, since the tree builder fails on a clock defined at a divider's own output.
create_generated_clock -name ctrl_clk -source [get_pins u_clock_reset/u_ctrl_gate/u_icg/CLK] \
  -master_clock core_clk -edges {1 2 5} [get_pins u_clock_reset/u_ctrl_gate/u_icg/GCLK]

# The root mux u_clock_mux/u_mux passes either the core clocks or the scan clock, never both.
set_clock_groups -logically_exclusive -group {core_clk ctrl_clk} -group scan_clk

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]
set scan [at_mean_arrival scan_clk]

# Drop events of the four pipelines
set drop_inputs [get_ports drop*]
set_input_delay {*}$core -max 400 $drop_inputs
set_input_delay {*}$core -min 0 $drop_inputs

# Mirror stream and control clock phase
set core_outputs [get_ports {mirror_tvalid mirror_tlast mirror_tdata* ctrl_clken}]
set_output_delay {*}$core -max 470 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$core -max 470 [get_ports mirror_tready]
set_input_delay {*}$core -min 0 [get_ports mirror_tready]

# AXI4-Lite
set csr_inputs [get_ports {csr_awaddr* csr_awvalid csr_wdata* csr_wstrb* csr_wvalid csr_bready csr_araddr* csr_arvalid csr_rready}]
set_input_delay {*}$ctrl -max 850 $csr_inputs
# In shift mode sign-off times these inputs against the scan clock at the mean of every register, and
# takes back no common clock path, where functional mode takes back about 24 ps of the control tree at
# FF: the third run's routed top met functional hold on csr_arvalid to u_csr/state[0] by 11.5 ps and
# missed shift hold by 6.0 ps. The flow sees only the functional budget, so it asks 25 ps more of it.
set_input_delay {*}$ctrl -min -25 $csr_inputs

set csr_outputs [get_ports {csr_awready csr_wready csr_bresp* csr_bvalid csr_arready csr_rdata* csr_rresp* csr_rvalid}]
set_output_delay {*}$ctrl -max 850 $csr_outputs
set_output_delay {*}$ctrl -min 0 $csr_outputs

# Thermal alarm
set_output_delay {*}$ctrl -max 940 [get_ports thermal_alarm]
set_output_delay {*}$ctrl -min 0 [get_ports thermal_alarm]

# Test controls, timed at the core clock so that the scan enable tree is built for it
set test_inputs [get_ports {scan_mode scan_en}]
set_input_delay {*}$core -max 500 $test_inputs
set_input_delay {*}$core -min 0 $test_inputs

# scan_en and scan_mode are held at one value in every mode of sign-off (0 in func, 1 in shift), so their
# paths to the scan flops and the clock gates' test enables are not timed for setup here. Their hold
# checks stay. scan_mode gets no case analysis in this file, because it would stop scan_clk at the root
# mux, and the scan ports, which are timed against scan_clk, would lose their hold repair.
set_false_path -setup -from [get_ports scan_en]
set_false_path -setup -from [get_ports scan_mode]

# Scan chains
set_input_delay {*}$scan -max 2000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 2000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# Resets
# Both resets enter the two-flop synchronizers of u_clock_reset and may change at any time, so they
# keep a bound of one core cycle to the first stage and have no hold check.
set reset_inputs [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay 941 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
