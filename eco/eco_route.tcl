# One step of the ECO's route ladder, sourced at the end of eco/eco_apply.tcl in its session, with the
# incremental global route still open. Only the nets whose pins changed are routed again, the rest keep
# their wires. ECO_ROUTE_STEP, ECO_ROUTE_OUT, ECO_ROUTE_TABLE, ECO_ROUTE_DRC and ECO_ROUTE_NAMED name the
# step and its files. With ECO_ROUTE_CELLS (a file of instance names), every net of those cells is routed
# again too.

set step $::env(ECO_ROUTE_STEP)

# Nets of the cells that an earlier step's router named
# Their pins did not change, so the global route would not take them up. One pin of each is taken off
# and put back, which marks the net for it; the net itself is kept, since a net destroyed inside the
# incremental global route crashes it. Spare cells are dont_touch, which refuses the disconnect, so
# that is lifted meanwhile.
set named_nets [dict create]
if {[info exists ::env(ECO_ROUTE_CELLS)] && [file exists $::env(ECO_ROUTE_CELLS)]} {
  set file [open $::env(ECO_ROUTE_CELLS)]
  foreach name [split [read $file] \n] {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 980 "eco_route: no instance $name"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
        dict set named_nets [$net getName] 1
      }
    }
  }
  close $file
}
dict for {name -} $named_nets {
  if {[dict exists $route_nets $name]} continue
  set net [$block findNet $name]
  set iterm [lindex [$net getITerms] 0]
  set inst [$iterm getInst]
  set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm disconnect
  $iterm connect $net
  $inst setDoNotTouch [lindex $keep 0]
  $net setDoNotTouch [lindex $keep 1]
  dict set route_nets $name named
}

# Nets of an earlier step's violation markers
# 1.0's wires around the change are held unless listed, so the nets that the router's markers name are
# routed again too, marked for the global route in the same way.
if {[info exists ::env(ECO_ROUTE_MARKER_NETS)] && [file exists $::env(ECO_ROUTE_MARKER_NETS)]} {
  set file [open $::env(ECO_ROUTE_MARKER_NETS)]
  foreach name [lsort -unique [split [read $file] \n]] {
    if {$name eq "" || [dict exists $route_nets $name]} continue
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} continue
    set inst [$iterm getInst]
    set keep [list [$inst isDoNotTouch] [$net isDoNotTouch]]
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch [lindex $keep 0]
    $net setDoNotTouch [lindex $keep 1]
    dict set route_nets $name marker
  }
  close $file
}

# Wires of the listed nets go
set rerouted 0
dict for {name why} $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 981 "eco_route: no net $name"
  }
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
utl::info FLW 982 "eco_route: step $step, $rerouted nets routed again"
# The changed nets go around congestion for ten rounds at most and keep what overflow is left, which
# the detailed router clears. With the default rounds, the partition's 4,734 nets took over half an hour
# of single-threaded maze routing in the global router.
set grt_args {}
if {[info exists ::env(ECO_ROUTE_CONGESTION)]} {
  lappend grt_args -congestion_report_file $::env(ECO_ROUTE_CONGESTION)
}
global_route -end_incremental -congestion_iterations 10 -allow_congestion -verbose {*}$grt_args
foreach net $dead_nets {
  odb::dbNet_destroy $net
}

# Every listed net must have its guide now, or the router would leave it open.
set unguided {}
dict for {name why} $route_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { lappend unguided $name }
}
if {[llength $unguided]} {
  utl::error FLW 985 "eco_route: [llength $unguided] nets have no global route, such as [lrange $unguided 0 4]"
}

# A trial judged at the global route stops here (ECO_ROUTE_GRT_ONLY), with the guides saved.
if {[info exists ::env(ECO_ROUTE_GRT_ONLY)] && $::env(ECO_ROUTE_GRT_ONLY)} {
  write_db $::env(ECO_ROUTE_OUT)
  utl::info FLW 986 "eco_route: step $step stopped after the global route (trial)"
  exit 0
}

set passes [expr {[info exists ::env(ECO_ROUTE_PASSES)] ? $::env(ECO_ROUTE_PASSES) : 64}]
proc eco_markers {drc} {
  if {![file exists $drc]} {
    return [list 0 {}]
  }
  set file [open $drc]
  set text [read $file]
  close $file
  set names [lmap name [lsort -unique [regexp -all -inline {net:\S+} $text]] {string range $name 4 end}]
  return [list [regexp -all -line {^\s*violation type:} $text] $names]
}
set drc $::env(ECO_ROUTE_DRC)
set start [clock seconds]
# Every fourth pass (ECO_ROUTE_REPORT_STEP) writes its markers too (route_stepN.drc-ITER.rpt), to see
# where a slow tail sits.
set report_step [expr {[info exists ::env(ECO_ROUTE_REPORT_STEP)] ? $::env(ECO_ROUTE_REPORT_STEP) : 4}]
set status [catch {
  detailed_route -output_drc $drc -droute_end_iter $passes -drc_report_iter_step $report_step -verbose 1
} message]
set minutes [expr {([clock seconds] - $start) / 60.0}]
set markers 0
set marker_nets {}
if {!$status} {
  lassign [eco_markers $drc] markers marker_nets
}
set result [expr {$status ? "stopped: [lindex [split $message \n] 0]" : "$markers markers"}]
set table [open $::env(ECO_ROUTE_TABLE) a]
puts $table [format "%-5s %8d %8.1f  %s" $step $rerouted $minutes $result]
close $table

# Rounds on the routed database: the signal nets that the markers name lose their wires and are routed
# again along their guides, in this session (ECO_ROUTE_ROUNDS, three at most by default). A plain detailed
# route costs about 2 min per 10,000 cells, far less than a new step from 1.0's database.
set rounds [expr {[info exists ::env(ECO_ROUTE_ROUNDS)] ? $::env(ECO_ROUTE_ROUNDS) : 3}]
# From the second round on, the other nets of the cells on the markers' nets (ten pins at most) lose
# their wires too: a marker between a new net and a supply rail stayed through a round that routed the
# net alone along the same guides (the partition's third repair round, 22.6 min).
for {set round 1} {!$status && $markers && $round <= $rounds} {incr round} {
  set again 0
  if {$round > 1} {
    set wider $marker_nets
    foreach name $marker_nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
      foreach iterm [$net getITerms] {
        foreach other [[$iterm getInst] getITerms] {
          set other_net [$other getNet]
          if {$other_net eq "NULL" || [$other_net getSigType] in {POWER GROUND CLOCK} || [$other_net isSpecial]} continue
          if {[llength [$other_net getITerms]] + [llength [$other_net getBTerms]] > 10} continue
          # a net without guides would be left open by the detailed router
          if {![llength [$other_net getGuides]]} continue
          lappend wider [$other_net getName]
        }
      }
    }
    set marker_nets [lsort -unique $wider]
  }
  foreach name $marker_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr again
    }
  }
  if {!$again} break
  set drc [file rootname $::env(ECO_ROUTE_DRC)]_r$round.drc
  set start [clock seconds]
  set status [catch {
    detailed_route -output_drc $drc -droute_end_iter $passes -verbose 1
  } message]
  set minutes [expr {([clock seconds] - $start) / 60.0}]
  if {!$status} {
    lassign [eco_markers $drc] markers marker_nets
  }
  set result [expr {$status ? "stopped: [lindex [split $message \n] 0]" : "$markers markers"}]
  set table [open $::env(ECO_ROUTE_TABLE) a]
  puts $table [format "%-5s %8d %8.1f  %s" ${step}r$round $again $minutes $result]
  close $table
}
if {$status} {
  # Pins that the router names go to the next step with every net of their cells. The error that the
  # command returns holds only its code, so the names come from this session's log.
  set text $message
  if {[info exists ::env(LOG_DIR)] && [info exists ::env(RUN_LOG_NAME_STEM)]} {
    set log [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    if {[file exists $log]} {
      set file [open $log]
      append text \n [read $file]
      close $file
    }
  }
  set named [lsort -unique [lmap {- name} [regexp -all -inline {Pin (\S+)/[^/\s]+ does not have} $text] {set name}]]
  set file [open $::env(ECO_ROUTE_NAMED) a]
  foreach name $named {
    puts $file $name
  }
  close $file
  if {[regexp {DRT-1231} $message] && ![llength $named]} {
    utl::warn FLW 987 "eco_route: step $step stopped on DRT-1231, but no pin name was found in the log"
  }
  utl::error FLW 983 "eco_route: step $step stopped: $message"
}
if {$markers && [info exists ::env(ECO_ROUTE_MARKERS_OUT)]} {
  # Nets named by the markers, for the next step
  set out [open $::env(ECO_ROUTE_MARKERS_OUT) w]
  foreach name $marker_nets {
    puts $out $name
  }
  close $out
}
if {$markers} {
  # The database is kept for a look at the markers, under a name that no later stage reads.
  write_db [file rootname $::env(ECO_ROUTE_OUT)]_markers.odb
  utl::error FLW 984 "eco_route: step $step left $markers markers, see $drc"
}

if {[info exists ::env(FILL_CELLS)] && $::env(FILL_CELLS) ne ""} {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement
write_db $::env(ECO_ROUTE_OUT)
