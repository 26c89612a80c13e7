# dmc_capture, scan shift mode (ps, fF)

# Clock
# In shift mode the top feeds the scan clock into the partition's clock port.
create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Scan enable is held high while shifting, so every scan flop loads from its scan input and every clock
# gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The ring macros have only a typical timing view, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
if {![info exists ::env(DMC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# Scan chains
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$scan -max 2000 $scan_inputs
set_input_delay {*}$scan -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$scan -max 2000 $scan_outputs
set_output_delay {*}$scan -min 0 $scan_outputs

# Functional ports keep their functional delays against the scan clock, so that no path is left
# unconstrained and every port keeps its hold check.
set drop_inputs [get_ports {ing_valid ing_data* adm_valid adm_data* egr_valid egr_data*}]
set_input_delay {*}$scan -max 450 $drop_inputs
set_input_delay {*}$scan -min 0 $drop_inputs

set top_inputs [get_ports {core_rst_n scan_en cand_pop verdict_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$scan -max 500 $top_inputs
set_input_delay {*}$scan -min 0 $top_inputs

set top_outputs [get_ports {cand_push cand_valid cand_hash* cand_reason* cand_slot* cand_source* cand_force return_* cfg_rdata*}]
set_output_delay {*}$scan -max 550 $top_outputs
set_output_delay {*}$scan -min 0 $top_outputs
