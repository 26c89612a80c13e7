# Abstract of a routed block: one corner's Liberty view, with setup and hold tables over the input
# slew, and with the slow corner the LEF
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

# The model is written once for each input slew of the list, with that slew on every data input (the
# SDC leaves them undriven under DMC_TIMING_VIEW), and the parts are joined into constraint tables over
# the pin's transition, limited at 320 ps, the standard cells' own limit. A scalar view reads the same
# setup and hold at any slew that the top drives in (liberty_slew_tables.py).
set design $::env(DESIGN_NAME)
# Inputs that reach a clock network in this mode (DMC_VIEW_CLOCK_INPUTS: at the top, scan_clk and
# scan_mode at the root mux) keep no slew of their own, since theirs would move the clock arcs too and
# the parts would no longer agree outside their constraints.
set slews {10 20 40 80 160 240 320 480}
set data_inputs [all_inputs -no_clocks]
if {[info exists ::env(DMC_VIEW_CLOCK_INPUTS)] && $::env(DMC_VIEW_CLOCK_INPUTS) ne ""} {
  set held [get_ports $::env(DMC_VIEW_CLOCK_INPUTS)]
  set data_inputs [lmap port $data_inputs {expr {[lsearch -exact $held $port] < 0 ? $port : [continue]}}]
}
set parts {}
foreach slew $slews {
  set_input_transition $slew $data_inputs
  set part $::env(VIEW_DIR)/${design}_${corner}_slew$slew.lib
  write_timing_model $part
  lappend parts $slew=$part
}
set merge [file join [file dirname [info script]] liberty_slew_tables.py]
puts [exec python3 $merge --out $::env(VIEW_DIR)/${design}_$corner.lib --max-transition 320 {*}$parts]
foreach part $parts {
  file delete [lindex [split $part =] 1]
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$design.lef
}
