# Routing blockage over the thermal sensor and its keep-out
# No signal may cross the sensor below M7, and no clock net on any layer. Signals may still cross on M7,
# but the sensor and its keep-out are blocked up to M7 as well, because nothing else keeps the clock
# router off it. The blockage follows the power grid, since pdngen leaves out straps under a blockage.
# The signal pins are on M5 along the sensor's south edge. The corridor in front of them is open on M5
# and M6 and carries no strap (floorplan.tcl), so that every pin is left on its own track.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

set sensor {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "thermal_sensor"} {
    lappend sensor $inst
  }
}
if {[llength $sensor] != 1} {
  utl::error FLW 941 "sensor_blockage: expected one thermal_sensor, found [llength $sensor]"
}
set sensor [lindex $sensor 0]
set box [$sensor getBBox]
set keep_out [expr {round(4.0 * $dbu)}]
set left [expr {[$box xMin] - $keep_out}]
set bottom [expr {[$box yMin] - $keep_out}]
set right [expr {[$box xMax] + $keep_out}]
set top [expr {[$box yMax] + $keep_out}]

# Corridor obstruction of the floorplan, which kept the straps out
set m5 [$tech findLayer M5]
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] eq $m5 && [$shape yMax] <= [$box yMin] && [$shape yMin] >= $bottom} {
    odb::dbObstruction_destroy $obstruction
  }
}

foreach layer {M1 M2 M3 M4 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] $left $bottom $right $top
}

# Signal pin span on the south edge, with room for one wire beside it
set pin_left $right
set pin_right $left
foreach iterm [$sensor getITerms] {
  if {[$iterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [$iterm getBBox]
  if {[$pin yMin] != [$box yMin]} {
    utl::error FLW 942 "sensor_blockage: pin [[$iterm getMTerm] getName] is not on the south edge"
  }
  set pin_left [expr {min($pin_left, [$pin xMin])}]
  set pin_right [expr {max($pin_right, [$pin xMax])}]
}
set margin [expr {round(0.2 * $dbu)}]
set pin_left [expr {$pin_left - $margin}]
set pin_right [expr {$pin_right + $margin}]

# M5 keep-out ring, open in front of the pins, with the sensor's own obstructions over its body
set m5 [$tech findLayer M5]
odb::dbObstruction_create $block $m5 $left [$box yMax] $right $top
odb::dbObstruction_create $block $m5 $left $bottom [$box xMin] [$box yMax]
odb::dbObstruction_create $block $m5 [$box xMax] $bottom $right [$box yMax]
odb::dbObstruction_create $block $m5 [$box xMin] $bottom $pin_left [$box yMin]
odb::dbObstruction_create $block $m5 $pin_right $bottom [$box xMax] [$box yMin]

# M6 over the sensor and its keep-out, open in front of the pins
set m6 [$tech findLayer M6]
odb::dbObstruction_create $block $m6 $left [$box yMin] $right $top
odb::dbObstruction_create $block $m6 $left $bottom $pin_left [$box yMin]
odb::dbObstruction_create $block $m6 $pin_right $bottom $right [$box yMin]
