# Latency balance of the partition's tree (POST_CTS_TCL, after cts_macros.tcl)
# The tree builder hangs every clock gate on a tree of its own, three levels deep, and delays the
# ungated registers by a chain of buffers until they meet the deepest gated branch. That puts the
# partition's registers about 110 ps behind its clock pin more than its budget allows. Here the delay
# chains go, and each gate and each macro stage instead moves up the tree by as many levels as its
# registers come after the ungated ones, so the tree stays balanced at a lower latency.

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Delay chains of the tree builder
set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]]} continue
  set input [dmc_input_net $inst]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  incr removed
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# Late rise arrival of a pin at the slow corner, in ps
proc balance_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set best ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) } [$path tag] -> corner] || $corner ne "slow"} continue
    set time [expr {[$path arrival] * 1e12}]
    if {$best eq "" || $time > $best} { set best $time }
  }
  $paths finish
  return $best
}

# The clock gate above a register, through buffers, or an empty string
proc balance_gate {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [dmc_driver $net]
    if {$driver eq ""} { return "" }
    if {[string match ICG* [[$driver getMaster] getName]]} { return $driver }
    if {![dmc_is_buffer $driver]} { return "" }
    set net [dmc_input_net $driver]
    if {$net eq ""} { return "" }
  }
  return ""
}

# Mean arrival of the registers behind each gate, and of the ungated ones
proc balance_groups {} {
  set groups [dict create]
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set time [balance_arrival $pin]
    if {$time eq ""} continue
    set gate [balance_gate $inst]
    dict lappend groups [expr {$gate eq "" ? "ungated" : [$gate getName]}] $time
  }
  return [dict map {name times} $groups {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

proc balance_report {label} {
  set groups [balance_groups]
  set means [dict values $groups]
  utl::info FLW 964 [format "cts_balance: %s, ungated %.1f ps, gated groups %.1f to %.1f ps" $label \
    [dict get $groups ungated] [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
  return $groups
}

set groups [balance_report "$removed delay buffers removed"]
set target [dict get $groups ungated]

# One tree level at SS, with its wire
set step 30.0

# Gates
set moved 0
dict for {name mean} $groups {
  if {$name eq "ungated"} continue
  set levels [expr {int(round(($mean - $target) / $step))}]
  if {$levels <= 0} continue
  set gate [$block findInst $name]
  set iterm [$gate findITerm CLK]
  lassign [dmc_clock_lead $iterm [$iterm getNet] $levels ""] stage tap
  incr moved
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
set groups [balance_report "$moved gates moved up"]

# Macro stages of cts_macros.tcl
foreach entry $::dmc_macro_clock {
  lassign $entry inst_name pin
  set iterm [[$block findInst $inst_name] findITerm $pin]
  set time [balance_arrival [get_pins [string map {\\ ""} $inst_name]/$pin]]
  set levels [expr {int(round(($time - [dict get $groups ungated]) / $step))}]
  if {$levels <= 0} continue
  set stage [dmc_driver [$iterm getNet]]
  set tap [dmc_input_net $stage]
  for {set level 0} {$level < $levels} {incr level} {
    set above [dmc_driver $tap]
    if {$above eq "" || ![dmc_is_buffer $above]} break
    set tap [dmc_input_net $above]
  }
  foreach port [$stage getITerms] {
    if {[$port isInputSignal]} {
      $port disconnect
      $port connect $tap
    }
  }
  utl::info FLW 965 [format "cts_balance: %s/%s at %.1f ps, its stage %d levels up on %s" $inst_name $pin \
    $time $levels [$tap getName]]
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max
balance_report "macros moved up"
