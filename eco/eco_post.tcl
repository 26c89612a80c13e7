# Repair of the ECO on its routed database, timed on the sign-off command's extraction
# The apply step (eco/eco_apply.tcl) repairs on placement estimates. This stage reads the routed
# database (ECO_ROUTED_ODB) with the SPEF of each corner that 'signoff run --only parasitics' wrote for
# it (ECO_PARASITICS, a folder of SS.spef and FF.spef), sizes and buffers only the ECO's own cells and
# nets, and routes again only the nets whose pins or cells changed here, in the same incremental route
# as the apply step's (eco/eco_route.tcl, step ECO_ROUTE_STEP). ECO_CELLS is the apply step's list of
# added cells and ECO_NETS its list of routed nets: the cells that this stage may touch are the added
# ones (spares apart, which stay dont_touch), and the nets the new ones.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_ROUTED_ODB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
# The nets that this stage changes are estimated with the platform's signal wire RC times ECO_WIRE_SCALE.
# The ECO's nets detour round 1.0's held wires: on the sixth try's routed partition, the sign-off's
# extraction of the 3,236 new nets came to 1.82 times their placement estimates in sum, and 2.11 times
# for the 656 nets estimated above 5 fF (median 1.77, one in ten above 3.68). With the plain estimate,
# a repair that read -57 ps before its reroute read -506 ps after it.
set wire_scale [expr {[info exists ::env(ECO_WIRE_SCALE)] ? $::env(ECO_WIRE_SCALE) : 2.0}]
foreach name $::env(CORNERS) {
  set scene [sta::find_scene $name]
  set r [expr {[est::wire_signal_resistance $scene] * $wire_scale}]
  set c [expr {[est::wire_signal_capacitance $scene] * $wire_scale}]
  est::set_h_wire_signal_rc_cmd $scene $r $c
  est::set_v_wire_signal_rc_cmd $scene $r $c
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The flow's corners against the sign-off command's SPEF files
set spef_names [dict create slow SS fast FF typical TT]
foreach corner $::env(CORNERS) {
  set spef [file join $::env(ECO_PARASITICS) [dict get $spef_names $corner].spef]
  if {![file exists $spef]} {
    utl::error FLW 990 "eco_post: no SPEF $spef for corner $corner"
  }
  read_spef -corner $corner $spef
}
proc eco_post_report {when} {
  utl::info FLW 991 "eco_post: $when"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators -format end
}
eco_post_report "on the routed database, before the repair"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end

# What the repair may touch
# ECO_CELLS and ECO_NETS may each name several files: the apply step's lists and the changes of earlier
# rounds of this stage (ECO_POST_CHANGES), whose cells and nets are the ECO's too.
set touchable [dict create]
foreach path $::env(ECO_CELLS) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "added" && ![string match spare_* [lindex $line 1]]} {
      dict set touchable [lindex $line 1] 1
    }
  }
  close $file
}
set new_nets [dict create]
foreach path $::env(ECO_NETS) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "new"} {
      dict set new_nets [lindex $line 1] 1
    } elseif {[lrange $line 0 1] eq "net new"} {
      dict set new_nets [lindex $line 2] 1
    }
  }
  close $file
}

# Start state of this stage
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

# Fillers go before the cells are held (a dont_touch filler cannot be removed, ODB-0362); the route
# step fills again.
remove_fillers
set untouch_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $touchable [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouch_insts $inst
  }
}
# A held cell that loads a new net stays open to the resizer, which otherwise cannot put a buffer before
# it (RSZ-3006): the new nets into 1.0's registers (read data, counters) were left unbuffered. Any
# resize of such a cell is undone after the repair, so no cell of 1.0 changes.
set opened [dict create]
foreach net [$block getNets] {
  if {![dict exists $new_nets [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [dict exists $touchable [$inst getName]] || [string match spare_* [$inst getName]]} continue
    if {[$inst isDoNotTouch] && [lsearch -exact $untouch_insts $inst] >= 0 && ![dict exists $opened [$inst getName]]} {
      $inst setDoNotTouch 0
      dict set opened [$inst getName] [[$inst getMaster] getName]
    }
  }
}
utl::info FLW 996 "eco_post: [dict size $opened] held cells that load new nets are open to buffering before them"
set untouch_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $new_nets [$net getName]]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouch_nets $net
  }
}
utl::info FLW 992 "eco_post: [dict size $touchable] cells and [dict size $new_nets] nets of the ECO may be repaired"

# The incremental global route opens before the repair, so that it takes up every net that the repair
# makes or changes. Run before it opened, the repair's new nets got no route from it (117 nets in a
# trial), and resized cells' nets kept their old guides. With it open, the resizer builds some nets from
# their old guides and stops (RSZ-0074); eco_repair then holds that net and runs the command again.
# Nets that this stage makes are timed on placement estimates, the others keep their SPEF.
est::set_parasitics_src placement
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental
eco_repair repair_design -slew_margin 10 -cap_margin 10
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
eco_repair repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning
source $::env(DMC_FLOW_SCRIPTS)/hold_cells.tcl
eco_repair repair_timing -hold -hold_margin 5 -skip_pin_swap -skip_gate_cloning
set restored 0
dict for {name master} $opened {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
utl::info FLW 997 "eco_post: $restored resizes of held cells undone"
foreach inst $untouch_insts {
  $inst setDoNotTouch 0
}
foreach net $untouch_nets {
  $net setDoNotTouch 0
}
eco_post_report "after the repair, before the route (changed nets on estimates)"
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1

# Legalization moves only this stage's new and resized cells. A threshold swap (the same cell in another
# Vt, which ASAP7 draws with the same footprint and pins) stays where it is.
proc eco_vt_base {master} {
  return [regsub {_ASAP7_75t_[A-Z]+$} $master {}]
}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[eco_vt_base [lindex [dict get $start_insts $name] 0]] ne [eco_vt_base [[$inst getMaster] getName]]} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
# New and resized cells keep free sites beside them, as in the apply step (ECO_PAD_SITES)
set eco_pad [expr {[info exists ::env(ECO_PAD_SITES)] ? $::env(ECO_PAD_SITES) : 1}]
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    lappend padded [sta::find_instance [$inst getName]]
  }
}
if {$eco_pad > 0 && [llength $padded]} {
  set_placement_padding -instances $padded -left $eco_pad -right $eco_pad
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets to route again: new ones, those whose pins changed, and every net of a cell that was resized
# or moved. A threshold swap in place keeps its wires.
set route_nets [dict create]
set resized 0
set swapped 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} continue
  lassign [dict get $start_insts $name] master x y orient
  set why {}
  set in_place [expr {[lindex [$inst getLocation] 0] == $x && [lindex [$inst getLocation] 1] == $y && [$inst getOrient] eq $orient}]
  if {$master ne [[$inst getMaster] getName] && $in_place && [eco_vt_base $master] eq [eco_vt_base [[$inst getMaster] getName]]} {
    incr swapped
    continue
  } elseif {$master ne [[$inst getMaster] getName]} {
    incr resized
    set why resized
  } elseif {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
    incr moved
    set why moved
  }
  if {$why eq ""} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set route_nets [$net getName] $why }
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} { incr added }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    dict set route_nets $name new
  } elseif {[dict get $start_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set route_nets $name changed
  }
}
# Every cell and net that this stage moved, resized or added is reported for the ECO's record
set file [open $::env(ECO_POST_CHANGES) w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_insts $name]} {
    puts $file "added $name [[$inst getMaster] getName]"
  } elseif {[lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} {
    puts $file "resized $name [lindex [dict get $start_insts $name] 0] [[$inst getMaster] getName]"
  }
}
dict for {name why} $route_nets {
  puts $file "net $why $name"
}
close $file
utl::info FLW 993 [format "eco_post: %d cells added, %d resized, %d swapped in Vt, %d moved; %d nets to route again" \
  $added $resized $swapped $moved [dict size $route_nets]]
set moved_start 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && ![dict exists $touchable $name]} {
    lassign [dict get $start_insts $name] master x y orient
    if {$master ne [[$inst getMaster] getName] || [lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y} {
      incr moved_start
    }
  }
}
if {$moved_start} {
  utl::error FLW 994 "eco_post: $moved_start cells that the ECO may not touch were moved or resized"
}

set dead_nets {}
source [file join [file dirname [info script]] eco_route.tcl]
