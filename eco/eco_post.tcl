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
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The nets that this stage changes are estimated with the platform's signal wire RC times a factor: the
# ECO's nets detour round 1.0's held wires, so their routes come out longer than the estimate. The
# factor comes from ECO_WIRE_FACTOR_FILE, which eco/eco_wire_factor.tcl measures on the nets that the
# step before this round routed, or from ECO_WIRE_SCALE. On the sixth try's routed partition the first
# route's 3,236 new nets came to 1.82 times their estimates, and the nets of the seventh try's first and
# second repair rounds to 1.34 and 1.45 times; a fixed factor of 2 made its third round see -232 ps where
# the extraction read -114 ps, and lose 23 ps.
# The flow's corners against the sign-off command's SPEF files
set spef_names [dict create slow SS fast FF typical TT]
foreach corner $::env(CORNERS) {
  set spef [file join $::env(ECO_PARASITICS) [dict get $spef_names $corner].spef]
  if {![file exists $spef]} {
    utl::error FLW 990 "eco_post: no SPEF $spef for corner $corner"
  }
  read_spef -corner $corner $spef
}
if {[info exists ::env(ECO_WIRE_SCALE)] && $::env(ECO_WIRE_SCALE) ne ""} {
  set wire_scale $::env(ECO_WIRE_SCALE)
} elseif {[info exists ::env(ECO_WIRE_FACTOR_FILE)]} {
  set file [open $::env(ECO_WIRE_FACTOR_FILE)]
  set wire_scale [string trim [read $file]]
  close $file
} else {
  utl::error FLW 940 "eco_post: neither ECO_WIRE_SCALE nor ECO_WIRE_FACTOR_FILE is set"
}
utl::info FLW 940 "eco_post: wire RC of the nets that the repair changes times $wire_scale"
foreach name $::env(CORNERS) {
  set scene [sta::find_scene $name]
  set r [expr {[est::wire_signal_resistance $scene] * $wire_scale}]
  set c [expr {[est::wire_signal_capacitance $scene] * $wire_scale}]
  est::set_h_wire_signal_rc_cmd $scene $r $c
  est::set_v_wire_signal_rc_cmd $scene $r $c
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
# Chains of the ECO's own buffers
# Each round's repair puts buffers in front of loads and none is taken out again (buffer removal is off,
# since it would join new pins to held nets of 1.0), so chains grew: after the seventh try's third round
# the worst path ran through eleven buffers in a row, nine of them driving one or two loads of 1.3 to
# 3.7 fF, some 170 ps. A buffer of the ECO whose input net is a new net driven by another buffer of the
# ECO, with no other load, no port and under ECO_CHAIN_WIRE_CAP fF of wire (a short hop, not a repeater
# on a long wire), goes, and that driver takes its loads; the repair then sizes and buffers the joined
# net on its estimate. The joined nets are routed again, and the emptied ones are
# destroyed once the global route has closed.
proc eco_is_buffer_cell {inst} {
  return [expr {[[$inst getMaster] isCoreAutoPlaceable] && [regexp {^BUFx} [[$inst getMaster] getName]]}]
}
set chain_wire_cap [expr {([info exists ::env(ECO_CHAIN_WIRE_CAP)] ? $::env(ECO_CHAIN_WIRE_CAP) : 1.5) * 1e-15}]
set post_dead_nets {}
set collapsed {}
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $touchable $name] || ![eco_is_buffer_cell $inst]} continue
    set a [$inst findITerm A]
    set y [$inst findITerm Y]
    if {$a eq "NULL" || $y eq "NULL"} continue
    set in [$a getNet]
    set out [$y getNet]
    if {$in eq "NULL" || $out eq "NULL"} continue
    if {![dict exists $new_nets [$in getName]] || ![dict exists $new_nets [$out getName]]} continue
    if {[$in isDoNotTouch] || [$out isDoNotTouch]} continue
    if {[llength [$in getBTerms]] || [llength [$out getBTerms]] || [llength [$in getITerms]] != 2} continue
    if {[[sta::find_net [$in getName]] wire_capacitance [sta::find_scene slow] max] >= $chain_wire_cap} continue
    set driver [$in getFirstOutput]
    if {$driver eq "NULL"} continue
    set driver_inst [$driver getInst]
    if {![dict exists $touchable [$driver_inst getName]] || ![eco_is_buffer_cell $driver_inst]} continue
    set loads {}
    foreach iterm [$out getITerms] {
      if {$iterm ne $y} { lappend loads $iterm }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $in
    }
    lappend collapsed [list $name [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
    lappend post_dead_nets $out
    incr found
  }
}
utl::info FLW 941 "eco_post: [llength $collapsed] buffers of the ECO that drove on from another one's only load removed"
# New nets over the slew limit get a buffer halfway, and new loads of 1.0's nets over it go behind a new
# buffer (eco/eco_slew_buffers.tcl)
source [file join [file dirname [info script]] eco_slew_buffers.tcl]

# Cells of the ECO on failing paths move to their nets
# The apply step places each new cell at the centroid of the pins it meets and then moves it to the
# nearest bin with room, cones grown out from their registers; the read mux's cones were spread up to
# 45 um. After the seventh try's second round the worst paths ended in a new XOR2 driving 24 fF to the
# last gate before cfg_rdata, and that gate 6 fF to the register. Here every combinational cell of the
# ECO on a path with less than ECO_SETUP_MARGIN ps of setup slack goes, in ECO_RELOCATE_SWEEPS sweeps, to
# the mean of its nets' centres (each net's other pins; nets of more than 40 pins left out), so that a
# chain of such cells is drawn straight between its held ends; the legalization below places them with
# the same padding as the others. Registers, spares and cells of 1.0 stay where they are.
proc eco_inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
# Off by default: on the partition's second-round database five sweeps moved 201 cells, and the round read
# -10 ps on estimates but -368 ps once routed, since the moved cells' nets detoured round the held wires
# and a split buffer's 25 loads spread apart; at the top a round with them gained 59 ps (-954 to -895 ps).
set relocate_sweeps [expr {[info exists ::env(ECO_RELOCATE_SWEEPS)] ? $::env(ECO_RELOCATE_SWEEPS) : 0}]
set relocated [dict create]
if {$relocate_sweeps > 0} {
  set critical {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 5 -slack_max $setup_margin] {
    foreach point [get_property $path_end points] {
      set name [get_full_name [get_cells -of_objects [get_property $point pin]]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $touchable $name] || [[$inst getMaster] isSequential]} continue
      if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $critical $inst] >= 0} continue
      lappend critical $inst
    }
  }
  # Cells of the ECO at both ends of a net over the slew limit join them: such nets are new two-pin
  # nets 40 um long whose routes took 40 to 54 fF round the held wires (a new XOR2 at 0.73 ns of slew
  # after the seventh try's third round), which the repair's estimate of a moved or resized driver no
  # longer shows.
  utl::teeStringBegin
  report_check_types -max_slew -violators -format end
  set slew_report [utl::teeStringEnd]
  set slew_cells 0
  foreach line [split $slew_report \n] {
    set pin_name [lindex $line 0]
    if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
    set pins [get_pins -quiet $pin_name]
    if {![llength $pins]} continue
    foreach pin [get_pins -of_objects [get_nets -of_objects $pins]] {
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {$inst eq "NULL" || ![dict exists $touchable $name] || [[$inst getMaster] isSequential]} continue
      if {[$inst getPlacementStatus] ne "PLACED" || [lsearch -exact $critical $inst] >= 0} continue
      lappend critical $inst
      incr slew_cells
    }
  }
  utl::info FLW 948 "eco_post: [llength $critical] cells of failing paths and slew misses move, $slew_cells of them for slew"
  set core [$block getCoreArea]
  for {set sweep 0} {$sweep < $relocate_sweeps} {incr sweep} {
    set travel 0.0
    foreach inst $critical {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 40} continue
        set nx {}
        set ny {}
        foreach other [$net getITerms] {
          if {[$other getInst] eq $inst} continue
          lassign [eco_inst_center [$other getInst]] x y
          lappend nx $x
          lappend ny $y
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          lappend nx [expr {([$box xMin] + [$box xMax]) / 2}]
          lappend ny [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        if {![llength $nx]} continue
        lappend xs [expr {([tcl::mathfunc::min {*}$nx] + [tcl::mathfunc::max {*}$nx]) / 2.0}]
        lappend ys [expr {([tcl::mathfunc::min {*}$ny] + [tcl::mathfunc::max {*}$ny]) / 2.0}]
      }
      if {![llength $xs]} continue
      set master [$inst getMaster]
      set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs] - [$master getWidth] / 2.0)}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys] - [$master getHeight] / 2.0)}]
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
      lassign [$inst getLocation] old_x old_y
      set travel [expr {$travel + abs($x - $old_x) + abs($y - $old_y)}]
      $inst setLocation $x $y
      dict set relocated [$inst getName] 1
    }
    utl::info FLW 946 [format "eco_post: sweep %d moved %d cells of failing paths by %.1f um in all" \
      $sweep [llength $critical] [expr {$travel / [$block getDbUnitsPerMicron]}]]
  }
}
# A move alone leaves the nets on their extracted wires in the timer: each net of a moved cell has one pin
# taken off and put back, so that it is timed on its estimate like the other nets that this stage changes.
set marked [dict create]
dict for {name -} $relocated {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [dict exists $marked [$net getName]]} continue
    dict set marked [$net getName] 1
    set keep [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $net setDoNotTouch $keep
  }
}
utl::info FLW 947 "eco_post: [dict size $marked] nets of moved cells timed on their estimates"
eco_repair repair_design -slew_margin 10 -cap_margin 10
# The resizer's setup repair ends on its last move, not its best: on the seventh try's second-round
# database it reached -9.8 ps and ended at -36.1 ps, and a second call from there ended at -10.0 ps (a
# third changed nothing). ECO_SETUP_PASSES calls it that many times.
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 2}]
for {set pass 0} {$pass < $setup_passes} {incr pass} {
  eco_repair repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning
}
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
  if {![dict exists $start_insts $name] || [$inst getPlacementStatus] ne "PLACED" || [dict exists $relocated $name]} continue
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
set post_dead_names [lmap net $post_dead_nets {$net getName}]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {$name in $post_dead_names} continue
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
foreach cell $collapsed {
  puts $file "removed [lindex $cell 0] [lindex $cell 1]"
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

set dead_nets $post_dead_nets
source [file join [file dirname [info script]] eco_route.tcl]
