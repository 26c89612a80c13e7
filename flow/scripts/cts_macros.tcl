# Macro clock pins back on the register tree, and clock gates that run ahead, after the clock tree
# Each pin that cts_pre.tcl took off goes on the leaf net whose buffer is nearest to it. Leaves are
# searched from the pin's old net through buffers only, so a macro never moves behind a clock gate.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc dmc_is_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  return [string match BUF* [$master getName]]
}

proc dmc_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc dmc_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return ""
}

# Nets below a root through buffers that drive at least one non-buffer sink, and their drivers.
# With DMC_MACRO_REGISTER_LEAVES set, a net whose only other sinks are clock gates is no leaf: the
# tree builder hangs the gates on a shallow tree of their own, whose leaves come a whole gated tree
# before the registers.
proc dmc_leaf_nets {root} {
  set registers_only [expr {[info exists ::env(DMC_MACRO_REGISTER_LEAVES)] && $::env(DMC_MACRO_REGISTER_LEAVES)}]
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} continue
      if {[dmc_is_buffer $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
        }
      } elseif {!$registers_only || ![string match ICG* [[$inst getMaster] getName]]} {
        set leaf 1
      }
    }
    set driver [dmc_driver $net]
    if {$leaf && $driver ne "" && ![string match clk_lead_* [$driver getName]]} {
      lappend leaves [list $net $driver]
    }
  }
  return $leaves
}

# Put a pin behind a new stage of the leaf driver's cell, beside the pin, on the net that lies lead + 1
# levels above the leaf, so that the pin is clocked lead buffer levels ahead of the leaf. The stage keeps
# the long wire from the tree off the pin. The walk stops at the root and at anything but a buffer.
proc dmc_clock_lead {iterm leaf lead root_name} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set driver [dmc_driver $leaf]
  if {$driver eq "" || ![dmc_is_buffer $driver]} {
    return [list none [$leaf getName]]
  }
  set tap [dmc_input_net $driver]
  for {set level 0} {$level < $lead} {incr level} {
    if {$tap eq "" || [$tap getName] eq $root_name} break
    set above [dmc_driver $tap]
    if {$above eq "" || ![dmc_is_buffer $above]} break
    set tap [dmc_input_net $above]
  }
  set inst [$iterm getInst]
  set name clk_lead_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
  set stage [odb::dbInst_create $block [$driver getMaster] $name]
  set stage_net [odb::dbNet_create $block ${name}_net]
  $stage_net setSigType CLOCK
  foreach port [$stage getITerms] {
    if {[$port isInputSignal]} { $port connect $tap }
    if {[$port isOutputSignal]} { $port connect $stage_net }
  }
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $stage_net

  # Beside the pin, on the side away from the instance's body
  lassign [$iterm getAvgXY] ok px py
  set box [$inst getBBox]
  set side [expr {$px - [$box xMin] < [$box xMax] - $px ? -2 : 2}]
  if {![[$inst getMaster] isBlock]} { set side 0 }
  set x [expr {round($px + $side * $dbu)}]

  # A macro's stage drives the macro's clock pin every cycle. It goes under the nearest M5 supply
  # strap within 4 um, where its rails meet the grid, since the first partition run read its worst
  # static drop on a stage 3 um from the strap.
  if {[[$inst getMaster] isBlock]} {
    set best ""
    foreach net_name {VDD VSS} {
      set supply [$block findNet $net_name]
      if {$supply eq "NULL"} continue
      foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
          if {[$wire yMin] > $py || [$wire yMax] < $py} continue
          set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
          if {abs($center - $x) > 4 * $dbu || ($center > [$box xMin] && $center < [$box xMax])} continue
          if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
        }
      }
    }
    if {$best ne ""} { set x [expr {$best - [[$stage getMaster] getWidth] / 2}] }
  }
  $stage setLocation $x [expr {round($py)}]
  $stage setPlacementStatus PLACED
  return [list $name [$tap getName]]
}

# Nearest leaf of a root's tree to a point
proc dmc_nearest_leaf {root px py} {
  set best ""
  set best_distance 0
  foreach leaf [dmc_leaf_nets $root] {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

set macro_lead [expr {[info exists ::env(DMC_MACRO_CLOCK_LEAD)] ? $::env(DMC_MACRO_CLOCK_LEAD) : 0}]

# Macros that share one clock stage (DMC_MACRO_CLOCK_GROUP, a pattern of instance names): a group stage
# at the centre of their clock pins taps the tree one level above the others' lead, and drives one
# stage beside each pin. Their clocks then share every stage but the last, so that paths between
# them see no skew from the tree and no derate on separate branches.
set group_pattern [expr {[info exists ::env(DMC_MACRO_CLOCK_GROUP)] ? $::env(DMC_MACRO_CLOCK_GROUP) : ""}]
set group {}
set single {}
foreach entry $::dmc_macro_clock {
  if {$group_pattern ne "" && [string match $group_pattern [lindex $entry 0]]} {
    lappend group $entry
  } else {
    lappend single $entry
  }
}
if {[llength $group] > 1} {
  set sx 0
  set sy 0
  set pins {}
  foreach entry $group {
    lassign $entry inst_name pin root_name
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [$iterm getAvgXY] ok px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
    lappend pins $iterm
  }
  set cx [expr {round(double($sx) / [llength $group])}]
  set cy [expr {round(double($sy) / [llength $group])}]
  lassign [dmc_nearest_leaf [$block findNet $root_name] $cx $cy] leaf leaf_distance
  if {$leaf eq ""} {
    utl::error FLW 964 "cts_macros: no leaf of $root_name's tree for the group $group_pattern"
  }
  set leaf_driver [dmc_driver $leaf]
  set tap [dmc_input_net $leaf_driver]
  for {set level 0} {$level <= $macro_lead} {incr level} {
    if {$tap eq "" || [$tap getName] eq $root_name} break
    set above [dmc_driver $tap]
    if {$above eq "" || ![dmc_is_buffer $above]} break
    set tap [dmc_input_net $above]
  }
  set group_cell BUFx12f_ASAP7_75t_SL
  set group_inst [odb::dbInst_create $block [[ord::get_db] findMaster $group_cell] clk_lead_group]
  set group_net [odb::dbNet_create $block clk_lead_group_net]
  $group_net setSigType CLOCK
  foreach port [$group_inst getITerms] {
    if {[$port isInputSignal]} { $port connect $tap }
    if {[$port isOutputSignal]} { $port connect $group_net }
  }
  $group_inst setLocation $cx $cy
  $group_inst setPlacementStatus PLACED
  # One stage beside each pin, on the side away from the macro's body and under the nearest M5 strap,
  # as dmc_clock_lead places it
  set pin_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
  foreach iterm $pins {
    set inst [$iterm getInst]
    set name clk_lead_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]
    set stage [odb::dbInst_create $block $pin_master $name]
    set stage_net [odb::dbNet_create $block ${name}_net]
    $stage_net setSigType CLOCK
    foreach port [$stage getITerms] {
      if {[$port isInputSignal]} { $port connect $group_net }
      if {[$port isOutputSignal]} { $port connect $stage_net }
    }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $stage_net
    lassign [$iterm getAvgXY] ok px py
    set box [$inst getBBox]
    set x [expr {round($px + ($px - [$box xMin] < [$box xMax] - $px ? -2 : 2) * $dbu)}]
    set best ""
    foreach net_name {VDD VSS} {
      set supply [$block findNet $net_name]
      if {$supply eq "NULL"} continue
      foreach swire [$supply getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
          if {[$wire yMin] > $py || [$wire yMax] < $py} continue
          set center [expr {([$wire xMin] + [$wire xMax]) / 2}]
          if {abs($center - $x) > 4 * $dbu || ($center > [$box xMin] && $center < [$box xMax])} continue
          if {$best eq "" || abs($center - $x) < abs($best - $x)} { set best $center }
        }
      }
    }
    if {$best ne ""} { set x [expr {$best - [$pin_master getWidth] / 2}] }
    $stage setLocation $x [expr {round($py)}]
    $stage setPlacementStatus PLACED
    utl::info FLW 965 "cts_macros: [$inst getName]/[[$iterm getMTerm] getName] behind $name and clk_lead_group\
      on [$tap getName], [expr {$macro_lead + 1}] levels above [$leaf getName]\
      ([format %.1f [expr {double($leaf_distance) / $dbu}]] um from the pins' centre)"
  }
}

foreach entry $single {
  lassign $entry inst_name pin root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $root_name]
  lassign [$iterm getAvgXY] ok px py
  if {!$ok} {
    set box [$inst getBBox]
    set px [expr {([$box xMin] + [$box xMax]) / 2}]
    set py [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best ""
  set best_distance 0
  foreach leaf [dmc_leaf_nets $root] {
    lassign $leaf net driver
    lassign [$driver getLocation] dx dy
    set distance [expr {abs($dx - $px) + abs($dy - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "cts_macros: no leaf of $root_name's tree for $inst_name/$pin"
  }
  $iterm connect $best
  lassign [dmc_clock_lead $iterm $best $macro_lead $root_name] stage tap
  utl::info FLW 962 "cts_macros: $inst_name/$pin behind $stage on $tap, $macro_lead levels ahead of [$best getName]\
    ([format %.1f [expr {double($best_distance) / $dbu}]] um away)"
}

# Clock gates named in DMC_GATE_CLOCK_LEAD (pattern, levels) run ahead of their tree, so that the
# registers behind them are clocked early.
if {[info exists ::env(DMC_GATE_CLOCK_LEAD)]} {
  foreach {pattern lead} $::env(DMC_GATE_CLOCK_LEAD) {
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} continue
      set iterm [$inst findITerm CLK]
      set leaf [$iterm getNet]
      lassign [dmc_clock_lead $iterm $leaf $lead ""] stage tap
      utl::info FLW 963 "cts_macros: [$inst getName] behind $stage on $tap, $lead levels ahead of [$leaf getName]"
    }
  }
}
global_connect
