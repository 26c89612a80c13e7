# Bad floorplan: the placed capture partition with u_header_lo mirrored, so that its pins face the
# inner edge. scripts/check_floorplan.tcl must refuse the database that this writes.
read_db $::env(IN_ODB)
set turned 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *u_header_lo* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    incr turned
  }
}
if {$turned != 1} {
  puts "capture_macro_mirrored: u_header_lo not found"
  exit 1
}
write_db $::env(OUT_ODB)
