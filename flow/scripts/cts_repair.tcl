# Repair after the clock tree, with SKIP_CTS_REPAIR_TIMING = 1
# The constraints are read again with the tree built, so that the port budgets count from the mean clock
# arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Nets that the tree step stretched, such as a clock gate's test enable after the gate went to its
# hub, get their buffers before the timing repair.
repair_design

source [file join [file dirname [info script]] hold_cells.tcl]

# Scan shift paths go straight from QN to SI between neighbours, so most registers need a hold
# buffer, more than the repair's default allowance of 20% of the instances.
repair_timing_helper -max_buffer_percent 50
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
