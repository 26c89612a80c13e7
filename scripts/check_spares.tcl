# Holds the spare groups of an ECO'd database to their contents, ties, places and reach
# Usage: SPARE_ODB=database.odb openroad -exit scripts/check_spares.tcl
# Exits with 1 when a check fails or can't run.

set failures 0

proc result {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-6s %-10s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

if {![info exists ::env(SPARE_ODB)] || ![file exists $::env(SPARE_ODB)]} {
  puts "FAIL   setup      SPARE_ODB is not set or missing"
  exit 1
}
read_db $::env(SPARE_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL   setup      no design in $::env(SPARE_ODB)"
  exit 1
}
set dbu [$block getDefUnits]

# Every point of the standard-cell area must have all cells of one group within this Manhattan distance
set reach 40.0
set expected {TIELO 1 AOI22 1 OAI22 1 NAND2 2 NOR2 2 BUF 1 INV 2}

# Groups by name
set groups {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} continue
  if {[regexp {^spare_g(\d+)_\w+$} $name -> index]} {
    dict lappend groups $index $inst
  } else {
    lappend strays $name
  }
}
result names [expr {![llength $strays]}] "[llength $strays] spare cells outside spare_g<k>_<cell> [lrange $strays 0 3]"
set count [dict size $groups]
set missing {}
for {set index 0} {$index < $count || $index <= [tcl::mathfunc::max -1 {*}[dict keys $groups]]} {incr index} {
  if {![dict exists $groups $index]} { lappend missing g$index }
}
result groups [expr {$count > 0 && ![llength $missing]}] \
  "$count groups, numbered from g0, [llength $missing] missing [lrange $missing 0 5]"
if {!$count} {
  puts "check_spares: FAIL ($failures)"
  exit 1
}

# Contents
# A scan flop is optional, but every group has one or none.
set wrong {}
set area 0.0
set cells 0
set flop_counts {}
foreach index [lsort -integer [dict keys $groups]] {
  set found {SDFH 0}
  foreach inst [dict get $groups $index] {
    set master [[$inst getMaster] getName]
    set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight] / $dbu / $dbu}]
    incr cells
    if {[string match *xp* $master] || ![regexp {^([A-Z]+[0-9]*)x} $master -> family]} {
      lappend wrong "g$index $master"
      continue
    }
    dict incr found $family
  }
  dict set flop_counts [dict get $found SDFH] 1
  dict unset found SDFH
  foreach family [lsort -unique [concat [dict keys $found] [dict keys $expected]]] {
    set have [expr {[dict exists $found $family] ? [dict get $found $family] : 0}]
    set want [expr {[dict exists $expected $family] ? [dict get $expected $family] : 0}]
    if {$have != $want} { lappend wrong "g$index $family $have of $want" }
  }
}
if {[dict size $flop_counts] != 1 || [lindex [dict keys $flop_counts] 0] > 1} {
  lappend wrong "scan flops per group [lsort [dict keys $flop_counts]]"
}
result contents [expr {![llength $wrong]}] \
  "[llength $wrong] faults, [lindex [dict keys $flop_counts] 0] scan flops in each group [lrange $wrong 0 3]"

# Places: every spare stands on a row
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set unplaced {}
foreach index [dict keys $groups] {
  foreach inst [dict get $groups $index] {
    set box [$inst getBBox]
    set on_row 0
    if {[$inst isPlaced] && [dict exists $rows [$box yMin]]} {
      foreach span [dict get $rows [$box yMin]] {
        if {[$box xMin] >= [lindex $span 0] && [$box xMax] <= [lindex $span 1]} { set on_row 1 }
      }
    }
    if {!$on_row} { lappend unplaced "[$inst getName] ([$inst getPlacementStatus])" }
  }
}
result placed [expr {![llength $unplaced]}] "[llength $unplaced] spares off the rows [lrange $unplaced 0 3]"

# Ties and open outputs
# Each group's inputs hang on the group's own tie cell, and that net reaches nothing else.
set untied {}
set driving {}
set supplies {}
foreach index [dict keys $groups] {
  set members [dict get $groups $index]
  set ties [lmap inst $members {expr {[string match TIELO* [[$inst getMaster] getName]] ? $inst : [continue]}}]
  set tie_net NULL
  if {[llength $ties] == 1} {
    set tie_net [[[lindex $ties 0] getFirstOutput] getNet]
  }
  if {$tie_net eq "NULL"} {
    lappend untied "g$index has no tie net"
    continue
  }
  foreach iterm [$tie_net getITerms] {
    if {[lsearch -exact $members [$iterm getInst]] < 0} {
      lappend untied "[$tie_net getName] reaches [[$iterm getInst] getName]"
    }
  }
  if {[llength [$tie_net getBTerms]]} {
    lappend untied "[$tie_net getName] reaches a port"
  }
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[$iterm getSigType] in {POWER GROUND}} {
        if {$net eq "NULL"} { lappend supplies $pin }
      } elseif {[$iterm isInputSignal]} {
        if {$net ne $tie_net} { lappend untied $pin }
      } elseif {$net ne "NULL" && $net ne $tie_net && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend driving $pin
      }
    }
  }
}
result tied [expr {![llength $untied]}] "[llength $untied] inputs off their group's tie [lrange $untied 0 3]"
result open [expr {![llength $driving]}] "[llength $driving] outputs that drive a net [lrange $driving 0 3]"
result supplies [expr {![llength $supplies]}] "[llength $supplies] supply pins on no net [lrange $supplies 0 3]"

# Scan chains
# A spare is on a chain when a pin of it shares a net with another cell's scan input, or with a port.
set on_chain {}
foreach index [dict keys $groups] {
  foreach inst [dict get $groups $index] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set reason ""
      if {[llength [$net getBTerms]]} {
        set reason "port [[lindex [$net getBTerms] 0] getName]"
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst && [[$other getMTerm] getName] eq "SI" &&
            ![string match spare_* [[$other getInst] getName]]} {
          set reason "SI of [[$other getInst] getName]"
        }
      }
      if {$reason ne ""} {
        lappend on_chain "[$inst getName]/[[$iterm getMTerm] getName] ($reason)"
      }
    }
  }
}
result chains [expr {![llength $on_chain]}] "[llength $on_chain] spare pins on a scan chain [lrange $on_chain 0 3]"

# Reach
# The standard-cell area (rows that no macro covers) is sampled every micron. A point is covered when
# the box of some group's cell centers lies within the reach.
set boxes {}
foreach index [lsort -integer [dict keys $groups]] {
  set xs {}
  set ys {}
  foreach inst [dict get $groups $index] {
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  }
  set x1 [tcl::mathfunc::min {*}$xs]
  set x2 [tcl::mathfunc::max {*}$xs]
  set y1 [tcl::mathfunc::min {*}$ys]
  set y2 [tcl::mathfunc::max {*}$ys]
  lappend boxes [list $x1 $y1 $x2 $y2 $index]
  puts [format "group g%-3d at (%.1f, %.1f) um, cells within %.1f x %.1f um" $index \
    [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
  }
}
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set row_spans {}
dict for {bottom spans} $rows {
  dict set row_spans [expr {round(double($bottom) / $dbu / $row_height)}] \
    [lmap span $spans {lmap value $span {expr {double($value) / $dbu}}}]
}
set core [$block getCoreArea]
set samples 0
set uncovered {}
set worst 0.0
for {set y [expr {[$core yMin] / double($dbu) + 0.5}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + 1.0}]} {
  set row [expr {int(floor($y / $row_height))}]
  if {![dict exists $row_spans $row]} continue
  for {set x [expr {[$core xMin] / double($dbu) + 0.5}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + 1.0}]} {
    set inside 0
    foreach span [dict get $row_spans $row] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { set inside 1; break }
    }
    if {!$inside} continue
    foreach box $macros {
      lassign $box left bottom right top
      if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { set inside 0; break }
    }
    if {!$inside} continue
    incr samples
    set nearest ""
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set distance [expr {max(abs($x - $x1), abs($x - $x2)) + max(abs($y - $y1), abs($y - $y2))}]
      if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $reach} {
      lappend uncovered [format "(%.1f, %.1f) %.1f um" $x $y $nearest]
    }
    set worst [expr {max($worst, $nearest)}]
  }
}
result reach [expr {$samples > 0 && ![llength $uncovered]}] [format \
  "%d of %d points farther than %.0f um from a whole group, farthest %.1f um %s" \
  [llength $uncovered] $samples $reach $worst [lrange $uncovered 0 3]]

puts [format "spares: %d groups, %d cells, %.2f um2" $count $cells $area]
if {$failures} {
  puts "check_spares: FAIL ($failures)"
  exit 1
}
puts "check_spares: PASS"
