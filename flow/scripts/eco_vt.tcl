# Last setup misses on the routed database, mended by threshold swaps alone
# Run through the flow's environment after the ECO stage (make's run target). ASAP7's R, L and SL
# flavours of a cell share one footprint and pin shapes (their LEF macros differ only in the implant
# layers RVTN/LVTN and RVTP/LVTP), so a swap moves nothing and needs no routing: the routed parasitics
# stay as they are and the repair's own reading is the one the extraction will give. The ECO before it
# routes every signal net again, which moved setup by 26.6 to 27.2 ps after it had judged it.
#
# Each session loads one corner (DMC_VT_CORNER, slow or fast), as sign-off does: with both loaded, the
# budgets that sign-off's helper takes from the mean clock arrival mix the corners (a first try read
# -46.0 ps where sign-off read -13.0 ps). The slow session reads DMC_VT_ODB (the final database), swaps
# on the setup paths below DMC_VT_SETUP_MARGIN (ps), refuses a change that is not a swap in place,
# fails if hold falls below DMC_VT_HOLD_FLOOR (ps), and writes ECO_ODB. With DMC_VT_CHECK_ONLY set, a
# fast session reads ECO_ODB and only checks hold against the floor.
#
# The swaps are judged against sign-off's functional constraints (DMC_VT_SDC), read alone, where the
# flow's own differ: the top's flow SDC times scan_out by the scan clock, sign-off's functional mode by
# the core clock's 470 ps output budget, which the seventh run's top missed by 13.0 ps (scan_out[33]).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(DMC_VT_CORNER)
set check_only [expr {[info exists ::env(DMC_VT_CHECK_ONLY)] && $::env(DMC_VT_CHECK_ONLY)}]
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db [expr {$check_only ? $::env(ECO_ODB) : $::env(DMC_VT_ODB)}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DMC_VT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
# The swaps leave every wire, so the final SPEF serves the swapped database too.
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

proc eco_vt_hold_check {corner} {
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  utl::info FLW 985 [format "eco_vt: worst hold %.1f ps at corner %s" $hold $corner]
  if {$hold < $::env(DMC_VT_HOLD_FLOOR)} {
    utl::error FLW 986 [format "eco_vt: hold %.1f ps at %s is under the floor of %s ps" $hold $corner $::env(DMC_VT_HOLD_FLOOR)]
  }
}
if {$check_only} {
  utl::info FLW 988 [format "eco_vt: check of %s, worst setup %.1f ps" $::env(ECO_ODB) [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  eco_vt_hold_check $corner
  exit 0
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}
set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 980 [format "eco_vt: before, worst setup %.1f ps, worst hold %.1f ps" $setup_before $hold_before]

# The resizer's own threshold swap (repair_timing -sequence vt_swap) crashed in replaceCell with the
# routed SPEF loaded (segmentation fault on the sixth run's top), so the swaps are made here: each round
# takes every endpoint under the margin, and on its worst path swaps each cell that has a faster flavour
# (R to L, L to SL) and that the flow may use (DONT_USE_CELLS bars flops, clock gates and delay cells).
set margin $::env(DMC_VT_SETUP_MARGIN)
proc eco_vt_usable {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} { return 0 }
  }
  return 1
}
proc eco_vt_faster {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[eco_vt_usable $name] && [sta::find_liberty_cell $name] ne "NULL"} { return $name }
      return ""
    }
  }
  return ""
}
# Clock pins over their slew limit (the sensor's clk pin, 30 ps at SS, behind its own clock gate): the
# driver of each such pin's net is swapped to its faster flavour in place, one step a round, clock gates
# too (DONT_USE_CELLS bars them only so that synthesis never picks one). A clock pin still over its limit
# after two steps stops the stage (FLW-0927). DMC_VT_CASE_SLEW, a slew limit (ps) on the whole design,
# is the bad case of make vt-clock-slew-cases.
if {[info exists ::env(DMC_VT_CASE_SLEW)]} {
  set_max_transition $::env(DMC_VT_CASE_SLEW) [current_design]
}
proc eco_vt_clock_slew_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if {![string match *VIOLATED* $line]} continue
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)\s*$} $line -> name]} {
      utl::error FLW 926 "eco_vt: slew report line not read: $line"
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      # A port of the top: its net is the port's own and no clock cell drives it from inside
      if {[llength [get_ports -quiet $name]] == 1} continue
      utl::error FLW 926 "eco_vt: slew report names $name, which is neither one pin nor one port"
    }
    set sta_net [get_nets -quiet -of_objects $pin]
    if {[llength $sta_net] != 1} continue
    set net [sta::sta_to_db_net $sta_net]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend pins $pin }
  }
  return $pins
}
proc eco_vt_faster_flavour {master} {
  foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[sta::find_liberty_cell $name] ne "NULL"} { return $name }
      return ""
    }
  }
  return ""
}
for {set step 1} {$step <= 2} {incr step} {
  set slew_pins [eco_vt_clock_slew_pins]
  if {[llength $slew_pins] == 0} break
  set done [dict create]
  foreach pin $slew_pins {
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      if {[dict exists $done [get_full_name $cell]]} continue
      dict set done [get_full_name $cell] 1
      if {[[sta::sta_to_db_inst $cell] isDoNotTouch]} continue
      set master [get_property $cell ref_name]
      set faster [eco_vt_faster_flavour $master]
      if {$faster eq ""} continue
      replace_cell $cell $faster
      utl::info FLW 925 "eco_vt: clock pin [get_full_name $pin] over its slew limit, [get_full_name $cell] $master to $faster"
    }
  }
}
# A faster clock gate brings its clock pins earlier: the sensor's gate in L, over the gate's R, put the
# sensor's clk pin 11 ps earlier at SS and skew across both levels at 100.4 ps (SS) and 101.2 ps (FF)
# against 100. Where such a gate's clock input net drives nothing else but dummy loads (cells whose outputs
# drive no net), the buffer that drives it goes to the R flavour, which brought the pin back to 2.6 ps of
# its first arrival on a probe of the second run's top (skew 99.6 ps at SS, 96.4 ps at FF).
proc eco_vt_dummy_load {iterm} {
  foreach other [[$iterm getInst] getITerms] {
    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { return 0 }
  }
  return 1
}
foreach inst [$block getInsts] {
  if {![regexp {^ICG.*_ASAP7_75t_(L|SL)$} [[$inst getMaster] getName]]} continue
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} continue
  set net [$clock_iterm getNet]
  set driver ""
  set alone 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst]; continue }
    if {[$iterm getInst] eq $inst} continue
    if {![eco_vt_dummy_load $iterm]} { set alone 0 }
  }
  if {$driver eq "" || !$alone || [$driver isDoNotTouch]} continue
  set master [[$driver getMaster] getName]
  if {![regexp {^(BUF.*)_ASAP7_75t_(L|SL)$} $master -> base]} continue
  set slow ${base}_ASAP7_75t_R
  if {[sta::find_liberty_cell $slow] eq "NULL"} continue
  set sta_driver [sta::find_instance [$driver getName]]
  if {$sta_driver eq "NULL"} { utl::error FLW 929 "eco_vt: no timing instance [$driver getName]" }
  replace_cell $sta_driver $slow
  utl::info FLW 928 "eco_vt: [$driver getName] $master to $slow, ahead of [$inst getName] ([[$inst getMaster] getName]) alone"
}

set slew_pins [eco_vt_clock_slew_pins]
if {[llength $slew_pins] > 0} {
  utl::error FLW 927 "eco_vt: [llength $slew_pins] clock pins over their slew limit after the swaps, such as [get_full_name [lindex $slew_pins 0]]"
}

for {set round 1} {$round <= 10} {incr round} {
  set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  set swapped 0
  set done [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![sta::Pin_is_driver $pin]} continue
      set inst [sta::Pin_instance $pin]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      # One step a round for each cell, however many of the round's paths it lies on
      if {[dict exists $done $name]} continue
      set odb_inst [$block findInst $name]
      if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch]} continue
      # Clock cells stay as the tree was balanced
      set out_net [$block findNet [get_full_name [sta::Pin_net $pin]]]
      if {$out_net ne "NULL" && [$out_net getSigType] eq "CLOCK"} continue
      set faster [eco_vt_faster [[$odb_inst getMaster] getName]]
      if {$faster eq ""} continue
      replace_cell $inst $faster
      dict set done $name 1
      incr swapped
    }
  }
  utl::info FLW 987 [format "eco_vt: round %d, %d endpoints under the margin, %d swaps, worst setup %.1f ps" \
    $round [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$swapped == 0} break
}

# A bad case for the check below: DMC_VT_CASE_RESIZE names an instance and a master of another size
if {[info exists ::env(DMC_VT_CASE_RESIZE)]} {
  lassign $::env(DMC_VT_CASE_RESIZE) case_inst case_master
  replace_cell [get_cells $case_inst] $case_master
}

# Every change must be a swap between flavours of one cell, in place
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 981 "eco_vt: new instance $name"
  }
  lassign [dict get $before $name] master x y
  set now [[$inst getMaster] getName]
  if {$now eq $master} continue
  regsub {_ASAP7_75t_(R|L|SL)$} $master "" base_before
  regsub {_ASAP7_75t_(R|L|SL)$} $now "" base_now
  if {$base_before ne $base_now || [[$inst getBBox] xMin] != $x || [[$inst getBBox] yMin] != $y} {
    utl::error FLW 982 "eco_vt: $name went from $master to $now, not a threshold swap in place"
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 983 "eco_vt: instances removed"
}

set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
utl::info FLW 984 [format "eco_vt: %d threshold swaps, worst setup %.1f ps" $swaps $setup_after]
eco_vt_hold_check $corner
report_worst_slack -max
report_worst_slack -min

# The filled database's SDC (the flow's, from the ECO before) stays as it is.
write_db $::env(ECO_ODB)
