# After global placement of dmc_top (POST_GLOBAL_PLACE_TCL)

# Edge strips beside the partitions
# The strips hold the port buffers and the clock trunk. The placer spread a few dozen framer and
# table cells into the east strip through the gap between the partitions, and their nets and clock
# branch then crossed a partition. Every other cell there goes to the centre of the pins that its nets
# reach, inside the center column, and the detailed placer legalizes it later.
# The same holds for the 8 um channels between the two partitions of a side: 28 framer cells stood
# there after global placement in a trial of the third pass, the detailed placer then moved them into
# the east strip, and one beat register's data net ran 240 um (468 ps of slew, setup -82.8 ps routed).
# So every cell west of the west partitions' inner edge or east of the east ones' is moved.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set edges {}
set bottom ""
set top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dmc_capture"} continue
  set box [$inst getBBox]
  lappend edges [$box xMin] [$box xMax]
  set bottom [expr {$bottom eq "" ? [$box yMin] : min($bottom, [$box yMin])}]
  set top [expr {$top eq "" ? [$box yMax] : max($top, [$box yMax])}]
}
set edges [lsort -integer $edges]
set west_outer [lindex $edges 0]
set west_inner [lindex $edges 3]
set east_inner [lindex $edges 4]
set east_outer [lindex $edges end]

proc strip_port_cell {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]]} { return 1 }
  }
  return 0
}

set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} continue
  lassign [$inst getLocation] x y
  if {$y < $bottom || $y > $top || ($x >= $west_inner && $x < $east_inner)} continue
  if {[strip_port_cell $inst]} continue
  if {[string match scan_*_buffer* [$inst getName]]} continue

  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [[$other_inst getMaster] isBlock]} continue
      lassign [$other_inst getLocation] other_x other_y
      if {$other_x <= $west_outer || $other_x >= $east_outer} continue
      set sum_x [expr {$sum_x + $other_x}]
      set sum_y [expr {$sum_y + $other_y}]
      incr count
    }
  }
  if {$count} {
    set new_x [expr {round($sum_x / $count)}]
    set new_y [expr {round($sum_y / $count)}]
  } else {
    set new_x [expr {($west_inner + $east_inner) / 2}]
    set new_y $y
  }
  set new_x [expr {min(max($new_x, $west_inner), $east_inner - [$master getWidth])}]
  $inst setLocation $new_x $new_y
  incr moved
}
utl::info FLW 990 "place_strips: $moved cells moved from the edge strips and partition channels into the center column"

# Framer registers
# The header and beat registers take the return buses of all four partitions and feed the FIFO and the
# stream. The placer spread the 256 header registers across the whole center column, between the west
# and east return pins, and their one gated clock then needed long leaf wires (84 ps at SS) and came
# 80 ps after the core registers. They are drawn into the lookup strip south of the die center, with
# their clock gates, and the tree builder then finds them in one place.
# The registers of u_clock_reset (reset synchronizers, the control-clock phase) stood beside their ports
# at the southwest corner, 300 um of clock wire from the hub, and came 50 to 70 ps after the core
# registers on estimates (trial runs of the third pass). They go into the strip too; their inputs are
# resets with a one-cycle bound and no hold check, and ctrl_clken, whose output budget allows the wire.
set banks {}
foreach inst [$block getInsts] {
  if {[string match fakeram7_2048x39 [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend banks [list [$box xMin] [$box xMax]]
  }
}
set banks [lsort -integer -index 0 $banks]
set strip_left [expr {[lindex $banks 1 1] + round(1.0 * $dbu)}]
set strip_right [expr {[lindex $banks 2 0] - round(2.0 * $dbu)}]
set die [$block getDieArea]
set strip_bottom [expr {[$die yMin] + round(8.0 * $dbu)}]
set strip_top [expr {([$die yMin] + [$die yMax]) / 2}]
set drawn 0
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp {^u_framer/(header|beat_data|header_due|u_header_gate|u_beat_gate)} $name] &&
      ![regexp {^u_clock_reset/.*\$_} $name]} continue
  lassign [$inst getLocation] x y
  set new_x [expr {min(max($x, $strip_left), $strip_right)}]
  set new_y [expr {min(max($y, $strip_bottom), $strip_top)}]
  if {$new_x != $x || $new_y != $y} {
    $inst setLocation $new_x $new_y
    incr drawn
  }
}
utl::info FLW 991 "place_strips: $drawn framer and clock-reset registers and gates drawn into the lookup strip"

source [file join $::env(DMC_FLOW_SCRIPTS) connect_supplies.tcl]
