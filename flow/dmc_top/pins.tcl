# Pin placement of dmc_top
# Ports that go straight to a partition face its pin across the edge strip. The rest are spread over
# spans of the south and north edges next to the logic they serve.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set center_x [expr {$die_width / 2}]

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

proc port_bits {ports names} {
  set bits {}
  foreach name $names {
    if {![dict exists $ports $name]} {
      utl::error FLW 931 "pins: no port $name"
    }
    lappend bits {*}[dict get $ports $name]
  }
  return $bits
}

proc place_edge_pin {name layer x y} {
  set depth 0.192
  set tech [[ord::get_db] getTech]
  set width [expr {double([[$tech findLayer $layer] getWidth]) / [[ord::get_db_block] getDefUnits]}]
  if {[[$tech findLayer $layer] getDirection] eq "HORIZONTAL"} {
    set size [list $depth $width]
  } else {
    set size [list $width $depth]
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread pins evenly over a span of the south or north edge, from west to east, alternating M5 and M7
proc place_row {names y left right} {
  set step [expr {($right - $left) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_edge_pin $name $layer [expr {$left + ($index + 0.5) * $step}] $y
    incr index
  }
}

# The partition pin that a port's net reaches, if the net goes straight to a partition
proc partition_pin {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "dmc_capture"} {
      return $iterm
    }
  }
  return {}
}

# The layer and center of a partition pin in the top's coordinates
proc pin_shape {iterm} {
  set dbu [[ord::get_db_block] getDefUnits]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL"} {
        set bbox [$iterm getBBox]
        return [list [$layer getName] [expr {double([$bbox xMin] + [$bbox xMax]) / 2 / $dbu}] \
          [expr {double([$bbox yMin] + [$bbox yMax]) / 2 / $dbu}]]
      }
    }
  }
  utl::error FLW 932 "pins: partition pin [$iterm getName] has no shape"
}

# Place a port level with its partition pin when that pin faces the west or east die edge across the edge
# strip, on the same layer, so the wire crosses the strip straight. Returns whether it did.
proc place_facing {name die_width} {
  set iterm [partition_pin $name]
  if {$iterm eq ""} {
    return 0
  }
  lassign [pin_shape $iterm] layer x y
  if {$x < 10.0} {
    place_edge_pin $name $layer 0.0 $y
    return 1
  }
  if {$x > $die_width - 10.0} {
    place_edge_pin $name $layer $die_width $y
    return 1
  }
  return 0
}

# Drop events
foreach pipe {0 1 2 3} {
  foreach name [port_bits $ports [lmap field {ing_valid ing_data adm_valid adm_data egr_valid egr_data} {
    string cat drop$pipe _ $field
  }]] {
    if {![place_facing $name $die_width]} {
      utl::error FLW 933 "pins: $name does not reach a partition pin on the outer edge"
    }
  }
}

# Scan chains of the partitions
# Beside the partition pins where these face the die edge. Otherwise on the north or south edge over the
# partition's inner corner, in the order of the partition pins.
set scan_span 12.0
foreach pipe {0 1 2 3} {
  set bits [concat [lrange [port_bits $ports scan_in] [expr {8 * $pipe}] [expr {8 * $pipe + 7}]] \
    [lrange [port_bits $ports scan_out] [expr {8 * $pipe}] [expr {8 * $pipe + 7}]]]
  set inner_x {}
  set inner_bits {}
  foreach name $bits {
    if {[place_facing $name $die_width]} {
      continue
    }
    set iterm [partition_pin $name]
    if {$iterm eq ""} {
      utl::error FLW 934 "pins: $name does not reach partition $pipe"
    }
    lappend inner_x [lindex [pin_shape $iterm] 1]
    lappend inner_bits $name
  }
  if {![llength $inner_bits]} {
    continue
  }
  set x [expr {[tcl::mathfunc::min {*}$inner_x] > $center_x ? \
    [tcl::mathfunc::min {*}$inner_x] + 2.0 : [tcl::mathfunc::max {*}$inner_x] - 2.0 - $scan_span}]
  set y [expr {$pipe % 2 ? 0.0 : $die_height}]
  place_row $inner_bits $y $x [expr {$x + $scan_span}]
}

# Clocks, resets and test controls at the west end of the south edge
# The core clock comes first, nearest the southwest corner, where it enters from the chip spine.
place_row [port_bits $ports {core_clk scan_clk scan_mode scan_en core_rst_n ctrl_rst_n ctrl_clken}] 0.0 2.0 9.0

# Stream and AXI4-Lite in front of the output stage, west of the FIFO's pin edge
set stream_right [expr {$center_x + 14.0}]
set stream_left [expr {$stream_right - 50.0}]
place_row [port_bits $ports {mirror_tready mirror_tvalid mirror_tlast mirror_tdata}] 0.0 $stream_left $stream_right
set csr_right [expr {$stream_left - 2.0}]
place_row [port_bits $ports {
  csr_awvalid csr_awready csr_awaddr csr_wvalid csr_wready csr_wstrb csr_wdata
  csr_bvalid csr_bready csr_bresp csr_arvalid csr_arready csr_araddr csr_rvalid csr_rready csr_rresp csr_rdata
}] 0.0 [expr {$csr_right - 26.0}] $csr_right

# North edge: the alarm beside the sensor controller, and the top's own scan chains by the center column
place_row [port_bits $ports thermal_alarm] $die_height [expr {$center_x + 20.0}] [expr {$center_x + 21.0}]
place_row [concat [lrange [port_bits $ports scan_in] 32 35] [lrange [port_bits $ports scan_out] 32 35]] \
  $die_height [expr {$center_x - 28.0}] [expr {$center_x - 24.0}]

# Every port has its place, and no later step moves it
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {![llength [$bterm getBPins]]} {
    utl::error FLW 935 "pins: port [$bterm getName] has no place"
  }
  foreach bpin [$bterm getBPins] {
    $bpin setPlacementStatus FIRM
  }
}
