# Clock pins of registers that the clock tree left on a net of an upper level, moved to a nearby leaf
# Run through the flow's environment after the routed ECO and before the hold stage (make's run target,
# the clock_pins_stage of the Makefile). It reads 6_final.odb and writes ECO_ODB, which the flow's final
# report then takes as its filled database.
# The partition's tree put g_source[2].u_source/held_data[383] and held_force on clknet_2_0_0 of the
# hold gate's tree, a net that drives 15 leaf buffers; held_data[383]'s clock pin, 31 um from the net's
# driver, had 70.2 ps of slew at TT in sign-off (limit 60 ps), while a leaf buffer of the same net
# stands 3.4 um from it. A register clock pin on a net that also drives buffers of the tree is
# connected instead to the output net of the nearest of those buffers that drives register clock pins
# (a leaf), but only when that leaf's buffer is nearer than DMC_CLOCK_PINS_RATIO times the distance to
# the net's driver: a first try without the bound moved held_force to a leaf 45 um away. No cell moves
# and the filler cells are taken out for the route and placed again; the changed nets alone lose their
# wires, and the router must end with no violation (FLW-0978). The clock arrival at a moved pin grows by the leaf buffer's delay, so the hold
# stage and its setup check run after this one. DMC_CLOCK_PINS_EXPECT, when set, is the number of pins
# that must be found to move (FLW-0976): the bad case of make clock-pins-cases.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set ratio $::env(DMC_CLOCK_PINS_RATIO)

proc eco_pins_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  expr {[$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk}}
}
proc eco_pins_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}
proc eco_pins_is_tree_buffer {inst} {
  expr {[string match clkbuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]}
}
proc eco_pins_register {iterm} {
  set inst [$iterm getInst]
  expr {[eco_pins_clock_pin $iterm] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]}
}
proc eco_pins_leaf_sinks {net} {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [eco_pins_register $iterm]} { incr sinks }
  }
  return $sinks
}
proc eco_pins_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
proc eco_pins_distance {a b} {
  lassign [eco_pins_centre $a] ax ay
  lassign [eco_pins_centre $b] bx by
  expr {abs($ax - $bx) + abs($ay - $by)}
}

source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
# The filler cells go before the route and are placed again after it, as in the ECO stage. The router
# walks the whole partition, not only the changed nets: 224, 205, 205 and 0 violations in four passes
# (55 min on 8 threads), with or without the fillers in its first two.
remove_fillers

set units [$block getDefUnits]
set moves {}
set changed [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver [eco_pins_driver $net]
  if {$driver eq "" || ![eco_pins_is_tree_buffer [$driver getInst]]} continue
  set leaves {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[eco_pins_is_tree_buffer $inst]} {
      set out_net [[$inst findITerm Y] getNet]
      if {$out_net ne "NULL" && [eco_pins_leaf_sinks $out_net] > 0} { lappend leaves $inst }
    } elseif {[eco_pins_register $iterm]} {
      lappend registers $iterm
    }
  }
  if {[llength $leaves] == 0 || [llength $registers] == 0} continue
  foreach iterm $registers {
    set register [$iterm getInst]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      set distance [eco_pins_distance $leaf $register]
      if {$best eq "" || $distance < $best_distance} { set best $leaf; set best_distance $distance }
    }
    set driver_distance [eco_pins_distance [$driver getInst] $register]
    set leaf_net [[$best findITerm Y] getNet]
    set text [format "%s/%s on %s, %.1f um from its driver, nearest leaf %s %.1f um" \
      [$register getName] [[$iterm getMTerm] getName] [$net getName] [expr {$driver_distance / $units}] \
      [$best getName] [expr {$best_distance / $units}]]
    if {$best_distance >= $ratio * $driver_distance} {
      utl::info FLW 975 "eco_clock_pins: kept: $text"
      continue
    }
    utl::info FLW 975 "eco_clock_pins: moved to [$leaf_net getName]: $text"
    lappend moves [list $iterm $leaf_net]
    dict set changed [$net getName] $net
    dict set changed [$leaf_net getName] $leaf_net
  }
}
# A bad case: DMC_CLOCK_PINS_EXPECT gives the number of moves that must be found
if {[info exists ::env(DMC_CLOCK_PINS_EXPECT)] && [llength $moves] != $::env(DMC_CLOCK_PINS_EXPECT)} {
  utl::error FLW 976 "eco_clock_pins: [llength $moves] pins to move, $::env(DMC_CLOCK_PINS_EXPECT) expected"
}
foreach move $moves {
  lassign $move iterm leaf_net
  $iterm disconnect
  $iterm connect $leaf_net
}
foreach net [dict values $changed] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
utl::info FLW 977 "eco_clock_pins: [llength $moves] clock pins moved, [dict size $changed] nets routed again"
global_route -end_incremental
set drc_file $::env(REPORTS_DIR)/6_eco_clock_pins_drc.rpt
file delete -force $drc_file
detailed_route -output_drc $drc_file -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $drc_file]} {
  set handle [open $drc_file]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type*" $line]} { incr violations }
  }
  close $handle
}
if {$violations > 0} {
  utl::error FLW 978 "eco_clock_pins: $violations routing violations left ($drc_file)"
}
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
write_db $::env(ECO_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_ODB)].sdc
