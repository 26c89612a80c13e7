# Scan chains in clock-leaf order, after the clock tree and ahead of its timing repair
# A shift hop between two leaves of the tree sees their skew, and between the gated trees of two
# sources that was enough for most hops to need a hold buffer. Each chain keeps its flops and its ends,
# and visits them one leaf net at a time: leaves by nearest neighbour from the chain's scan input,
# flops within a leaf likewise. A synchronizer's first stage stays in front of its second stage.

proc reorder_is_buffer {inst} {
  if {[[$inst getMaster] isBlock]} { return 0 }
  return [regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]
}

proc reorder_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc reorder_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { return $iterm }
  }
  return ""
}

proc reorder_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Scan input of the next flop on a net, or an empty string
proc reorder_next {net} {
  set found ""
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm isInputSignal]} {
      if {$found ne ""} {
        utl::error FLW 950 "scan_reorder: [$net getName] feeds two scan inputs"
      }
      set found $iterm
    }
  }
  return $found
}

# Scan input reached from a net, straight or through buffers that serve only that hop (the flow
# buffers long hops). Returns the scan input and those buffers, or an empty list.
proc reorder_follow {net {depth 0}} {
  set si [reorder_next $net]
  if {$si ne ""} { return [list $si {}] }
  if {$depth > 20} { return {} }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![reorder_is_buffer [$iterm getInst]]} continue
    set inst [$iterm getInst]
    set out [[reorder_output $inst] getNet]
    if {$out eq "NULL" || [llength [$out getITerms]] != 2 || [llength [$out getBTerms]]} continue
    set found [reorder_follow $out [expr {$depth + 1}]]
    if {[llength $found]} {
      return [list [lindex $found 0] [concat [list $inst] [lindex $found 1]]]
    }
  }
  return {}
}

# Units in visiting order: nearest unfinished unit of the nearest unfinished leaf
proc reorder_path {units start_x start_y} {
  set leaves [dict create]
  foreach unit $units {
    dict lappend leaves [lindex $unit 0] $unit
  }
  set x $start_x
  set y $start_y
  set path {}
  while {[dict size $leaves]} {
    set best ""
    set best_distance 0
    dict for {leaf members} $leaves {
      set sum_x 0.0
      set sum_y 0.0
      foreach unit $members {
        set sum_x [expr {$sum_x + [lindex $unit 1]}]
        set sum_y [expr {$sum_y + [lindex $unit 2]}]
      }
      set distance [expr {abs($sum_x / [llength $members] - $x) + abs($sum_y / [llength $members] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    set members [dict get $leaves $best]
    dict unset leaves $best
    while {[llength $members]} {
      set pick 0
      set pick_distance ""
      for {set i 0} {$i < [llength $members]} {incr i} {
        lassign [lindex $members $i] - unit_x unit_y
        set distance [expr {abs($unit_x - $x) + abs($unit_y - $y)}]
        if {$pick_distance eq "" || $distance < $pick_distance} {
          set pick $i
          set pick_distance $distance
        }
      }
      set unit [lindex $members $pick]
      set members [lreplace $members $pick $pick]
      lappend path $unit
      lassign $unit - x y
    }
  }
  return $path
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set sync_first {*u_*sync*/stage1*}

set reordered 0
set removed_buffers 0
set total_before 0
set total_after 0
set hops_before 0
set hops_after 0
set all_hop_buffers {}

# The hop buffers of every chain go first, through the resizer, so that the hierarchical netlist loses their
# pins too (destroyed in the database, they left module pins on which repair_design crashed). The resizer
# wants the parasitics as estimated, so no chain may have changed yet.
foreach phase {collect reorder} {
  if {$phase eq "reorder" && [llength $all_hop_buffers]} {
    set hop_names [lmap inst $all_hop_buffers {$inst getName}]
    set hop_cells [get_cells $hop_names]
    # With no instance that matches, remove_buffers strips every buffer of the design, the clock tree's too
    if {[llength $hop_cells] != [llength $hop_names]} {
      utl::error FLW 954 "scan_reorder: [llength $hop_cells] of [llength $hop_names] hop buffers found by name"
    }
    remove_buffers {*}$hop_cells
    foreach name $hop_names {
      if {[$block findInst $name] eq "NULL"} {
        incr removed_buffers
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue

    # Chain start: the scan input net behind the port's buffers
    set net [$bterm getNet]
    set start_si ""
    while {$net ne "NULL"} {
      set start_si [reorder_next $net]
      if {$start_si ne ""} break
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [reorder_is_buffer [$iterm getInst]]} { set next [$iterm getInst] }
      }
      if {$next eq ""} break
      set net [[reorder_output $next] getNet]
    }
    if {$start_si eq ""} continue
    set start_net $net

    # Members in their present order, up to the load that leads to scan_out
    set members {}
    set hop_buffers {}
    set si $start_si
    while {$si ne ""} {
      set inst [$si getInst]
      lappend members $inst
      set qn [[$inst findITerm QN] getNet]
      if {$qn eq "NULL"} break
      set found [reorder_follow $qn]
      if {![llength $found]} break
      lassign $found si buffers
      lappend hop_buffers {*}$buffers
    }
    if {$phase eq "collect"} {
      lappend all_hop_buffers {*}$hop_buffers
      continue
    }
    if {[llength $hop_buffers]} {
      utl::warn FLW 953 "scan_reorder: chain $index keeps its order, since [llength $hop_buffers] hop buffers were not removed"
      continue
    }
    # Chain end: the input of the first buffer, walking back from scan_out[k], whose input net is shared
    # (the last flop's QN, or a repair buffer's output that also drives logic). Only the buffers behind
    # it serve the scan output alone, so only that input may move to the new last flop.
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$out_port eq "NULL"} {
      utl::error FLW 951 "scan_reorder: no scan_out\[$index\]"
    }
    set end_load ""
    set net [$out_port getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![reorder_is_buffer [$driver getInst]]} break
      set input [reorder_input [$driver getInst]]
      if {$input eq ""} break
      set end_load $input
      set net [$input getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    }
    set end_net [[[lindex $members end] findITerm QN] getNet]
    if {$end_load eq "" || [$end_load getNet] eq "NULL"} {
      utl::error FLW 951 "scan_reorder: chain $index does not end on a buffer of scan_out\[$index\]"
    }
    # The walk must come back to the present last flop, or the chain is not the one that was read
    set walk [$end_load getNet]
    while {$walk ne $end_net} {
      set driver [$walk getFirstOutput]
      if {$driver eq "NULL" || ![reorder_is_buffer [$driver getInst]]} {
        utl::error FLW 953 "scan_reorder: scan_out\[$index\] is not reached from the chain's last flop [[lindex $members end] getName]"
      }
      set walk [[reorder_input [$driver getInst]] getNet]
    }

    # Units keyed by the leaf net of their clock pin
    set units {}
    for {set i 0} {$i < [llength $members]} {incr i} {
      set inst [lindex $members $i]
      set unit [list $inst]
      if {[string match $sync_first [$inst getName]] && $i + 1 < [llength $members]} {
        incr i
        lappend unit [lindex $members $i]
      }
      lassign [reorder_center $inst] x y
      set leaf [[[$inst findITerm CLK] getNet] getName]
      lappend units [list $leaf $x $y $unit]
    }

    # Wire and leaf changes along the chain, before and after
    set previous_leaf ""
    set previous ""
    foreach unit $units {
      if {$previous ne ""} {
        set total_before [expr {$total_before + abs([lindex $unit 1] - [lindex $previous 1]) + abs([lindex $unit 2] - [lindex $previous 2])}]
        if {[lindex $unit 0] ne [lindex $previous 0]} { incr hops_before }
      }
      set previous $unit
    }

    lassign [reorder_center [$start_si getInst]] start_x start_y
    set path [reorder_path $units $start_x $start_y]
    set previous ""
    foreach unit $path {
      if {$previous ne ""} {
        set total_after [expr {$total_after + abs([lindex $unit 1] - [lindex $previous 1]) + abs([lindex $unit 2] - [lindex $previous 2])}]
        if {[lindex $unit 0] ne [lindex $previous 0]} { incr hops_after }
      }
      set previous $unit
    }

    # Stitch again
    foreach inst $members {
      [$inst findITerm SI] disconnect
    }
    $end_load disconnect
    set net $start_net
    foreach unit $path {
      foreach inst [lindex $unit 3] {
        [$inst findITerm SI] connect $net
        set qn [$inst findITerm QN]
        if {[$qn getNet] eq "NULL"} {
          $qn connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
        }
        set net [$qn getNet]
      }
    }
    $end_load connect $net
    incr reordered
  }
}
utl::info FLW 952 [format "scan_reorder: %d chains, %d hop buffers removed, wire %.0f um before and %.0f um after, leaf changes %d before and %d after" \
  $reordered $removed_buffers [expr {double($total_before) / $dbu}] [expr {double($total_after) / $dbu}] $hops_before $hops_after]
