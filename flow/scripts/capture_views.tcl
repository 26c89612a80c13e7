# Abstract of a placed partition: one corner's Liberty view, and with the slow corner the LEF
# Run through the flow's environment: ODB_FILE, TIMING_SDC, VIEW_DIR and VIEW_CORNER (slow, typical
# or fast).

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
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# The model would carry the source latency into every arc.
set_clock_latency -source 0 [all_clocks]

set design $::env(DESIGN_NAME)
write_timing_model $::env(VIEW_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
