# dmc_capture, implementation constraints (ps, fF)
# These are the functional constraints with scan_en left free. Shift paths are then timed at the core
# clock, which is stricter than the scan clock, and get their hold repair. Sign-off holds scan_en by case
# analysis in each mode instead.

# Clock
create_clock -name core_clk -period 941 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# On-chip variation
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late 1.05
set_timing_derate -net_delay -early 0.95
set_timing_derate -net_delay -late 1.05

# The ring macros have only a typical timing view, so they take a wider derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 2 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Drop sources on the outer edge
set drop_inputs [get_ports {ing_valid ing_data* adm_valid adm_data* egr_valid egr_data*}]
set_input_delay {*}$core -max 450 $drop_inputs
# The top sees these pins through the partition's view, with the derates of its own trunk and H that
# no common clock path takes back (about 35 ps at FF). The padding for that goes on the
# registers' legs here, so the top needs few hold buffers in its edge strips.
set_input_delay {*}$core -min -40 $drop_inputs

# Top interface on the inner edge, and the scan ports, which sit on the outer (west) edge
set top_inputs [get_ports {core_rst_n scan_en scan_in* cand_pop verdict_* cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core -max 500 $top_inputs
set_input_delay {*}$core -min 0 $top_inputs

set top_outputs [get_ports {scan_out* cand_push cand_valid cand_hash* cand_reason* cand_slot* cand_source* cand_force return_* cfg_rdata*}]
set_output_delay {*}$core -max 550 $top_outputs
set_output_delay {*}$core -min 0 $top_outputs

# Scan enable
# scan_en is held at one value in every mode of sign-off (0 in func, 1 in shift), so its paths to the
# scan flops' SE pins are not timed for setup here; their hold check stays.
set_false_path -setup -from [get_ports scan_en]
