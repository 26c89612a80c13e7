# ECO on the routed database: slew, hold and setup repaired with the routed parasitics
# Run through the flow's environment after finish (make's run target). It reads 6_final.odb and its
# SPEF, repairs, routes the touched nets again and writes ECO_ODB, which the flow's final report then
# takes as its filled database. Only new and resized cells move.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
set_propagated_clock [all_clocks]
# The flow's own steps bar DONT_USE_CELLS each in its script; a session of its own must do so too.
# Without it the third run's top ECO took HB1xp67 delay cells as wire repeaters (305 ps, 605 ps of
# slew, setup -157 ps in flat timing), and a second ECO with only the later freeing did the same.
set_dont_use $::env(DONT_USE_CELLS)
# The kit has one set of extraction rules, so every corner takes the same SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
# With DMC_ECO_ESTIMATE_NEW_NETS set, the nets that the repair makes or changes are estimated from
# their placement, while the others keep the SPEF. Without it the resizer timed them by wire load
# models, which in this kit have no wire: in trial eco4 a new BUFx2 repeater of the slew repair read
# as meeting and drove 20.8 fF once routed, and u_framer/beat_data[214] came out at -57.7 ps after the
# repair had read +15.7 ps. Only the source is set: estimate_parasitics before the SPEF stopped the
# repair with EST-0104 (inconsistent parasitics state) in the fourth run.
if {[info exists ::env(DMC_ECO_ESTIMATE_NEW_NETS)] && $::env(DMC_ECO_ESTIMATE_NEW_NETS)} {
  est::set_parasitics_src placement
}

# Nets and masters before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# Repair
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
# DMC_ECO_SLEW_MARGIN (percent of each pin's slew limit, 10 unless set) asks the slew repair for room
# against the routing that follows: every signal net is routed again after it, and a net can come out
# longer than the one the repair judged.
set slew_margin 10
if {[info exists ::env(DMC_ECO_SLEW_MARGIN)] && $::env(DMC_ECO_SLEW_MARGIN) ne ""} {
  set slew_margin $::env(DMC_ECO_SLEW_MARGIN)
}
repair_design -slew_margin $slew_margin -cap_margin 10
# DMC_ECO_SETUP_MARGIN (ps) asks the setup repair for room against the routing that follows.
set setup_margin 0
if {[info exists ::env(DMC_ECO_SETUP_MARGIN)] && $::env(DMC_ECO_SETUP_MARGIN) ne ""} {
  set setup_margin $::env(DMC_ECO_SETUP_MARGIN)
}
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
# The delay cells are freed only for the hold repair: freed before the slew repair, they served it as
# wire repeaters (the third run's top: an HB1xp67 on a 130 um net, 305 ps and 605 ps of slew once
# routed, and setup -157 ps in flat timing).
source [file join $::env(DMC_FLOW_SCRIPTS) hold_cells.tcl]
repair_timing -hold -hold_margin 5

# New and resized cells are legalized around the others
set touched_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    lappend touched_insts $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}
utl::info FLW 995 "eco_repair: [llength $touched_insts] cells new or resized"

# Cells beside a new or resized cell lose pin access where it stands (DRT-1231 on an untouched scan
# enable pin in the first trial), so their nets are routed again too.
set margin [expr {round(2.0 * [$block getDefUnits])}]
set neighbours {}
foreach inst $touched_insts {
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] - $margin}]
  set y1 [expr {[$box yMin] - $margin}]
  set x2 [expr {[$box xMax] + $margin}]
  set y2 [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < $x1 || [$other_box xMin] > $x2 || [$other_box yMax] < $y1 || [$other_box yMin] > $y2} continue
    if {[[$other getMaster] isBlock]} continue
    lappend neighbours $other
  }
}
set touched [dict create]
foreach inst [concat $touched_insts $neighbours] {
  dict set touched [$inst getName] 1
}

# Cells whose pins the router could not reach again on a routed database (DRT-1231), though no new
# cell stands near them, are listed in DMC_ECO_REROUTE; all their nets are routed again.
if {[info exists ::env(DMC_ECO_REROUTE)]} {
  foreach pattern $::env(DMC_ECO_REROUTE) {
    foreach inst [$block getInsts] {
      if {[string match $pattern [string map {\\ ""} [$inst getName]]]} { dict set touched [$inst getName] 1 }
    }
  }
}

# Wires of every net whose pins changed or moved go, and those nets are routed again
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  set changed [expr {![dict exists $net_pins $name] || [dict get $net_pins $name] ne $pins}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $touched [[$iterm getInst] getName]]} { set changed 1; break }
    }
  }
  if {$changed && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::info FLW 996 "eco_repair: $rerouted nets routed again"

# With DMC_ECO_REROUTE_ALL set, every signal wire goes and the whole block is routed again from a new
# global route, since a routed database kept whole left pins without access (DRT-1231).
# With DMC_ECO_KEEP_GUIDES set as well, the clock nets keep their wires and the router follows this
# session's guides: a new global route of the whole top moved the routed write-back loop by 50 ps and
# its clock nets with it (ECO trial eco3 on the third run's top, setup -74.0 ps after the repair read
# +0.6 ps).
set keep_guides [expr {[info exists ::env(DMC_ECO_KEEP_GUIDES)] && $::env(DMC_ECO_KEEP_GUIDES)}]
if {[info exists ::env(DMC_ECO_REROUTE_ALL)] && $::env(DMC_ECO_REROUTE_ALL)} {
  set destroyed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {$keep_guides && [$net getSigType] eq "CLOCK"} {
      set name [$net getName]
      set pins [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
      if {[dict exists $net_pins $name] && [dict get $net_pins $name] eq $pins} continue
    }
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr destroyed }
  }
  utl::info FLW 997 "eco_repair: wires of $destroyed nets destroyed"
  global_route -end_incremental
  if {!$keep_guides} {
    global_route -congestion_iterations 30
  }
} else {
  global_route -end_incremental
}

detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -droute_end_iter 64 -verbose 1
if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement

write_db $::env(ECO_ODB)
write_sdc -no_timestamp [file rootname $::env(ECO_ODB)].sdc
