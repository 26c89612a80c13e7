# Procedures that the ECO's apply step (eco/eco_apply.tcl) and its repair on the routed database
# (eco/eco_post.tcl) share.

# The resizer stops with an error (RSZ-3006, ODB-0372) when a buffer would need a pin of a dont_touch
# cell of 1.0 on a changed net. Such a move is refused and the repair goes on with the next command.
# A net that the resizer cannot buffer before its loads (RSZ-3006) or cannot build from its guides
# (RSZ-0074) is set dont_touch and the command runs again, up to ten times. The error that the command
# returns holds only its code, so the net's name comes from the command's own messages.
proc eco_repair {args} {
  for {set try 0} {$try < 10} {incr try} {
    utl::teeStringBegin
    set status [catch {{*}$args} message]
    set output [utl::teeStringEnd]
    if {!$status} return
    set first [lindex [split $message \n] 0]
    if {[regexp {RSZ-3006\] .* for net (\S+)} $output -> name] || [regexp {RSZ-0074\] .* and net '([^']+)'} $output -> name]} {
      set net [[ord::get_db_block] findNet $name]
      if {$net ne "NULL" && ![$net isDoNotTouch]} {
        utl::warn FLW 977 "eco_apply: [lindex $args 0] could not buffer $name, set dont_touch"
        $net setDoNotTouch 1
        lappend ::untouch_nets $net
        continue
      }
    }
    utl::warn FLW 975 "eco_apply: [lindex $args 0] stopped: $first"
    return
  }
}
proc eco_moved {block start_insts} {
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} continue
    lassign [dict get $start_insts $name] master x y orient
    if {[lindex [$inst getLocation] 0] != $x || [lindex [$inst getLocation] 1] != $y || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  return $moved
}
