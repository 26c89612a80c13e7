# dmc_capture, functional mode (ps, fF)

# Clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Scan enable is held low in functional mode, so the flops capture their data inputs and every clock gate
# follows its functional enable.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The ring macros have only a typical timing view, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
# Timing views are written with DMC_TIMING_VIEW set. They leave the clock port undriven, because
# write_timing_model would add that driver's delay to every arc of the view, and the data inputs too,
# because the view script sets their slew itself, one value for each point of its constraint tables.
if {![info exists ::env(DMC_TIMING_VIEW)]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports core_clk]
}
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Drop sources on the outer edge
set drop_inputs [get_ports {ing_valid ing_data* adm_valid adm_data* egr_valid egr_data*}]
set_input_delay {*}$core -max 450 $drop_inputs
set_input_delay {*}$core -min 0 $drop_inputs

# Top interface on the inner edge
set top_inputs [get_ports {core_rst_n scan_en cand_pop verdict_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 500 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

set top_outputs [get_ports {cand_push cand_valid cand_hash* cand_reason* cand_slot* cand_source* cand_force return_* cfg_rdata*}]
set_output_delay {*}$core -max 550 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Scan ports sit on the outer (west) edge among the drop inputs, and keep these budgets, so that the timing
# views carry arcs for them.
set scan_inputs [get_ports scan_in*]
set_input_delay {*}$core -max 500 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs

set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core -max 550 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
