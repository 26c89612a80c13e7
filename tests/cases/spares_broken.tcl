# Bad inputs for the spare check: a copy of an ECO'd database with one group removed (SPARE_FAULT=group)
# or with a spare spliced into a scan chain (SPARE_FAULT=chain)
# Usage: SPARE_ODB=<database> SPARE_BAD_ODB=<copy> SPARE_FAULT=group|chain openroad -exit tests/cases/spares_broken.tcl
# scripts/check_spares.tcl must then fail on the copy.

read_db $::env(SPARE_ODB)
set block [ord::get_db_block]

set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_g(\d+)_} [$inst getName] -> index]} {
    dict lappend groups $index $inst
  }
}
if {![dict size $groups]} {
  puts "spares_broken: no spare groups in $::env(SPARE_ODB)"
  exit 1
}

switch $::env(SPARE_FAULT) {
  group {
    # Middle group by number, so that its neighbours are left on all sides
    set index [lindex [lsort -integer [dict keys $groups]] [expr {[dict size $groups] / 2}]]
    set tie_net [$block findNet spare_g${index}_tie_lo]
    if {$tie_net ne "NULL"} {
      $tie_net setDoNotTouch 0
    }
    foreach inst [dict get $groups $index] {
      $inst setDoNotTouch 0
      odb::dbInst_destroy $inst
    }
    if {$tie_net ne "NULL"} {
      odb::dbNet_destroy $tie_net
    }
    puts "spares_broken: group g$index removed"
  }
  chain {
    # A spare of g0, its flop where the groups have one and else its buffer, goes in front of the first
    # scan flop by name: it takes that flop's scan input net, and its output feeds the flop's SI.
    set spare [$block findInst spare_g0_flop]
    set input SI
    set output QN
    if {$spare eq "NULL"} {
      set spare [$block findInst spare_g0_buf]
      set input A
      set output Y
    }
    set names {}
    foreach inst [$block getInsts] {
      set scan_in [$inst findITerm SI]
      if {$scan_in ne "NULL" && ![string match spare_* [$inst getName]] && [$scan_in getNet] ne "NULL"} {
        lappend names [$inst getName]
      }
    }
    if {$spare eq "NULL" || ![llength $names]} {
      puts "spares_broken: no spare flop or no stitched scan flop"
      exit 1
    }
    set victim [$block findInst [lindex [lsort $names] 0]]
    set chain_net [[$victim findITerm SI] getNet]
    set link [odb::dbNet_create $block spare_chain_link]
    [[$spare findITerm $input] getNet] setDoNotTouch 0
    $spare setDoNotTouch 0
    [$spare findITerm $input] disconnect
    [$spare findITerm $input] connect $chain_net
    [$victim findITerm SI] disconnect
    [$victim findITerm SI] connect $link
    [$spare findITerm $output] connect $link
    puts "spares_broken: [$spare getName] spliced into [$chain_net getName] ahead of [$victim getName]"
  }
  default {
    puts "spares_broken: SPARE_FAULT must be group or chain"
    exit 1
  }
}

write_db $::env(SPARE_BAD_ODB)
