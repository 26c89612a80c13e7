# A buffer stage ahead of some input pins that share a net: the pins move to a new net, which the new
# buffer drives from the old one.
proc dmc_clock_stage {iterms cell name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set net [[lindex $iterms 0] getNet]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    utl::error FLW 974 "clock_stage: no master $cell"
  }
  set inst [odb::dbInst_create $block $master $name]
  set stage [odb::dbNet_create $block ${name}_net]
  $stage setSigType CLOCK
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $stage
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { $iterm connect $net }
    if {[$iterm isOutputSignal]} { $iterm connect $stage }
  }
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $stage
}

proc dmc_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  return $sinks
}
