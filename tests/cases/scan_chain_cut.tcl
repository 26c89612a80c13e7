# Bad input for the scan chain check: a copy of a stitched database with one chain link cut
# Usage: SCAN_ODB=<stitched database> SCAN_CUT_ODB=<copy> openroad -exit tests/cases/scan_chain_cut.tcl
# scripts/scan_chains.tcl must then fail on the copy, with the chain broken after the flop ahead of the cut.

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
    lappend flops [$inst getName]
  }
}
if {![llength $flops]} {
  puts "scan_chain_cut: no scan flops in $::env(SCAN_ODB)"
  exit 1
}

# Middle flop by name, so that the cut lands inside a chain
set victim [$block findInst [lindex [lsort $flops] [expr {[llength $flops] / 2}]]]
set scan_in [$victim findITerm SI]
puts "scan_chain_cut: SI of [$victim getName] cut from [[$scan_in getNet] getName]"
$scan_in disconnect

write_db $::env(SCAN_CUT_ODB)
