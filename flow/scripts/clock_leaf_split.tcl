# Leaf nets of the clock trees whose slew at the register clock pins is over DMC_LEAF_SLEW (ps, slow
# corner, estimated parasitics), after the tree builder and before the balancing
# The tree builder leaves the small gated trees of the top with leaves that span 40 to 100 um on M2 and
# M3, whose resistance sets the slew: the second routed top had 62 register clock pins over 60 ps at TT.
# Such a leaf is cut into groups along the longer side of its sinks' box, as many as its slew is over the
# limit, and each group gets its own copy of the leaf buffer at its centre, driven from the same net as
# the original. The registers keep their level in the tree. A leaf whose sinks stand close together only
# gets its buffer moved to their centre, with the long wire ahead of it. Needs cts_macros.tcl's procs.

proc dmc_leaf_slews {} {
  set worst [dict create]
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} continue
    set net [get_nets -of_objects $pin]
    if {$net eq ""} continue
    set name [get_full_name $net]
    if {![dict exists $worst $name] || [dict get $worst $name] < $slew} {
      dict set worst $name $slew
    }
  }
  return $worst
}

proc dmc_split_leaves {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set compact [expr {20.0 * $dbu}]
  set split 0
  set moved 0
  dict for {name slew} [dmc_leaf_slews] {
    if {$slew <= $limit} continue
    set net [sta::sta_to_db_net [get_nets $name]]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set driver [dmc_driver $net]
    if {$driver eq "" || ![dmc_is_buffer $driver] || [$driver isDoNotTouch]} continue
    if {[string match clk_trunk_* [$driver getName]] || [string match clk_h_* [$driver getName]]} continue
    set input [dmc_input_net $driver]
    if {$input eq ""} continue
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] ok x y
      lappend sinks [list $iterm $x $y]
    }
    if {[llength $sinks] < 1} continue
    set xs [lsort -integer [lmap s $sinks {lindex $s 1}]]
    set ys [lsort -integer [lmap s $sinks {lindex $s 2}]]
    set width [expr {[lindex $xs end] - [lindex $xs 0]}]
    set height [expr {[lindex $ys end] - [lindex $ys 0]}]
    set groups [expr {min(4, int(ceil($slew / $limit)))}]
    if {max($width, $height) < $compact || [llength $sinks] < 2} { set groups 1 }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set per [expr {int(ceil(double([llength $sinks]) / $groups))}]
    set master [$driver getMaster]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $sinks [expr {$group * $per}] [expr {($group + 1) * $per - 1}]]
      if {![llength $members]} continue
      set cx [expr {round([tcl::mathop::+ {*}[lmap s $members {lindex $s 1}]] / double([llength $members]))}]
      set cy [expr {round([tcl::mathop::+ {*}[lmap s $members {lindex $s 2}]] / double([llength $members]))}]
      if {$group == 0} {
        set buffer $driver
      } else {
        incr ::dmc_split_index
        set buffer [odb::dbInst_create $block $master clk_split_$::dmc_split_index]
        set group_net [odb::dbNet_create $block clk_split_${::dmc_split_index}_net]
        $group_net setSigType CLOCK
        foreach port [$buffer getITerms] {
          if {[$port isInputSignal]} { $port connect $input }
          if {[$port isOutputSignal]} { $port connect $group_net }
        }
        foreach member $members {
          set iterm [lindex $member 0]
          $iterm disconnect
          $iterm connect $group_net
        }
      }
      $buffer setLocation [expr {$cx - [$master getWidth] / 2}] $cy
      $buffer setPlacementStatus PLACED
    }
    if {$groups > 1} { incr split } else { incr moved }
    utl::info FLW 955 [format "clock_leaf_split: %s, %d sinks, %.1f ps, %.1f x %.1f um, %d groups" \
      [$net getName] [llength $sinks] $slew [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] $groups]
  }
  utl::info FLW 956 "clock_leaf_split: $split leaves cut, $moved leaf buffers moved to their sinks"
  return [expr {$split + $moved}]
}

# Up to three passes, since a group can still hold a far sink
set ::dmc_split_index 0
set_propagated_clock [all_clocks]
for {set pass 0} {$pass < 3} {incr pass} {
  estimate_parasitics -placement
  if {![dmc_split_leaves $::env(DMC_LEAF_SLEW)]} break
}
estimate_parasitics -placement
