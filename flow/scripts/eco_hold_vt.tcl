# Last hold misses on the routed database, mended by threshold swaps alone
# Run through the flow's environment after the ECO stage (make's run target). The ECO stage repairs hold
# on the parasitics of the route before it and then routes every signal net again, so a hold path can
# come out of it missing (the partition at 54ba1d0: u_ring/buffer_data[154] to the ring macro's
# wd_in[26], -8.5 ps at FF in sign-off, after the ECO's repair had read it as met). ASAP7's R, L and SL
# flavours of a cell share one footprint and pin shapes, so a swap to a slower flavour moves nothing and
# needs no routing, and the final SPEF stays valid.
#
# One corner per session, as in eco_vt.tcl. The fast session (DMC_HOLD_CORNER fast) reads
# DMC_HOLD_ODB, and on the worst path of every endpoint whose hold slack is under DMC_HOLD_MARGIN (ps)
# swaps each data-path cell that has a slower flavour (SL to L, L to R) one step a round; it refuses a
# change that is not a swap in place, fails if hold stays under 0, and writes ECO_ODB. With
# DMC_HOLD_CHECK_ONLY set, a slow session reads ECO_ODB and fails if setup is under DMC_HOLD_SETUP_FLOOR
# (ps). Flops are swapped too: DONT_USE_CELLS bars SDF* so that synthesis and the resizer never choose a
# scan flop, which scan insertion places; a swap keeps the flop that scan insertion chose, in another
# flavour that the library has. Clock cells stay as the tree was balanced: only the data part of a path
# is swapped. Timing is judged against
# sign-off's functional constraints (DMC_HOLD_SDC).

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
set corner $::env(DMC_HOLD_CORNER)
set check_only [expr {[info exists ::env(DMC_HOLD_CHECK_ONLY)] && $::env(DMC_HOLD_CHECK_ONLY)}]
define_corners $corner
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $lib
}
read_db [expr {$check_only ? $::env(ECO_ODB) : $::env(DMC_HOLD_ODB)}]
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(DMC_HOLD_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

if {$check_only} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  utl::info FLW 940 [format "eco_hold_vt: check of %s at corner %s, worst setup %.1f ps" $::env(ECO_ODB) $corner $setup]
  if {$setup < $::env(DMC_HOLD_SETUP_FLOOR)} {
    utl::error FLW 941 [format "eco_hold_vt: setup %.1f ps at %s is under the floor of %s ps" \
      $setup $corner $::env(DMC_HOLD_SETUP_FLOOR)]
  }
  exit 0
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
}
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 942 [format "eco_hold_vt: before, worst hold %.1f ps at corner %s" $hold_before $corner]

proc eco_hold_slower {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      set name [string range $master 0 end-[string length $from]]$to
      if {[sta::find_liberty_cell $name] ne "NULL"} { return $name }
      return ""
    }
  }
  return ""
}
set margin $::env(DMC_HOLD_MARGIN)
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $ends] == 0} break
  set swapped 0
  set done [dict create]
  foreach end $ends {
    # The path's pins include the launch clock's network. Its data part runs from the start pin (the
    # launching register's output, or an input port) to the end pin; the list runs from end to start.
    set pins [[$end path] pins]
    set start [lsearch -exact $pins [[[$end path] start_path] pin]]
    set stop [lsearch -exact $pins [$end pin]]
    if {$start < 0 || $stop < 0} {
      utl::error FLW 970 "eco_hold_vt: the start or end pin of the path to [get_full_name [$end pin]] is not on it"
    }
    foreach pin [lrange $pins [expr {min($start, $stop)}] [expr {max($start, $stop)}]] {
      if {![sta::Pin_is_driver $pin]} continue
      set inst [sta::Pin_instance $pin]
      if {$inst eq "NULL"} continue
      set name [get_full_name $inst]
      if {[dict exists $done $name]} continue
      set odb_inst [sta::sta_to_db_inst $inst]
      if {$odb_inst eq "NULL" || [$odb_inst isDoNotTouch] || [[$odb_inst getMaster] isBlock]} continue
      set slower [eco_hold_slower [[$odb_inst getMaster] getName]]
      if {$slower eq ""} continue
      utl::info FLW 943 "eco_hold_vt: $name [[$odb_inst getMaster] getName] to $slower"
      replace_cell $inst $slower
      dict set done $name 1
      incr swapped
    }
  }
  utl::info FLW 944 [format "eco_hold_vt: round %d, %d endpoints under the margin, %d swaps, worst hold %.1f ps" \
    $round [llength $ends] $swapped [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  if {$swapped == 0} break
}

# A bad case for the check below: DMC_HOLD_CASE_RESIZE names an instance and a master of another size
if {[info exists ::env(DMC_HOLD_CASE_RESIZE)]} {
  lassign $::env(DMC_HOLD_CASE_RESIZE) case_inst case_master
  replace_cell [get_cells $case_inst] $case_master
}

# Every change must be a swap between flavours of one cell, in place
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 945 "eco_hold_vt: new instance $name"
  }
  lassign [dict get $before $name] master x y
  set now [[$inst getMaster] getName]
  if {$now eq $master} continue
  regsub {_ASAP7_75t_(R|L|SL)$} $master "" base_before
  regsub {_ASAP7_75t_(R|L|SL)$} $now "" base_now
  if {$base_before ne $base_now || [[$inst getBBox] xMin] != $x || [[$inst getBBox] yMin] != $y} {
    utl::error FLW 946 "eco_hold_vt: $name went from $master to $now, not a threshold swap in place"
  }
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $before]} {
  utl::error FLW 947 "eco_hold_vt: instances removed"
}

set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
utl::info FLW 948 [format "eco_hold_vt: %d threshold swaps, worst hold %.1f ps at corner %s" $swaps $hold_after $corner]
report_worst_slack -max
report_worst_slack -min
if {$hold_after < 0} {
  utl::error FLW 949 [format "eco_hold_vt: hold %.1f ps at %s is still negative" $hold_after $corner]
}

write_db $::env(ECO_ODB)
