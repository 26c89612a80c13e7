# Bad input for scripts/vt_share.tcl: the partition's final database with every LVT and RVT cell swapped
# for its SLVT twin. The partition and the whole unit then pass 32%, and the check must refuse both.
read_db $::env(IN_ODB)
set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regsub {_(L|R)$} [$master getName] _SL twin]} continue
  set faster [$db findMaster $twin]
  if {$faster ne "NULL" && [$inst swapMaster $faster]} {
    incr swapped
  }
}
if {!$swapped} {
  puts "vt_share_slvt: no cell has an SLVT twin"
  exit 1
}
puts "vt_share_slvt: $swapped cells swapped to SLVT"
write_db $::env(OUT_ODB)
