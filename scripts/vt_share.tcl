# Holds the SLVT share of both levels' final databases and of the whole unit to at most 32% of cells
# Usage: VT_CAPTURE_ODB=capture.odb VT_TOP_ODB=top.odb openroad -exit scripts/vt_share.tcl
# Exits with 1 when a share is over the limit or a database can't be read.

set failures 0
set limit 32.0

proc result {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-6s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# Cells of one block by threshold voltage
# Cells count as in scripts/check_top.tcl: standard cells of plain LEF class CORE. Macros, partitions,
# well taps, tie cells, fillers and decaps have another class and are left out.
proc count_cells {block} {
  set counts {cells 0 SL 0 L 0 R 0 other 0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    dict incr counts cells
    if {[regexp {_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr counts $vt
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc share {counts} {
  set cells [dict get $counts cells]
  return [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
}

proc detail {counts} {
  format "%.1f%% of %d cells (SLVT %d, LVT %d, RVT %d, other %d), at most %.0f%%" [share $counts] \
    [dict get $counts cells] [dict get $counts SL] [dict get $counts L] [dict get $counts R] \
    [dict get $counts other] $::limit
}

# Final databases
set blocks {}
foreach {level name} {capture VT_CAPTURE_ODB top VT_TOP_ODB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    result setup 0 "$name is not set"
    continue
  }
  set path $::env($name)
  if {![file readable $path]} {
    result setup 0 "$name: $path is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    result setup 0 "$name: $path can't be read: $message"
    continue
  }
  dict set blocks $level [[$db getChip] getBlock]
}
if {[dict size $blocks] != 2} {
  puts "vt_share: FAIL ($failures)"
  exit 1
}

# Each level
set capture [dict get $blocks capture]
set top [dict get $blocks top]
set capture_counts [count_cells $capture]
set top_counts [count_cells $top]
foreach block [list $capture $top] counts [list $capture_counts $top_counts] {
  result [$block getName] [expr {[dict get $counts cells] > 0 && [share $counts] <= $limit}] [detail $counts]
}

# Whole unit: the top's own cells and every placed copy of the partition
set copies 0
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq [$capture getName]} {
    incr copies
  }
}
result copies [expr {$copies == 4}] "$copies instances of [$capture getName] in [$top getName], 4 expected"
set unit_counts {}
foreach key [dict keys $top_counts] {
  dict set unit_counts $key [expr {[dict get $top_counts $key] + $copies * [dict get $capture_counts $key]}]
}
result unit [expr {$copies == 4 && [share $unit_counts] <= $limit}] \
  "[detail $unit_counts], [$top getName] and $copies x [$capture getName]"

if {$failures} {
  puts "vt_share: FAIL ($failures)"
  exit 1
}
puts "vt_share: PASS"
