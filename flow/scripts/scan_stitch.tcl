# Scan chain stitching by placement
# The caller sets ::scan_chain_count and ::scan_chain_report, or SCAN_CHAIN_COUNT and SCAN_CHAIN_REPORT in
# the environment (the report goes to the flow's reports folder by default). Chains use the scan_in[k]
# and scan_out[k] ports whose output the RTL ties low.

proc scan_is_buffer {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

proc scan_input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_distance {box x y} {
  set port_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set port_y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($port_x - $x) + abs($port_y - $y)}]
}

# Place a new cell near a point, inside the core
proc scan_place {inst x y} {
  set core [[$inst getBlock] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Register that a flop's output feeds through buffers and inverters, as a synchronizer's first stage
# feeds its second. Synthesis names the second stage after the output, so it is found by its D pin.
proc scan_next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[scan_is_buffer $load]} {
        lappend nets [[$load getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$load getName]
      }
    }
  }
  return $found
}

# Clock root of a register: the net behind buffers and clock gates, where a gate that matches one of
# the domain patterns starts a clock domain of its own.
proc scan_clock_root {iterm domain_gates} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      foreach pattern $domain_gates {
        if {[string match $pattern [$inst getName]]} {
          return [$net getName]
        }
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[scan_is_buffer $inst]} {
      set net [[scan_input_pin $inst] getNet]
    } else {
      return [$net getName]
    }
  }
  return unclocked
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Settings
foreach {name variable} {count SCAN_CHAIN_COUNT report SCAN_CHAIN_REPORT} {
  if {[info exists ::scan_chain_$name]} {
    set chain_$name [set ::scan_chain_$name]
  } elseif {[info exists ::env($variable)]} {
    set chain_$name $::env($variable)
  } elseif {$name eq "report" && [info exists ::env(REPORTS_DIR)]} {
    set chain_report $::env(REPORTS_DIR)/scan_chains.rpt
  } else {
    utl::error FLW 930 "scan_stitch: set ::scan_chain_$name or $variable"
  }
}
set domain_gates {*u_ctrl_gate*}
if {[info exists ::scan_domain_gates]} {
  set domain_gates $::scan_domain_gates
}

# Chain ports
# A chain takes port k when scan_out[k] is driven, through buffers, by a tie cell. The load next to
# the tie is what the last flop of the chain will drive.
set ports {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set load $bterm
  set net [$bterm getNet]
  while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      break
    }
    if {![scan_is_buffer $inst]} {
      set driver NULL
      break
    }
    set load [scan_input_pin $inst]
    set net [$load getNet]
  }
  if {$net eq "NULL" || $driver eq "NULL"} {
    continue
  }

  set in_port [$block findBTerm "scan_in\[$index\]"]
  if {$in_port eq "NULL"} {
    utl::error FLW 931 "scan_stitch: no scan_in\[$index\]"
  }
  set in_net [$in_port getNet]
  while {[llength [$in_net getITerms]] == 1} {
    set input_buffer [[lindex [$in_net getITerms] 0] getInst]
    if {![scan_is_buffer $input_buffer]} {
      break
    }
    set in_net [[$input_buffer getFirstOutput] getNet]
  }
  if {[llength [$in_net getITerms]]} {
    utl::error FLW 932 "scan_stitch: scan_in\[$index\] already has loads"
  }
  dict set ports $index [dict create in_net $in_net in_box [$in_port getBBox] out_box [$bterm getBBox] \
    out_load $load out_tie [$driver getInst]]
}
if {[dict size $ports] != $chain_count} {
  utl::error FLW 933 "scan_stitch: [dict size $ports] free scan ports for $chain_count chains"
}

# Scan flops and their clock domains
set flops {}
set domains {}
if {![llength [$block getRows]]} {
  utl::error FLW 938 "scan_stitch: the design has no rows yet"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  set domain [scan_clock_root [$inst findITerm CLK] $domain_gates]
  dict set flops [$inst getName] $inst
  dict lappend domains $domain [$inst getName]
}
if {[dict size $domains] > $chain_count} {
  utl::error FLW 934 "scan_stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Units
# A synchronizer's first stage is shifted straight into its own second stage, so the pair travels as
# one unit and no chain can end between them.
set sync_first {*u_*sync*/stage1*}
set units {}
foreach domain [dict keys $domains] {
  set names [dict get $domains $domain]
  set seconds {}
  foreach name $names {
    if {[string match $sync_first $name]} {
      set second [scan_next_stage [dict get $flops $name]]
      if {[llength $second] != 1 || [lindex $second 0] ni $names} {
        utl::error FLW 935 "scan_stitch: $name feeds [llength $second] registers, not one second stage in $domain"
      }
      set second [lindex $second 0]
      dict set seconds $name $second
    }
  }
  set followers [dict values $seconds]
  foreach name $names {
    if {$name in $followers} {
      continue
    }
    set box [[dict get $flops $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set members [list $name]
    if {[dict exists $seconds $name]} {
      lappend members [dict get $seconds $name]
    }
    dict lappend units $domain [list $x $y $members]
  }
}

# Chains per domain
# Every domain gets one chain, and each further chain goes to the domain whose chains are longest.
set allotted [dict map {domain names} $domains {expr {1}}]
for {set extra [dict size $domains]} {$extra < $chain_count} {incr extra} {
  set longest {}
  set length 0
  dict for {domain names} $domains {
    set share [expr {double([llength $names]) / [dict get $allotted $domain]}]
    if {$share > $length} {
      set longest $domain
      set length $share
    }
  }
  dict incr allotted $longest
}

# Order and cut
# A serpentine over horizontal bands visits a domain's units; each chain is a run of equal flop count
# along it. The band height that minimizes the path is about sqrt(3 * area / units).
set pieces {}
dict for {domain domain_units} $units {
  set xs [lmap unit $domain_units {lindex $unit 0}]
  set ys [lmap unit $domain_units {lindex $unit 1}]
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x_min, $row_height)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y_min, $row_height)}]
  set band [expr {max($row_height, int(sqrt(3.0 * $width * $height / [llength $domain_units])))}]

  set keyed {}
  foreach unit $domain_units {
    lassign $unit x y
    set row [expr {($y - $y_min) / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit]
  }
  set path [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]

  set count [llength [dict get $domains $domain]]
  set domain_chains [dict get $allotted $domain]
  set piece {}
  set done 0
  set cut 1
  foreach unit $path {
    lappend piece $unit
    incr done [llength [lindex $unit 2]]
    if {$done >= round(double($cut) * $count / $domain_chains) && $cut < $domain_chains} {
      lappend pieces [list $domain $piece]
      set piece {}
      incr cut
    }
  }
  lappend pieces [list $domain $piece]
}

# Ports to chains
# Greedy on distance: the closest pair of chain and port is joined first, each chain run in the
# direction that puts its start next to scan_in.
set costs {}
for {set p 0} {$p < [llength $pieces]} {incr p} {
  set piece [lindex $pieces $p 1]
  lassign [lindex $piece 0] first_x first_y
  lassign [lindex $piece end] last_x last_y
  dict for {index port} $ports {
    set in_box [dict get $port in_box]
    set out_box [dict get $port out_box]
    set forward [expr {[scan_distance $in_box $first_x $first_y] + [scan_distance $out_box $last_x $last_y]}]
    set reverse [expr {[scan_distance $in_box $last_x $last_y] + [scan_distance $out_box $first_x $first_y]}]
    lappend costs [list [expr {min($forward, $reverse)}] $p $index [expr {$reverse < $forward}]]
  }
}
set chains {}
set used_pieces {}
foreach entry [lsort -integer -index 0 $costs] {
  lassign $entry cost p index reverse
  if {$p in $used_pieces || [dict exists $chains $index]} {
    continue
  }
  lappend used_pieces $p
  lassign [lindex $pieces $p] domain piece
  if {$reverse} {
    set piece [lreverse $piece]
  }
  set members {}
  foreach unit $piece {
    lappend members {*}[lindex $unit 2]
  }
  dict set chains $index [list $domain $members]
}

# Stitch
set ties {}
set report {}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] domain members
  set port [dict get $ports $index]
  set net [dict get $port in_net]

  # Port buffer
  # Ports were buffered before the chains existed, so a scan input without loads then got none.
  if {[llength [$net getBTerms]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_in_buffer_$index"]
    set buffered [odb::dbNet_create $block "scan_in_buffer_${index}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [dict get $port in_box]
    scan_place $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    set net $buffered
  }
  set wire 0
  set previous {}
  foreach name $members {
    set inst [dict get $flops $name]
    set scan_in [$inst findITerm SI]
    set old_net [$scan_in getNet]
    if {$old_net ne "NULL"} {
      if {[$old_net getFirstOutput] ne "NULL"} {
        dict set ties [[[$old_net getFirstOutput] getInst] getName] 1
      }
      if {[$old_net getSigType] eq "TIEOFF"} {
        $old_net setDoNotTouch 0
      }
      $scan_in disconnect
    }
    $scan_in connect $net

    set box [$inst getBBox]
    if {$previous ne ""} {
      set wire [expr {$wire + abs([$box xMin] - [$previous xMin]) + abs([$box yMin] - [$previous yMin])}]
    }
    set previous $box

    set scan_out [$inst findITerm QN]
    set net [$scan_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "${name}_scan_out"]
      $scan_out connect $net
    }
  }

  # Last flop to scan_out, in place of the tie
  # A port that the tie drives directly gets a buffer of its own at the port, so that the port keeps its
  # net and the flop's functional net takes one more load only.
  set load [dict get $port out_load]
  set tie [dict get $port out_tie]
  dict set ties [$tie getName] 1
  if {[string match *dbBTerm* $load]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$index"]
    set port_net [$load getNet]
    [$tie getFirstOutput] disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [dict get $port out_box]
    scan_place $buffer [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    $load disconnect
    $load connect $net
  }

  lappend report [format "%-6d %-6d %-8d %-24s %10.1f  %s  %s" $index [llength $members] \
    [llength [lsearch -all -glob $members $sync_first]] $domain [expr {double($wire) / $dbu}] \
    [string map {\\ ""} [lindex $members 0]] [string map {\\ ""} [lindex $members end]]]
}

# Scan enable tree
# Runs of flops along the chains share a buffer at their centre, runs of those buffers share a stronger
# one, and so on up to the buffer that the swap put behind scan_en.
set enable_net [$block findNet scan_enable_flops]
if {$enable_net eq "NULL"} {
  utl::error FLW 939 "scan_stitch: no scan_enable_flops net from the flop swap"
}
$enable_net setDoNotTouch 0
$enable_net setSigType SIGNAL
set loads {}
foreach index [lsort -integer [dict keys $chains]] {
  foreach name [lindex [dict get $chains $index] 1] {
    lappend loads [[dict get $flops $name] findITerm SE]
  }
}
set fanout 16
set level 0
set tree 0
while {[llength $loads] > $fanout} {
  incr level
  set inputs {}
  for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set name "scan_enable_${level}_[llength $inputs]"
    set cell [expr {$level == 1 ? "BUFx4f_ASAP7_75t_R" : "BUFx12f_ASAP7_75t_R"}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    # Verilog keeps instances and nets in one name space
    set net [odb::dbNet_create $block ${name}_net]
    set x 0
    set y 0
    set group [lrange $loads $first [expr {$first + $fanout - 1}]]
    foreach iterm $group {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    scan_place $buffer [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]
    lappend inputs [$buffer findITerm A]
  }
  incr tree [llength $inputs]
  set loads $inputs
}

# Unused ties
set removed 0
foreach name [dict keys $ties] {
  set tie [$block findInst $name]
  set tie_net [[$tie getFirstOutput] getNet]
  if {$tie_net eq "NULL"} {
    odb::dbInst_destroy $tie
    incr removed
  } elseif {[llength [$tie_net getITerms]] == 1 && ![llength [$tie_net getBTerms]]} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
    incr removed
  }
}
global_connect

set waiting 0
foreach name [dict keys $flops] {
  set net [[[dict get $flops $name] findITerm SI] getNet]
  if {$net eq "NULL" || [$net getSigType] eq "TIEOFF"} {
    incr waiting
  }
}
if {$waiting} {
  utl::error FLW 936 "scan_stitch: $waiting scan flops left out of the chains"
}

# Chain report
set file [open $chain_report w]
puts $file [format "%-6s %-6s %-8s %-24s %10s  %s  %s" chain flops syncs domain "wire (um)" first last]
puts $file [join $report \n]
close $file
utl::info FLW 937 "scan_stitch: [dict size $flops] flops in $chain_count chains, $tree scan enable buffers in $level levels, $removed tie cells removed, report in $chain_report"
puts [join $report \n]
