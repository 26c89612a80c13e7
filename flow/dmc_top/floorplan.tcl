# Floorplan of dmc_top: partitions in the corners, table banks and FIFO in the center column, the sensor
# at its fixed place, and the blockages around them

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set center_x [expr {$die_width / 2}]
set center_y [expr {$die_height / 2}]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDefUnits]}]
}

# The one block instance of a master whose name matches a pattern (flat names keep the hierarchy as
# escaped slashes)
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 921 "floorplan: expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "floorplan: %-28s %-5s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# Partitions
# One abstract in all four corners, turned so that the drop pins face the outer edge and the inner edge
# pins meet near the die's horizontal center line.
set edge_strip 6.0
set partition_channel 8.0

set capture0 [find_macro dmc_capture {^u_capture0$}]
set partition_width [um [[$capture0 getMaster] getWidth]]
set partition_height [um [[$capture0 getMaster] getHeight]]
set west_x $edge_strip
set east_x [expr {$die_width - $edge_strip - $partition_width}]
set north_y [expr {$center_y + $partition_channel / 2}]
set south_y [expr {$center_y - $partition_channel / 2 - $partition_height}]

foreach {pipe x y orientation} [list \
  0 $west_x $north_y R0 \
  1 $west_x $south_y MX \
  2 $east_x $north_y MY \
  3 $east_x $south_y R180] {
  place_fixed [find_macro dmc_capture "^u_capture$pipe\$"] $x $y $orientation
}

# Thermal sensor
# Its center is fixed by the chip's thermal map, on the vertical center line and 40 um below the north edge.
set sensor [find_macro thermal_sensor {^u_sensor$}]
set sensor_width [um [[$sensor getMaster] getWidth]]
set sensor_height [um [[$sensor getMaster] getHeight]]
set sensor_x [expr {$center_x - $sensor_width / 2}]
# Its signal pins stand at multiples of 0.048 um from its left edge, so the left edge goes on an M5 track
# (0.012 + 0.048 k), at most 24 nm from the center line.
set sensor_x [expr {0.012 + 0.048 * round(($sensor_x - 0.012) / 0.048)}]
set sensor_y [expr {$die_height - 40.0 - $sensor_height / 2}]
place_macro -macro_name [$sensor getName] -location [list $sensor_x $sensor_y] -orientation R0 -exact
$sensor setPlacementStatus FIRM
set keep_out 4.0
set sensor_box [list [expr {$sensor_x - $keep_out}] [expr {$sensor_y - $keep_out}] \
  [expr {$sensor_x + $sensor_width + $keep_out}] [expr {$sensor_y + $sensor_height + $keep_out}]]
puts [format "floorplan: u_sensor center at (%.3f, %.3f)" \
  [expr {$sensor_x + $sensor_width / 2}] [expr {$sensor_y + $sensor_height / 2}]]

# Sensor pin corridor
# The keep-out in front of the signal pins must carry no supply strap, so that every pin can be left on
# M5 and M6. pdngen leaves out straps under an obstruction, so one covers the corridor until the grid is
# built, and sensor_blockage.tcl takes it away again.
set pin_left ""
set pin_right ""
foreach mterm [[$sensor getMaster] getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set box [$mterm getBBox]
  set pin_left [expr {$pin_left eq "" ? [$box xMin] : min($pin_left, [$box xMin])}]
  set pin_right [expr {$pin_right eq "" ? [$box xMax] : max($pin_right, [$box xMax])}]
}
set corridor_margin 0.2
set corridor [list [expr {$sensor_x + [um $pin_left] - $corridor_margin}] [expr {$sensor_y - $keep_out}] \
  [expr {$sensor_x + [um $pin_right] + $corridor_margin}] $sensor_y]
set obstruction [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M5] \
  {*}[lmap value $corridor {expr {round($value * $dbu)}}]]
puts [format "floorplan: sensor pin corridor (%.3f, %.3f) to (%.3f, %.3f)" {*}$corridor]

# Table banks
# Two banks on each side of the lookup strip, all with their pins toward it, so the west pair is
# mirrored (the fakeram pins are on the macro's left edge). The banks end 10 um south of the sensor
# keep-out, and a 5 um channel in front of each outer bank keeps its pins reachable. They are asked one
# M4 pitch lower, since place_macro rounds to the nearest track.
set lookup_strip 35.0
set pin_channel 5.0
set bank0 [find_macro fakeram7_2048x39 {u_bank0/}]
set bank_width [um [[$bank0 getMaster] getWidth]]
set bank_height [um [[$bank0 getMaster] getHeight]]
set bank_y [expr {[lindex $sensor_box 1] - 10.0 - 0.048 - $bank_height}]
set west_inner_x [expr {$center_x - $lookup_strip / 2 - $bank_width}]
set west_outer_x [expr {$west_inner_x - $pin_channel - $bank_width}]
set east_inner_x [expr {$center_x + $lookup_strip / 2}]
set east_outer_x [expr {$east_inner_x + $bank_width + $pin_channel}]

foreach {bank x orientation} [list \
  0 $west_outer_x MY \
  1 $west_inner_x MY \
  2 $east_inner_x R0 \
  3 $east_outer_x R0] {
  place_fixed [find_macro fakeram7_2048x39 "u_bank$bank/"] $x $bank_y $orientation
}

# Output FIFO
# South band, below the east banks, with its pins facing west to the output stage and the stream pins.
set fifo [find_macro fakeram7_64x256 {^u_fifo/}]
set fifo_y [expr {$edge_strip + 2.0}]
place_fixed $fifo $east_inner_x $fifo_y R0

# Areas free of cells
# A hard blockage alone would leave rows under it, where the tap and end cells then land, so the rows
# are cut back to the blockage as well.
proc keep_cells_out {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  create_blockage -region [list $x1 $y1 $x2 $y2]
  set left [expr {round($x1 * $dbu)}]
  set bottom [expr {round($y1 * $dbu)}]
  set right [expr {round($x2 * $dbu)}]
  set top [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set origin_x [$box xMin]
    set origin_y [$box yMin]
    set orientation [$row getOrient]
    set left_sites [expr {($left - $origin_x) / $site_width}]
    set right_start [expr {$origin_x + (($right - $origin_x + $site_width - 1) / $site_width) * $site_width}]
    set right_sites [expr {([$box xMax] - $right_start) / $site_width}]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_a $site $origin_x $origin_y $orientation HORIZONTAL \
        $left_sites $site_width
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_b $site $right_start $origin_y $orientation HORIZONTAL \
        $right_sites $site_width
    }
  }
}

proc box_of {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Sensor keep-out
# No cells within 4 um of the sensor. Its routing blockage follows the power grid (sensor_blockage.tcl),
# since pdngen would leave the M6 straps over it out.
keep_cells_out {*}$sensor_box

# Bank pin channels
# They hold the outer banks' pin wires, so no cells go there.
lassign [box_of [find_macro fakeram7_2048x39 u_bank0/]] - bottom west_channel -
lassign [box_of [find_macro fakeram7_2048x39 u_bank1/]] east_channel - - top
keep_cells_out $west_channel $bottom $east_channel $top
lassign [box_of [find_macro fakeram7_2048x39 u_bank2/]] - - west_channel -
lassign [box_of [find_macro fakeram7_2048x39 u_bank3/]] east_channel - - -
keep_cells_out $west_channel $bottom $east_channel $top

# Channels between the partitions of a side
# Nothing in the top connects there, and cells in them would only crowd the wires to the inner edges.
foreach pipes {{0 1} {2 3}} {
  lassign [box_of [find_macro dmc_capture "^u_capture[lindex $pipes 1]\$"]] left - right bottom
  lassign [box_of [find_macro dmc_capture "^u_capture[lindex $pipes 0]\$"]] - top - -
  keep_cells_out $left $bottom $right $top
}

# Channels between the partitions' inner edges and the outer banks
# The first global route overflowed in them: the placer had pulled about 360 return muxes and 150
# registers of each side next to the partitions' pins, into 7 um with 900 pins on its edge. A soft
# blockage keeps the placer's cells out and leaves the channel to buffers and the clock's H, so the
# logic sits in the lookup strip and its wires cross the banks on M6.
foreach pipes {{0 1} {2 3}} side {west east} {
  lassign [box_of [find_macro dmc_capture "^u_capture[lindex $pipes 1]\$"]] left bottom right -
  lassign [box_of [find_macro dmc_capture "^u_capture[lindex $pipes 0]\$"]] - - - top
  set bank [find_macro fakeram7_2048x39 [expr {$side eq "west" ? "u_bank0/" : "u_bank3/"}]]
  lassign [box_of $bank] bank_left - bank_right -
  if {$side eq "west"} {
    set channel [list $right $bottom $bank_left $top]
  } else {
    set channel [list $bank_right $bottom $left $top]
  }
  set dbu [[ord::get_db_block] getDefUnits]
  set blockage [odb::dbBlockage_create [ord::get_db_block] {*}[lmap value $channel {expr {round($value * $dbu)}}]]
  $blockage setSoft
}
