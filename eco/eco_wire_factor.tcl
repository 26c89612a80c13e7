# Factor of the wire estimate for a repair round on the routed database (eco/eco_post.tcl)
# The ECO's nets detour round 1.0's held wires, so their routes come out longer than the placement
# estimate that the repair judges changed nets by. This session measures that on the nets that the step
# before the round routed (ECO_FACTOR_NETS: the apply step's route list, or the last round's changes):
# the sign-off's extracted wire capacitance at SS (ECO_PARASITICS/SS.spef) over the placement estimate of
# the same nets, in sum, and writes it to ECO_FACTOR_OUT, kept between 1 and 3. It runs in a session of
# its own: estimated and read parasitics in one session left the resizer stopping with EST-0104.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set names {}
foreach path $::env(ECO_FACTOR_NETS) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    set name [lindex $line end]
    if {[lindex $line 0] in {new changed} || ([lindex $line 0] eq "net" && [llength $line] == 3)} {
      if {[$block findNet $name] ne "NULL"} { lappend names $name }
    }
  }
  close $file
}
if {![llength $names]} {
  utl::error FLW 942 "eco_wire_factor: none of the nets in $::env(ECO_FACTOR_NETS) is in the database"
}
proc eco_wire_cap {names} {
  set scene [sta::find_scene slow]
  set sum 0.0
  foreach name $names {
    set sum [expr {$sum + [[sta::find_net $name] wire_capacitance $scene max]}]
  }
  return $sum
}
set spef [file join $::env(ECO_PARASITICS) SS.spef]
if {![file exists $spef]} {
  utl::error FLW 943 "eco_wire_factor: no SPEF $spef"
}
read_spef -corner slow $spef
set extracted [eco_wire_cap $names]
estimate_parasitics -placement
set estimated [eco_wire_cap $names]
if {$estimated <= 0} {
  utl::error FLW 944 "eco_wire_factor: the [llength $names] nets have no estimated wire"
}
set factor [expr {min(3.0, max(1.0, $extracted / $estimated))}]
utl::info FLW 945 [format "eco_wire_factor: %d nets: extracted %.1f fF, estimated %.1f fF, factor %.3f" \
  [llength $names] [expr {$extracted * 1e15}] [expr {$estimated * 1e15}] $factor]
set file [open $::env(ECO_FACTOR_OUT) w]
puts $file [format %.3f $factor]
close $file
