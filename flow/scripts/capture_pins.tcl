# Pin placement of the capture partition, drawn for the northwest copy (R0)
# Drop sources and the scan chains enter on the outer (west) edge. The top interface leaves on the inner
# (east) edge, below the ring macros, which puts it near the die's horizontal center line in the top.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]

# Ports by name, each a list of its bits, lowest first
set ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base index]} {
    dict lappend ports $base [list $index $name]
  } else {
    dict lappend ports $name [list 0 $name]
  }
}
set ports [dict map {base bits} $ports {lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}}]

proc port_bits {ports name} {
  if {![dict exists $ports $name]} {
    utl::error FLW 901 "capture_pins: no port $name"
  }
  return [dict get $ports $name]
}

# Spread pins evenly over a span of a vertical edge, top down, alternating M4 and M6
proc place_column {names x top bottom} {
  set tech [[ord::get_db] getTech]
  set dbu [[ord::get_db_block] getDefUnits]
  set step [expr {($top - $bottom) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M6" : "M4"}]
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    set y [expr {$top - ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.192 $width] \
      -force_to_die_boundary
    incr index
  }
}

set die_left [expr {double([$die xMin]) / $dbu}]
set die_right [expr {double([$die xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# Outer edge
# Bit i of the three sources sit side by side, so each bit's holding registers and arbiter mux stay
# together. Headers come first from the top, the flow key last. The valids go beside the reason field
# [264:256], which the downscale match reads with them.
set sources {ing adm egr}
set reason_msb 264
set west {}
for {set i 0} {$i < [llength [port_bits $ports ing_data]]} {incr i} {
  foreach source $sources {
    lappend west [lindex [port_bits $ports ${source}_data] $i]
  }
  if {$i == $reason_msb} {
    foreach source $sources {
      lappend west ${source}_valid
    }
  }
}

# The scan chains enter and leave here too, each pair of scan_in and scan_out bits at one of eight even
# steps down the edge, so the top's scan ports sit beside the chains that they serve.
set scan_count [llength [port_bits $ports scan_in]]
set data_count [llength $west]
for {set k [expr {$scan_count - 1}]} {$k >= 0} {incr k -1} {
  set position [expr {int(($k + 0.5) * $data_count / $scan_count)}]
  set pair [list [lindex [port_bits $ports scan_in] $k] [lindex [port_bits $ports scan_out] $k]]
  set west [linsert $west $position {*}$pair]
}
place_column $west $die_left $core_top $core_bottom

# Inner edge
# The span ends below the tallest ring macro, which is stacked against this edge from the top. The
# macros snap to the row grid up to 2 um under the core top, so the span keeps 4 um clear of them.
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, double([[$inst getMaster] getHeight]) / $dbu)}]
  }
}
set inner_top [expr {$core_top - $macro_height - 4.0}]

set east {}
foreach name {
  return_valid return_slot return_data
  verdict_valid verdict_mirror verdict_slot
  cand_pop cand_push cand_valid cand_force cand_source cand_slot cand_reason cand_hash
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_rdata
  core_rst_n scan_en
} {
  lappend east {*}[port_bits $ports $name]
}
place_column $east $die_right $inner_top $core_bottom

# The clock enters at the middle of the inner edge on M6, which passes over the macros.
set clock_y [expr {(double([$die yMin]) + [$die yMax]) / 2 / $dbu}]
set clock_width [expr {double([[$tech findLayer M6] getWidth]) / $dbu}]
place_pin -pin_name core_clk -layer M6 -location [list $die_right $clock_y] \
  -pin_size [list 0.192 $clock_width] -force_to_die_boundary

# Every port must have a place
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 902 "capture_pins: port [$bterm getName] has no place"
  }
}
