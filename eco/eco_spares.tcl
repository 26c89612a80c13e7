# Spare groups for later metal-only changes. Expects a loaded block with fillers removed and the start cells LOCKED; spare_pitch, spare_reach (um) and spare_flops (1 or 0) may be set first.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Group contents
# One tie cell holds every input of its group low.
set group_cells {
  tie     TIELOx1_ASAP7_75t_R
  aoi22   AOI22x1_ASAP7_75t_R
  oai22   OAI22x1_ASAP7_75t_R
  nand2_0 NAND2x1_ASAP7_75t_R
  nand2_1 NAND2x1_ASAP7_75t_R
  nor2_0  NOR2x1_ASAP7_75t_R
  nor2_1  NOR2x1_ASAP7_75t_R
  buf     BUFx2_ASAP7_75t_R
  inv_0   INVx1_ASAP7_75t_R
  inv_1   INVx1_ASAP7_75t_R
}

# Spare flop
# With spare_flops set, each group also gets the scan flop that scan_replace.tcl puts in, so that a fix
# can stitch it into a chain in metal. It is off by default, because scripts/scan_chains.tcl and
# scripts/scan_shift.py take every scan flop for a chain stage. The flop gets no dont_touch, since the
# tree builder stops on a dont_touch flop (ODB-0370).
if {[info exists spare_flops] && $spare_flops} {
  dict set group_cells flop SDFHx1_ASAP7_75t_L
}
dict for {role master_name} $group_cells {
  if {[$db findMaster $master_name] eq "NULL"} {
    utl::error FLW 930 "eco_spares: master $master_name is not loaded"
  }
}
if {[llength [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] spare_g*]]} {
  utl::error FLW 931 "eco_spares: the block already has spare cells"
}

# Rows
# The procs below share these with the script, which may itself be sourced inside a proc.
global spare_rows spare_occupied spare_rows_bottom spare_row_height spare_macros
# Every row of the kit is one site high, so a row is found by its index from the lowest row.
set rows [$block getRows]
set spare_row_height [[[lindex $rows 0] getSite] getHeight]
set site_width [[[lindex $rows 0] getSite] getWidth]
set spare_rows_bottom [tcl::mathfunc::min {*}[lmap row $rows {[$row getBBox] yMin}]]
set spare_rows {}
foreach row $rows {
  if {[[$row getSite] getHeight] != $spare_row_height || [[$row getSite] getWidth] != $site_width} {
    utl::error FLW 932 "eco_spares: row [$row getName] has another site"
  }
  set box [$row getBBox]
  set index [expr {([$box yMin] - $spare_rows_bottom) / $spare_row_height}]
  dict lappend spare_rows $index [list [$box xMin] [$box xMax] [$row getOrient]]
}

# Occupied stretches of each row
# Placement blockages are left to the placer. The rows are already cut back under hard ones, and soft
# ones (the channels beside the outer banks at the top) allow spares.
set spare_occupied {}
set spare_macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend spare_macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set first [expr {max(0, ([$box yMin] - $spare_rows_bottom) / $spare_row_height)}]
  set last [expr {([$box yMax] - $spare_rows_bottom - 1) / $spare_row_height}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend spare_occupied $index [list [$box xMin] [$box xMax]]
  }
}

# Free stretches of the rows inside a window, each as {index x1 x2 segment_x0 orientation}
proc free_stretches {x1 y1 x2 y2} {
  global spare_rows spare_occupied spare_rows_bottom spare_row_height
  set stretches {}
  set first [expr {max(0, int(ceil(double($y1 - $spare_rows_bottom) / $spare_row_height)))}]
  set last [expr {($y2 - $spare_rows_bottom) / $spare_row_height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $spare_rows $index]} continue
    set taken {}
    if {[dict exists $spare_occupied $index]} {
      foreach span [dict get $spare_occupied $index] {
        lassign $span left right
        if {$right > $x1 && $left < $x2} { lappend taken $span }
      }
    }
    set taken [lsort -integer -index 0 $taken]
    foreach segment [dict get $spare_rows $index] {
      lassign $segment segment_left segment_right orientation
      set cursor [expr {max($x1, $segment_left)}]
      set end [expr {min($x2, $segment_right)}]
      foreach span $taken {
        lassign $span left right
        if {$left > $cursor} {
          lappend stretches [list $index $cursor [expr {min($left, $end)}] $segment_left $orientation]
        }
        set cursor [expr {max($cursor, $right)}]
        if {$cursor >= $end} break
      }
      if {$cursor < $end} {
        lappend stretches [list $index $cursor $end $segment_left $orientation]
      }
    }
  }
  return $stretches
}

# Standard-cell area of a box, sampled every micron: rows that no macro covers
proc row_area_samples {x1 y1 x2 y2} {
  global spare_rows spare_rows_bottom spare_row_height spare_macros
  set samples {}
  set step [[ord::get_db_block] getDefUnits]
  for {set y [expr {$y1 + $step / 2}]} {$y < $y2} {incr y $step} {
    set index [expr {($y - $spare_rows_bottom) / $spare_row_height}]
    if {$y < $spare_rows_bottom || ![dict exists $spare_rows $index]} continue
    for {set x [expr {$x1 + $step / 2}]} {$x < $x2} {incr x $step} {
      set inside 0
      foreach segment [dict get $spare_rows $index] {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} { set inside 1; break }
      }
      if {!$inside} continue
      foreach box $spare_macros {
        lassign $box left bottom right top
        if {$x >= $left && $x < $right && $y >= $bottom && $y < $top} { set inside 0; break }
      }
      if {$inside} { lappend samples [list $x $y] }
    }
  }
  return $samples
}

# Grid
# The core is cut into equal tiles of at most spare_pitch on a side, and every tile with standard-cell
# rows gets one group, aimed at the row point nearest the centroid of its rows.
if {![info exists spare_pitch]} {
  set spare_pitch 35.0
}
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $dbu / $spare_pitch))}]
set tiers [expr {int(ceil(double([$core dy]) / $dbu / $spare_pitch))}]
set tile_width [expr {double([$core dx]) / $columns}]
set tile_height [expr {double([$core dy]) / $tiers}]
set targets {}
for {set tier 0} {$tier < $tiers} {incr tier} {
  for {set column 0} {$column < $columns} {incr column} {
    set x1 [expr {[$core xMin] + round($column * $tile_width)}]
    set y1 [expr {[$core yMin] + round($tier * $tile_height)}]
    set x2 [expr {[$core xMin] + round(($column + 1) * $tile_width)}]
    set y2 [expr {[$core yMin] + round(($tier + 1) * $tile_height)}]
    set samples [row_area_samples $x1 $y1 $x2 $y2]
    if {![llength $samples]} continue
    set sum_x 0
    set sum_y 0
    foreach sample $samples {
      incr sum_x [lindex $sample 0]
      incr sum_y [lindex $sample 1]
    }
    set mean_x [expr {$sum_x / [llength $samples]}]
    set mean_y [expr {$sum_y / [llength $samples]}]
    set best ""
    foreach sample $samples {
      set distance [expr {abs([lindex $sample 0] - $mean_x) + abs([lindex $sample 1] - $mean_y)}]
      if {$best eq "" || $distance < $best} {
        set best $distance
        set target $sample
      }
    }
    lappend targets $target
  }
}

# Corners left by macros
# Where a macro cuts a tile, part of its rows can lie beyond the reach of the group aimed at the
# centroid (at the top, the south strip under the FIFO). A group is added at the farthest row point
# until every point is within spare_reach less 4 um, which leaves room for the spread of a group.
if {![info exists spare_reach]} {
  set spare_reach 40.0
}
set samples [row_area_samples [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set distances {}
foreach sample $samples {
  lassign $sample x y
  set nearest ""
  foreach target $targets {
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
  }
  lappend distances $nearest
}
set added 0
while {[llength $samples]} {
  set farthest [tcl::mathfunc::max {*}$distances]
  if {$farthest ne "" && $farthest <= ($spare_reach - 4.0) * $dbu} break
  set target [lindex $samples [lsearch -exact $distances $farthest]]
  lappend targets $target
  incr added
  lassign $target target_x target_y
  set distances [lmap sample $samples distance $distances {
    expr {min($distance eq "" ? 1e12 : $distance, abs([lindex $sample 0] - $target_x) + abs([lindex $sample 1] - $target_y))}
  }]
}

# Placement
# Each cell takes the free stretch nearest its group's target, with two empty sites on either side.
# Neighbours of a new cell lost pin access in earlier ECOs on these databases (DRT-1231), and the gap
# keeps their M1 pins as the router found them.
set margin [expr {2 * $site_width}]
set tie_master [$db findMaster [dict get $group_cells tie]]
set group 0
set spare_area 0.0
set spares {}
set tie_nets {}
foreach target $targets {
  lassign $target target_x target_y
  set cells {}
  dict for {role master_name} $group_cells {
    set master [$db findMaster $master_name]
    set inst [odb::dbInst_create $block $master spare_g${group}_$role]
    lappend cells $inst
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set reach [expr {8 * $dbu}]
  set placed {}
  while {[llength $placed] < [llength $cells]} {
    if {$reach > 64 * $dbu} {
      utl::error FLW 933 "eco_spares: no room for group $group near ([expr {$target_x / $dbu}], [expr {$target_y / $dbu}]) um"
    }
    set stretches [free_stretches [expr {$target_x - $reach}] [expr {$target_y - $reach}] \
      [expr {$target_x + $reach}] [expr {$target_y + $reach}]]
    set placed {}
    set choices {}
    foreach inst $cells {
      set width [[$inst getMaster] getWidth]
      set best ""
      set best_index -1
      for {set position 0} {$position < [llength $stretches]} {incr position} {
        lassign [lindex $stretches $position] index left right segment_left orientation
        set low [expr {$left + $margin}]
        set high [expr {$right - $margin - $width}]
        if {$high < $low} continue
        set x [expr {min(max($target_x - $width / 2, $low), $high)}]
        set x [expr {$segment_left + (($x - $segment_left + $site_width - 1) / $site_width) * $site_width}]
        if {$x > $high} continue
        set y [expr {$spare_rows_bottom + $index * $spare_row_height}]
        set cost [expr {abs($x + $width / 2 - $target_x) + abs($y + $spare_row_height / 2 - $target_y)}]
        if {$best eq "" || $cost < $best} {
          set best $cost
          set best_index $position
          set choice [list $x $y $orientation $index]
        }
      }
      if {$best_index < 0} break
      lassign [lindex $stretches $best_index] index left right segment_left orientation
      lassign $choice x
      set stretches [lreplace $stretches $best_index $best_index \
        [list $index $left $x $segment_left $orientation] \
        [list $index [expr {$x + $width}] $right $segment_left $orientation]]
      lappend placed $inst
      lappend choices $choice
    }
    set reach [expr {$reach * 2}]
  }
  foreach inst $cells choice $choices {
    lassign $choice x y orientation index
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict lappend spare_occupied $index [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
  }

  # Tie net
  set tie [lindex $cells 0]
  set tie_net [odb::dbNet_create $block spare_g${group}_tie_lo]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { $iterm connect $tie_net }
  }
  foreach inst [lrange $cells 1 end] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} { $iterm connect $tie_net }
    }
  }
  lappend spares {*}$cells
  lappend tie_nets $tie_net
  incr group
}

# Supplies, then dont_touch
# global_connect skips dont_touch cells (ODB-0383), so the supplies are joined first.
global_connect
foreach inst $spares {
  if {![string match *_flop [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

utl::info FLW 934 [format "eco_spares: %d groups of %d cells, %d cells, %.2f um2, on %d x %d tiles of %.1f x %.1f um and %d more in macro corners" \
  $group [dict size $group_cells] [expr {$group * [dict size $group_cells]}] $spare_area \
  $columns $tiers [expr {$tile_width / $dbu}] [expr {$tile_height / $dbu}] $added]
