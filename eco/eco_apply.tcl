# Functional ECO on a routed database: the plan's cells and registers go in, changed registers are
# rewired, dead gates go out, and the new cells are placed and repaired with every start cell fixed.
# Run through the flow's environment (make's run target) with ECO_START_ODB, ECO_START_SPEF, ECO_PLAN,
# ECO_OUT_ODB and ECO_NETS (the nets to route, written here), and the route step's variables
# (eco/eco_route.tcl).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
read_db $::env(ECO_START_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
read_sdc $::env(DMC_FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
report_worst_slack -max
report_worst_slack -min

source $::env(ECO_PLAN)

# The incremental global route opens before the first edit, so that it takes up every net that the ECO
# makes or changes. Opened in a later session it gave no guide to the nets made here (3,691 nets left
# open in the first try).
source $::env(PLATFORM_DIR)/fastroute.tcl
global_route -start_incremental

# Start state
set start_insts [dict create]
foreach inst [$block getInsts] {
  dict set start_insts [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set start_nets [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 960 "eco_apply: no master $name"
  }
  return $master
}

# Nets of the plan: a routed net by its name, or a new one with the ECO's prefix
proc eco_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {![string match "$::eco_prefix*" $name]} {
    utl::error FLW 961 "eco_apply: net $name is not in the database"
  }
  return [odb::dbNet_create $block $name]
}

proc eco_connect {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 962 "eco_apply: [$inst getName] has no pin $pin"
  }
  $iterm connect [eco_net $net_name]
}

proc eco_is_buffer {inst} {
  return [regexp {^(BUF|HB\d)} [[$inst getMaster] getName]]
}

# Port buffers
# A port that 1.0 left unread has no buffer, and sign-off wants one at every switching port.
set port_buffers {}
foreach entry $eco_port_buffers {
  lassign $entry port_name net_name
  set bterm [$block findBTerm $port_name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 963 "eco_apply: no port $port_name"
  }
  set name "${eco_prefix}input_[regsub -all {[^A-Za-z0-9]+} $port_name _]"
  set buffer [odb::dbInst_create $block [eco_master BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect [$bterm getNet]
  eco_connect $buffer Y $net_name
  lappend port_buffers $buffer
}

# New registers
# Scan flops of the family that the flow swaps in (SDFH, QN only), on their sibling's leaf clock net
# and scan enable net
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name master d_net qn_net sibling_name
  if {![regexp {^DFFHQN(x\d+)_(ASAP7_75t_\w+)$} $master -> drive flavour]} {
    utl::error FLW 964 "eco_apply: new register $name is a $master, not a DFFHQN flop"
  }
  set sibling [$block findInst $sibling_name]
  if {$sibling eq "NULL"} {
    utl::error FLW 965 "eco_apply: no sibling $sibling_name for $name"
  }
  set inst [odb::dbInst_create $block [eco_master SDFH${drive}_$flavour] $name]
  eco_connect $inst D $d_net
  eco_connect $inst QN $qn_net
  [$inst findITerm CLK] connect [[$sibling findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$sibling findITerm SE] getNet]
  lappend new_registers [list $inst $sibling]
}

# Cone cells
set new_cells {}
foreach entry $eco_cells {
  lassign $entry name master connections
  set inst [odb::dbInst_create $block [eco_master $master] $name]
  foreach {pin net_name} $connections {
    eco_connect $inst $pin $net_name
  }
  lappend new_cells $inst
}

# Rewired pins
set old_nets {}
set rewired 0
foreach entry $eco_rewire {
  lassign $entry inst_name pin net_name patched_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 966 "eco_apply: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect [eco_net $net_name]
  incr rewired
}

# Scan chains
# The new bits of a register are spliced into the chain right after their sibling, in bit order. Every
# stage inverts, and the chain checks take the inversion from the length.
proc eco_scan_load {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $iterm
    } elseif {[eco_is_buffer $inst] && $depth < 20} {
      set out [[$inst getFirstOutput] getNet]
      if {$out eq "NULL"} continue
      set reaches [expr {[llength [eco_scan_load $out [expr {$depth + 1}]]] > 0}]
      foreach bterm [$out getBTerms] {
        if {[string match scan_out* [$bterm getName]]} { set reaches 1 }
      }
      if {$reaches} { lappend found $iterm }
    }
  }
  return $found
}

set by_sibling [dict create]
foreach pair $new_registers {
  lassign $pair inst sibling
  dict lappend by_sibling [$sibling getName] $inst
}
set spliced 0
dict for {sibling_name insts} $by_sibling {
  set sibling [$block findInst $sibling_name]
  set insts [lsort -command {apply {{a b} {
    regexp {\[(\d+)\\?\][^\[]*$} [$a getName] -> x
    regexp {\[(\d+)\\?\][^\[]*$} [$b getName] -> y
    expr {$x - $y}
  }}} $insts]
  set sibling_out [[$sibling findITerm QN] getNet]
  set loads [eco_scan_load $sibling_out]
  if {[llength $loads] != 1} {
    utl::error FLW 967 "eco_apply: $sibling_name has [llength $loads] scan loads, not one"
  }
  set scan_load [lindex $loads 0]
  $scan_load disconnect
  set net $sibling_out
  foreach inst $insts {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    incr spliced
  }
  $scan_load connect $net
}

# Dead gates
# Walk back from the nets that lost a register's D pin. Only logic cells whose outputs feed nothing go:
# no clock cell, tap, filler, block, register or clock gate, and a tie only once it drives nothing.
proc eco_removable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} { return 0 }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]]} { return 0 }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK"} { return 0 }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} { return 0 }
      }
      if {[llength [$net getBTerms]]} { return 0 }
    }
  }
  return 1
}

# Nets left without pins are destroyed only once the incremental global route has closed: destroyed
# inside it, they crashed the global router (signal 11 in updateDirtyRoutes).
set removed_cells {}
set dead_nets {}
set lost_pin_nets [dict create]
set work $old_nets
while {[llength $work]} {
  set work [lassign $work net]
  if {[catch {$net getName}]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  if {![eco_removable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs [$iterm getNet]
    }
  }
  lappend removed_cells [list [$inst getName] [[$inst getMaster] getName]]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      lappend dead_nets $output
    }
  }
  foreach input $inputs {
    dict set lost_pin_nets [$input getName] 1
    lappend work $input
  }
}
utl::info FLW 968 [format "eco_apply: %d cells, %d registers, %d port buffers added; %d pins rewired, %d flops spliced; %d dead cells removed" \
  [llength $new_cells] [llength $new_registers] [llength $port_buffers] $rewired $spliced [llength $removed_cells]]

# Placement
# Each new cell starts at the centroid of the pins that it connects to. Cells whose neighbours are all
# new wait for them, so the cone grows out of its registers and ports. A cell then goes to the nearest
# bin of ECO_BIN um that still has room under ECO_DENSITY, the share of the bin's row area that cells
# may fill. Left at their centroids, the partition's new cells filled the bins around its registers to
# 93% (third try), and their nets found no tracks between the held wires there.
remove_fillers
proc eco_center {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set eco_bin [expr {round((([info exists ::env(ECO_BIN)] ? $::env(ECO_BIN) : 5.0)) * $dbu)}]
set eco_density [expr {[info exists ::env(ECO_DENSITY)] ? $::env(ECO_DENSITY) : 1.0}]
set core [$block getCoreArea]
set bins_x [expr {[$core xMax] / $eco_bin + 1}]
set bins_y [expr {[$core yMax] / $eco_bin + 1}]
array set eco_room {}
for {set bx 0} {$bx < $bins_x} {incr bx} {
  for {set by 0} {$by < $bins_y} {incr by} {
    set eco_room($bx,$by) 0.0
  }
}
# Row area of each bin (rows are cut around the macros), then the start cells' area taken off
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [$box yMin]
  set y1 [$box yMax]
  for {set bx [expr {[$box xMin] / $eco_bin}]} {$bx <= [$box xMax] / $eco_bin} {incr bx} {
    set x0 [expr {max([$box xMin], $bx * $eco_bin)}]
    set x1 [expr {min([$box xMax], ($bx + 1) * $eco_bin)}]
    if {$x1 <= $x0} continue
    set by [expr {(($y0 + $y1) / 2) / $eco_bin}]
    set eco_room($bx,$by) [expr {$eco_room($bx,$by) + $eco_density * double($x1 - $x0) * ($y1 - $y0)}]
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![dict exists $start_insts [$inst getName]]} continue
  lassign [eco_center $inst] x y
  set key "[expr {$x / $eco_bin}],[expr {$y / $eco_bin}]"
  if {[info exists eco_room($key)]} {
    set eco_room($key) [expr {$eco_room($key) - double([$master getWidth]) * [$master getHeight]}]
  }
}
# No new cell within ECO_MACRO_HALO um of a macro or hardened block: 1.0's placer kept those strips
# sparse for the wires that fan out of the macros' pins. In the fifth try every one of the 86 markers
# left after twelve detailed passes sat within 6 um of the pin edge of u_ring/u_header_lo/u_ram, where
# spreading had put new cells.
set eco_halo [expr {round(([info exists ::env(ECO_MACRO_HALO)] ? $::env(ECO_MACRO_HALO) : 5.0) * $dbu)}]
set halo_bins 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  for {set bx [expr {max(0, ([$box xMin] - $eco_halo) / $eco_bin)}]} {$bx <= ([$box xMax] + $eco_halo) / $eco_bin} {incr bx} {
    for {set by [expr {max(0, ([$box yMin] - $eco_halo) / $eco_bin)}]} {$by <= ([$box yMax] + $eco_halo) / $eco_bin} {incr by} {
      if {[info exists eco_room($bx,$by)] && $eco_room($bx,$by) > 0} {
        set eco_room($bx,$by) 0.0
        incr halo_bins
      }
    }
  }
}
utl::info FLW 988 "eco_apply: $halo_bins bins within [expr {double($eco_halo) / $dbu}] um of a macro take no new cell"
proc eco_spread {x y area} {
  upvar #0 eco_room room eco_bin bin bins_x nx bins_y ny
  set cx [expr {$x / $bin}]
  set cy [expr {$y / $bin}]
  set best {}
  set best_d Inf
  for {set r 0} {$r < max($nx, $ny)} {incr r} {
    if {$r * $bin > $best_d + $bin} break
    for {set bx [expr {$cx - $r}]} {$bx <= $cx + $r} {incr bx} {
      for {set by [expr {$cy - $r}]} {$by <= $cy + $r} {incr by} {
        if {max(abs($bx - $cx), abs($by - $cy)) != $r} continue
        if {![info exists room($bx,$by)] || $room($bx,$by) < $area} continue
        # Nearest point of the bin, kept a fifth of a bin inside its edges
        set margin [expr {$bin / 5}]
        set px [expr {min(max($x, $bx * $bin + $margin), ($bx + 1) * $bin - $margin)}]
        set py [expr {min(max($y, $by * $bin + $margin), ($by + 1) * $bin - $margin)}]
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$d < $best_d} {
          set best_d $d
          set best [list $bx $by $px $py]
        }
      }
    }
  }
  if {![llength $best]} {
    utl::error FLW 976 "eco_apply: no bin has room for a new cell near ($x, $y)"
  }
  lassign $best bx by px py
  set room($bx,$by) [expr {$room($bx,$by) - $area}]
  return [list $px $py $best_d]
}
# Each new cell keeps ECO_PAD_SITES free sites on each side (placement padding), and its bin counts
# them. Abutting new cells gave the router pins it could not reach: in the top's fifth try 995 of the
# 1,501 markers after two detailed passes lay over new cells, and the partition's last 7 markers sat
# between abutting new cells beside a supply via.
set eco_pad [expr {[info exists ::env(ECO_PAD_SITES)] ? $::env(ECO_PAD_SITES) : 1}]
set eco_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc eco_padded_area {master} {
  return [expr {double([$master getWidth] + 2 * $::eco_pad * $::eco_site_width) * [$master getHeight]}]
}
set spread_max 0
array set eco_room_start [array get eco_room]
set new_insts [concat $port_buffers [lmap pair $new_registers {lindex $pair 0}] $new_cells]
set position [dict create]
set pending $new_insts
for {set pass 0} {$pass < 50 && [llength $pending]} {incr pass} {
  set waiting {}
  foreach inst $pending {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set name [$other_inst getName]
        if {[dict exists $position $name]} {
          lassign [dict get $position $name] x y
        } elseif {[dict exists $start_insts $name]} {
          lassign [eco_center $other_inst] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        lassign [eco_center $bterm] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    set master [$inst getMaster]
    lassign [eco_spread [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
      [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] \
      [eco_padded_area $master]] x y d
    set spread_max [expr {max($spread_max, $d)}]
    dict set position [$inst getName] [list $x $y]
  }
  if {[llength $waiting] == [llength $pending]} break
  set pending $waiting
}
if {[llength $pending]} {
  utl::error FLW 969 "eco_apply: [llength $pending] new cells reach no placed pin"
}
# With ECO_PLACE_SWEEPS > 0 the cones are placed together before they are spread: starting from the
# positions above, each new cell goes that many times, in turn, to the mean of its nets' centres (each
# net's other pins, start cells fixed; nets of more than 40 pins left out), which approaches the placement
# of least squared wire length; then every cell is spread again from there into the bins, with the bins'
# room as it was before the first pass. On the partition's plan ten sweeps cut the new nets'
# half-perimeter after legalization from 53,679 to 41,389 um (largest spread 51.3 um instead of 45.3 um),
# and the routed step 1 missed setup by 254.3 ps at SS instead of 664.5 ps; make passes ten
# (eco/eco_layout.mk), the script alone none.
set place_sweeps [expr {[info exists ::env(ECO_PLACE_SWEEPS)] ? $::env(ECO_PLACE_SWEEPS) : 0}]
if {$place_sweeps > 0} {
  array unset eco_room
  array set eco_room [array get eco_room_start]
  set pos $position
  set by_name [dict create]
  foreach inst $new_insts { dict set by_name [$inst getName] $inst }
  for {set sweep 0} {$sweep < $place_sweeps} {incr sweep} {
    set travel 0.0
    foreach inst $new_insts {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] > 40} continue
        set nx {}
        set ny {}
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          set name [$other_inst getName]
          if {[dict exists $pos $name]} {
            lassign [dict get $pos $name] x y
          } elseif {[dict exists $start_insts $name]} {
            lassign [eco_center $other_inst] x y
          } else continue
          lappend nx $x
          lappend ny $y
        }
        foreach bterm [$net getBTerms] {
          lassign [eco_center $bterm] x y
          lappend nx $x
          lappend ny $y
        }
        if {![llength $nx]} continue
        lappend xs [expr {[tcl::mathop::+ {*}$nx] / double([llength $nx])}]
        lappend ys [expr {[tcl::mathop::+ {*}$ny] / double([llength $ny])}]
      }
      if {![llength $xs]} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      lassign [dict get $pos [$inst getName]] ox oy
      set travel [expr {$travel + abs($x - $ox) + abs($y - $oy)}]
      dict set pos [$inst getName] [list $x $y]
    }
    utl::info FLW 903 [format "eco_apply: placement sweep %d moved the new cells by %.1f um in all" $sweep [expr {$travel / $dbu}]]
  }
  set spread_max 0
  set position [dict create]
  foreach inst $new_insts {
    lassign [dict get $pos [$inst getName]] x y
    lassign [eco_spread $x $y [eco_padded_area [$inst getMaster]]] px py d
    set spread_max [expr {max($spread_max, $d)}]
    dict set position [$inst getName] [list $px $py]
  }
}
set core [$block getCoreArea]
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Start cells are locked while the new ones are legalized, and set back after the spares.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start_insts [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$eco_pad > 0} {
  set_placement_padding -instances [lmap inst $new_insts {sta::find_instance [$inst getName]}] \
    -left $eco_pad -right $eco_pad
}
detailed_placement
set moved [eco_moved $block $start_insts]
if {$moved} {
  utl::error FLW 970 "eco_apply: $moved start cells moved in legalization"
}
set displacement 0
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [eco_center $inst] new_x new_y
  set displacement [expr {max($displacement, abs($new_x - $x) + abs($new_y - $y))}]
}
# Half-perimeter of the new nets after legalization, to judge the placement before any route
set hpwl 0.0
foreach net [$block getNets] {
  if {[dict exists $start_nets [$net getName]] || [$net getSigType] in {POWER GROUND CLOCK}} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] { lassign [eco_center [$iterm getInst]] x y; lappend xs $x; lappend ys $y }
  if {[llength $xs] < 2} continue
  set hpwl [expr {$hpwl + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
utl::info FLW 904 [format "eco_apply: new nets' half-perimeter %.1f um in all" [expr {$hpwl / $dbu}]]
utl::info FLW 971 [format "eco_apply: %d new cells placed (bins of %.1f um to %.0f%%), largest spread from the centroid %.1f um, largest legalization move %.1f um" \
  [llength $new_insts] [expr {double($eco_bin) / $dbu}] [expr {100 * $eco_density}] [expr {double($spread_max) / $dbu}] \
  [expr {double($displacement) / $dbu}]]

# New loads on 1.0's buffer trees
# A new cell that reads a net of 1.0 which 1.0's repair split into a buffer tree (the counters' reset
# took 249 new loads) is moved to the tree's net whose driver lies nearest, so the root's driver keeps
# its load, as a new flop hangs on the nearest leaf of the clock tree.
proc eco_tree_nets {net start_insts} {
  set tree [list $net]
  set work [list $net]
  while {[llength $work]} {
    set work [lassign $work current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![dict exists $start_insts [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set out [$inst getFirstOutput]
      if {$out eq "NULL" || [$out getNet] eq "NULL"} continue
      set out_net [$out getNet]
      if {[lsearch -exact $tree $out_net] < 0} {
        lappend tree $out_net
        lappend work $out_net
      }
    }
  }
  return $tree
}
set new_names [dict create]
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set moved_loads 0
set tree_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $start_nets [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  set tree [eco_tree_nets $net $start_insts]
  if {[llength $tree] < 2} continue
  incr tree_nets
  set drivers {}
  foreach tree_net $tree {
    set driver [$tree_net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend drivers [list $tree_net {*}[eco_center [$driver getInst]]]
    } elseif {[llength [$tree_net getBTerms]]} {
      lappend drivers [list $tree_net {*}[eco_center [lindex [$tree_net getBTerms] 0]]]
    }
  }
  foreach iterm $loads {
    lassign [eco_center [$iterm getInst]] x y
    set best $net
    set best_d Inf
    foreach entry $drivers {
      lassign $entry tree_net dx dy
      set d [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$d < $best_d} {
        set best_d $d
        set best $tree_net
      }
    }
    if {$best ne $net} {
      $iterm disconnect
      $iterm connect $best
      incr moved_loads
    }
  }
}
utl::info FLW 978 "eco_apply: $moved_loads new loads moved to the nearest net of $tree_nets buffer trees of 1.0"

# A net of 1.0 that still gains ECO_SPLIT_LOADS new loads or more gets a new buffer that drives them.
# Its driver is held, and the resizer cannot buffer a net whose loads include held cells (RSZ-3006):
# a read decode gate of 1.0 drove 17 loads at 389 ps of slew. Behind the buffer the new loads are a new
# net, which the repair may size and buffer.
set split_loads [expr {[info exists ::env(ECO_SPLIT_LOADS)] ? $::env(ECO_SPLIT_LOADS) : 3}]
set split_nets 0
set split_buffers {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || ![dict exists $start_nets [$net getName]]} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $new_names [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] < $split_loads} continue
  set name "${eco_prefix}split_$split_nets"
  set buffer [odb::dbInst_create $block [eco_master BUFx2_ASAP7_75t_R] $name]
  set out [odb::dbNet_create $block "${eco_prefix}split_net_$split_nets"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set xs {}
  set ys {}
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $out
    lassign [eco_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  # Next to the held driver, past the bins' cap, so that the held cell drives only a short wire and the
  # buffer, which the repair may size and follow with more buffers, drives the way to the new loads.
  # Spread like the cone cells, these buffers went up to 20 um from their loads (eco1_split_320, fifth
  # try); at their loads' centroid the held drivers drove the long wire, up to 1.485 ns of slew at the
  # buffer's input (eco1_split_6, fifth try's routed database, which had them at their loads).
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [eco_center [$driver getInst]] x y
  } elseif {[llength [$net getBTerms]]} {
    lassign [eco_center [lindex [$net getBTerms] 0]] x y
  }
  set master [$buffer getMaster]
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  lappend split_buffers $buffer
  dict set new_names $name 1
  incr split_nets
}
set new_insts [concat $new_insts $split_buffers]
utl::info FLW 979 "eco_apply: $split_nets nets of 1.0 with $split_loads new loads or more drive them through a new buffer"

# Spares
# eco/eco_spares.tcl places spare groups in the free sites that are left, when it is there.
if {[info exists ::env(ECO_SPARES)] && [file exists $::env(ECO_SPARES)]} {
  source $::env(ECO_SPARES)
  set block [ord::get_db_block]
}

# Repair of the new cells and nets
# Everything of 1.0 is dont_touch, so sizing and buffering stay on the change's own cells and nets.
set touchable [dict create]
foreach inst $new_insts {
  dict set touchable [$inst getName] 1
}
foreach inst [$block getInsts] {
  if {![dict exists $touchable [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend untouch_insts $inst
  }
}
# A held cell that loads a new net stays open to the resizer, which otherwise cannot put a buffer before
# it (RSZ-3006) and sets the net dont_touch: at the top ten new nets were left so, among them the new
# register access_data[10]'s output at 512 ps of slew on the worst path (-829 ps on estimates). Any resize
# of such a cell is undone after the repair, so no cell of 1.0 changes (as in eco/eco_post.tcl).
set opened [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [dict exists $start_nets [$net getName]]} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [$inst getName]
    if {![$iterm isInputSignal] || [dict exists $touchable $name] || [string match spare_* $name]} continue
    if {[$inst isDoNotTouch] && ![dict exists $opened $name] && [lsearch -exact $untouch_insts $inst] >= 0} {
      $inst setDoNotTouch 0
      dict set opened $name [[$inst getMaster] getName]
    }
  }
}
utl::info FLW 949 "eco_apply: [dict size $opened] held cells that load new nets are open to buffering before them"
# A net of 1.0 that the change gave new pins stays open to the repair, which may buffer its new loads.
set untouch_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} continue
  if {[dict get $start_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouch_nets $net
  }
}
# New nets and 1.0's nets whose pins changed are timed on placement estimates, the others keep 1.0's
# extracted wires: every net is estimated, then a copy of 1.0's SPEF without the changed nets is read
# (eco/spef_filter.py). Read whole at the start, the SPEF kept the changed nets' old wires, and the
# repair judged them so: the fifth try's apply step read +10 ps where every net on estimates read -92 ps,
# and its routed database missed setup by 1.283 ns.
est::set_parasitics_src placement
set changed_file [file rootname $::env(ECO_OUT_ODB)]_changed_nets.txt
set file [open $changed_file w]
set changed_count 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} continue
  if {[dict get $start_nets $name] eq [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} continue
  puts $file $name
  incr changed_count
}
close $file
set filtered_spef [file rootname $::env(ECO_OUT_ODB)]_unchanged.spef
utl::info FLW 989 "eco_apply: $changed_count nets of 1.0 changed their pins; they and the new nets are timed on estimates"
puts [exec python3 [file join [file dirname [info script]] spef_filter.py] --spef $::env(ECO_START_SPEF) \
  --drop $changed_file --out $filtered_spef]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $filtered_spef
}
file delete $filtered_spef
report_worst_slack -max
report_worst_slack -min
eco_repair repair_design -slew_margin 10 -cap_margin 10
# Timing repair keeps to the new nets: 1.0's nets with new pins are held too from here, since its
# rebuffering stopped on them (RSZ-3006, a buffer before loads that include a held cell).
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || ![dict exists $start_nets [$net getName]]} continue
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend untouch_nets $net
  }
}
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
# Buffer removal, pin swaps and clones would connect new pins to held nets of 1.0 (ODB-0373). The
# resizer's setup repair ends on its last move, not its best, and a second call goes on from there
# (ECO_SETUP_PASSES, as in eco/eco_post.tcl).
set setup_passes [expr {[info exists ::env(ECO_SETUP_PASSES)] ? $::env(ECO_SETUP_PASSES) : 2}]
for {set pass 0} {$pass < $setup_passes} {incr pass} {
  eco_repair repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning
}
source $::env(DMC_FLOW_SCRIPTS)/hold_cells.tcl
eco_repair repair_timing -hold -hold_margin 5
set restored 0
dict for {name master} $opened {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
    incr restored
  }
}
utl::info FLW 957 "eco_apply: $restored resizes of held cells undone"
foreach inst $untouch_insts {
  $inst setDoNotTouch 0
}
foreach net $untouch_nets {
  $net setDoNotTouch 0
}
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format end
report_checks -path_delay max -fields {fanout cap slew} -digits 1

# Repair cells go in like the others, with the start cells still locked
if {$eco_pad > 0} {
  set padded {}
  foreach inst [$block getInsts] {
    if {![dict exists $start_insts [$inst getName]] && ![string match spare_* [$inst getName]]} {
      lappend padded $inst
    }
  }
  set_placement_padding -instances [lmap inst $padded {sta::find_instance [$inst getName]}] \
    -left $eco_pad -right $eco_pad
}
detailed_placement
set moved [eco_moved $block $start_insts]
if {$moved} {
  utl::error FLW 972 "eco_apply: $moved start cells moved in the repair's legalization"
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Nets to route
# New nets, nets whose pins changed (rewired, new loads, spliced scan hops, clock leaves with new
# sinks, lost pins of removed gates) and nets of cells that the repair resized
set route_nets {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_insts $name] && [lindex [dict get $start_insts $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} { dict set route_nets [[$iterm getNet] getName] resized }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set name [$net getName]
  if {![dict exists $start_nets $name]} {
    dict set route_nets $name new
  } elseif {[dict get $start_nets $name] ne [lsort [lmap iterm [$net getITerms] {$iterm getId}]]} {
    dict set route_nets $name changed
  }
}
set file [open $::env(ECO_NETS) w]
dict for {name why} $route_nets {
  puts $file "$why $name"
}
close $file

set added 0
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} { incr added }
}
set file [open $::env(ECO_CELLS) w]
foreach entry $removed_cells {
  puts $file "removed [lindex $entry 0] [lindex $entry 1]"
}
foreach inst [$block getInsts] {
  if {![dict exists $start_insts [$inst getName]]} {
    puts $file "added [$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
utl::info FLW 973 [format "eco_apply: %d cells added, %d removed, %d resized; %d nets to route" \
  $added [llength $removed_cells] $resized [dict size $route_nets]]

# Changed registers take the patched netlist's names. Yosys names a flop by its kind (sync reset
# polarity, enable), and the equivalence check pairs registers by name: with 1.0's names it paired 13
# counter bits with the wrong partners.
set renamed 0
foreach entry $eco_rewire {
  lassign $entry inst_name pin net_name patched_name
  if {$patched_name ne $inst_name} {
    [$block findInst $inst_name] rename $patched_name
    incr renamed
  }
}
utl::info FLW 974 "eco_apply: $renamed changed registers renamed as in the patched netlist"

write_db $::env(ECO_OUT_ODB)
# A trial may stop before the route (ECO_APPLY_ONLY).
if {[info exists ::env(ECO_APPLY_ONLY)] && $::env(ECO_APPLY_ONLY)} {
  exit 0
}

# Route step of the ladder, in this session
source [file join [file dirname [info script]] eco_route.tcl]
