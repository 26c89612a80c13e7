# Abstract of a routed block: one corner's Liberty view, and with the slow corner the LEF
# Run through the flow's environment: ODB_FILE, SPEF_FILE, TIMING_SDC, VIEW_DIR and VIEW_CORNER (slow,
# typical or fast).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

# The flow itself has no typical corner, so that one is read from the platform's lists.
set corner $::env(VIEW_CORNER)
switch $corner {
  slow {set libs $::env(SLOW_LIB_FILES)}
  fast {set libs $::env(FAST_LIB_FILES)}
  typical {set libs [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)]}
  default {utl::error FLW 950 "capture_views: no corner $corner"}
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(ODB_FILE)

# Parasitics: extracted for the routed partition, estimated for an early view of the tree stage
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# A placed database has no tree yet, and its views keep ideal clocks (DMC_VIEW_IDEAL).
set ideal [expr {[info exists ::env(DMC_VIEW_IDEAL)] && $::env(DMC_VIEW_IDEAL)}]
set ::clock_tree_built [expr {!$ideal}]
read_sdc $::env(TIMING_SDC)
if {!$ideal} {
  set_propagated_clock [all_clocks]
}

# Mean clock latency of the registers from the clock pin, which the top balances its own registers to
set stream [open $::env(VIEW_DIR)/$::env(DESIGN_NAME)_${corner}_latency.txt w]
puts $stream [format %.2f [mean_clock_arrival core_clk]]
close $stream

# The model would carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
write_timing_model $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
