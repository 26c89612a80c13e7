# Holds the top's layout to its floorplan targets: partition places and channels, SLVT share
# Usage: CHECK_ODB=top.odb openroad -exit scripts/check_top.tcl
# Exits with 1 when a check fails or can't run.

set failures 0

proc result {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-6s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

if {![info exists ::env(CHECK_ODB)] || ![file exists $::env(CHECK_ODB)]} {
  puts "FAIL   setup        CHECK_ODB is not set or missing"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Partitions: one in each corner, turned so that the drop pins face the outer edge
set expected {u_capture0 R0 u_capture1 MX u_capture2 MY u_capture3 R180}
set boxes {}
dict for {name orient} $expected {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    result partition 0 "$name is missing"
    continue
  }
  result orient [expr {[$inst getOrient] eq $orient}] "$name is [$inst getOrient] ($orient)"
  set box [$inst getBBox]
  dict set boxes $name [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}

# Channels between the two partitions of each side, at most 12 um
foreach {upper lower} {u_capture0 u_capture1 u_capture2 u_capture3} {
  if {![dict exists $boxes $upper] || ![dict exists $boxes $lower]} continue
  set gap [expr {[lindex [dict get $boxes $upper] 1] - [lindex [dict get $boxes $lower] 3]}]
  result channel [expr {$gap > 0 && $gap <= 12.0}] [format "%.2f um between %s and %s (at most 12)" $gap $upper $lower]
}

# SLVT share of the top's own standard cells, at most 32%
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
result slvt [expr {$cells > 0 && $share <= 32.0}] [format "%.1f%% of %d cells, at most 32%%" $share $cells]

if {$failures} {
  puts "check_top: FAIL ($failures)"
  exit 1
}
puts "check_top: PASS"
