# Holds a placed capture partition and its flow settings to the floorplan and scan targets
# Usage: CHECK_ODB=placed.odb CHECK_CONFIG=flow/dmc_capture/config.mk openroad -exit scripts/check_floorplan.tcl
# Exits with 1 when a check fails or can't run.

set failures 0

proc result {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-6s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

foreach name {CHECK_ODB CHECK_CONFIG FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL   setup        $name is not set"
    exit 1
  }
}

# Flow settings, as the flow itself resolves them
set keys {MAX_ROUTING_LAYER DIE_AREA CORE_AREA}
if {[catch {
  exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile DESIGN_CONFIG=$::env(CHECK_CONFIG) \
    {*}[lmap key $keys {string cat print- $key}] 2>@1
} output]} {
  puts "FAIL   setup        the flow settings can't be read:\n$output"
  exit 1
}
set settings {}
foreach line [split $output \n] {
  if {[regexp {^(\w+): (.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
foreach key $keys {
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    puts "FAIL   setup        $key is not set in $::env(CHECK_CONFIG)"
    exit 1
  }
}

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {([$die yMax] - [$die yMin]) / $dbu}]

# Routing layers: signals and supply pins stay on M6 and below
set top_level [[$tech findLayer M6] getRoutingLevel]
set max_layer [$tech findLayer [dict get $settings MAX_ROUTING_LAYER]]
result layers [expr {$max_layer ne "NULL" && [$max_layer getRoutingLevel] <= $top_level}] \
  "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER], at most M6"

set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      if {[[$wire getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$net getName]
      }
    }
  }
}
result db_layers [expr {![llength $high]}] \
  "[llength [lsort -unique $high]] ports or supply nets above M6 [lrange [lsort -unique $high] 0 4]"

# Outline: about 1.3:1, taller than wide, within 0.05
set aspect [expr {$die_height / $die_width}]
result aspect [expr {abs($aspect - 1.3) <= 0.05}] \
  [format "%.1f x %.1f um, height / width %.3f (1.30 +- 0.05)" $die_width $die_height $aspect]

# The outline is fixed at the specification's (Floorplan): 100.326 x 129.224 um with a 2 um core margin
proc same_box {text want} {
  if {[llength $text] != 4} {
    return 0
  }
  foreach have $text value $want {
    if {![string is double -strict $have] || abs($have - $value) > 1e-6} {
      return 0
    }
  }
  return 1
}
result outline_set [same_box [dict get $settings DIE_AREA] {0 0 100.326 129.224}] \
  "DIE_AREA [dict get $settings DIE_AREA] (0 0 100.326 129.224)"
result core_set [same_box [dict get $settings CORE_AREA] {2 2 98.326 127.224}] \
  "CORE_AREA [dict get $settings CORE_AREA] (2 2 98.326 127.224)"
result outline [expr {abs($die_width - 100.326) < 0.001 && abs($die_height - 129.224) < 0.001}] \
  [format "die %.3f x %.3f um in the database" $die_width $die_height]

# Utilization: port buffers, placement repair and scan flops may take a placed partition up to 60%.
set cell_area 0.0
set std_cells 0
set slvt_cells 0
set scan_flops 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    lappend macros $inst
    continue
  }
  incr std_cells
  if {[string match *_SL [$master getName]]} {
    incr slvt_cells
  }
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
}
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $cell_area / $core_area}]
result utilization [expr {$utilization >= 50.0 && $utilization <= 60.0}] \
  [format "%.1f%% of the core (%.0f of %.0f um2), 50 to 60%%" $utilization $cell_area $core_area]

# SLVT share
set slvt [expr {$std_cells ? 100.0 * $slvt_cells / $std_cells : 0.0}]
result slvt [expr {$std_cells > 0 && $slvt <= 32.0}] \
  [format "%.1f%% of %d cells, at most 32%%" $slvt $std_cells]

# Ring macros: stacked against the inner (east) edge from the top, pin edge facing west
# Edge of the instance that its signal pins lie on, from the placed pin shapes
proc pin_side {inst dbu} {
  set box [$inst getBBox]
  set xmin 1e12
  set xmax -1e12
  set ymin 1e12
  set ymax -1e12
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set xmin [expr {min($xmin, [$pin xMin])}]
    set xmax [expr {max($xmax, [$pin xMax])}]
    set ymin [expr {min($ymin, [$pin yMin])}]
    set ymax [expr {max($ymax, [$pin yMax])}]
  }
  set margin [expr {0.5 * $dbu}]
  if {$xmax - [$box xMin] <= $margin} {
    return west
  } elseif {[$box xMax] - $xmin <= $margin} {
    return east
  } elseif {$ymax - [$box yMin] <= $margin} {
    return south
  } elseif {[$box yMax] - $ymin <= $margin} {
    return north
  }
  return mixed
}

result macro_count [expr {[llength $macros] == 3}] "[llength $macros] ring macros, 3 expected"
set core_right [expr {[$core xMax] / $dbu}]
set core_top [expr {[$core yMax] / $dbu}]
set lowest $core_top
set boxes {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [pin_side $inst $dbu]
  result macro_pins [expr {$side eq "west"}] "$name [$inst getOrient], pins face $side (west expected)"
  result macro_top [expr {$core_top - [$box yMax] / $dbu <= 2.5}] \
    [format "%s top at %.2f um, core top %.2f (within 2.5)" $name [expr {[$box yMax] / $dbu}] $core_top]
  set lowest [expr {min($lowest, [$box yMin] / $dbu)}]
  lappend boxes [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] $name]
}
set boxes [lsort -real -index 0 $boxes]
if {[llength $boxes]} {
  set right [lindex $boxes end 1]
  result macro_edge [expr {$core_right - $right <= 1.0}] \
    [format "east macro ends %.2f um from the core's east edge (at most 1)" [expr {$core_right - $right}]]
}
for {set i 1} {$i < [llength $boxes]} {incr i} {
  set gap [expr {[lindex $boxes $i 0] - [lindex $boxes [expr {$i - 1}] 1]}]
  result channel [expr {$gap >= 5.0}] \
    [format "%.2f um in front of %s (at least 5 for the pin channel)" $gap [lindex $boxes $i 2]]
}

# Macros are fixed inside the core, on the manufacturing grid, and clear of each other
set grid [$tech getManufacturingGrid]
set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] &&
                    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  lassign [$inst getOrigin] x y
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  if {!$inside || !$on_grid || ![$inst isFixed]} {
    lappend illegal "[$inst getName] ([$inst getPlacementStatus])"
  }
  foreach other $macros {
    set obox [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend illegal "[$inst getName] overlaps [$other getName]"
    }
  }
}
result macro_legal [expr {![llength $illegal]}] "[llength $illegal] faults [lrange $illegal 0 3]"

# Supplies: every cell's supply pins are on a net
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supplies [expr {![llength $open_supplies]}] \
  "[llength $open_supplies] supply pins on no net [lrange $open_supplies 0 3]"

# Pin sides: drop sources and scan chains on the west edge, all else on the east edge below the macros,
# and the clock at the middle of the east edge
set misplaced {}
set wrong_layer {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {![llength $bpins]} {
    lappend misplaced "$name (not placed)"
    continue
  }
  incr pin_count
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M4 M6}} {
    lappend wrong_layer "$name $layer"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set west [expr {$x - [$die xMin] / $dbu < 0.5}]
  set east [expr {[$die xMax] / $dbu - $x < 0.5}]
  if {[regexp {^(ing_|adm_|egr_|scan_in|scan_out)} $name]} {
    set ok $west
  } elseif {$name eq "core_clk"} {
    set ok [expr {$east && abs($y - ([$die yMin] + [$die yMax]) / 2.0 / $dbu) <= 1.0}]
  } else {
    set ok [expr {$east && $y < $lowest}]
  }
  if {!$ok} {
    lappend misplaced [format "%s (%.2f, %.2f)" $name $x $y]
  }
}
result pin_sides [expr {![llength $misplaced]}] \
  "$pin_count ports, [llength $misplaced] off their edge [lrange $misplaced 0 4]"
result pin_layers [expr {![llength $wrong_layer]}] \
  "[llength $wrong_layer] ports off M4 and M6 [lrange $wrong_layer 0 4]"

# Scan chains: 8 per partition, each from its scan_in bit to its scan_out bit
if {!$scan_flops} {
  puts [format "%-6s %-12s %s" NOTE chains "no scan flops in this database yet, chains not counted"]
} else {
  set chains 0
  for {set i 0} {$i < 8} {incr i} {
    set scan_in [$block findBTerm "scan_in\[$i\]"]
    set scan_out [$block findBTerm "scan_out\[$i\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      continue
    }
    set loads 0
    set in_net [$scan_in getNet]
    if {$in_net ne "NULL"} {
      set loads [llength [$in_net getITerms]]
    }
    set out_net [$scan_out getNet]
    if {$loads && $out_net ne "NULL" && [llength [$out_net getITerms]]} {
      incr chains
    }
  }
  result chains [expr {$chains == 8}] "$chains of 8 chains joined to both ports ($scan_flops scan flops)"
}

if {$failures} {
  puts "check_floorplan: FAIL ($failures)"
  exit 1
}
puts "check_floorplan: PASS"
