# Bad floorplan: the top with its southwest partition moved 6 um further south, so that the west
# channel grows to about 14 um. scripts/check_top.tcl must refuse the database that this writes.
read_db $::env(IN_ODB)
set block [ord::get_db_block]
set inst [$block findInst u_capture1]
if {$inst eq "NULL"} {
  puts "top_channel_wide: u_capture1 not found"
  exit 1
}
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - 6 * [$block getDefUnits]}]
write_db $::env(OUT_ODB)
