# Balancing of the top's trees to the partitions (POST_CTS_TCL)
# The partitions' registers sit behind the H and their own internal latency, the mean that the
# partition's views give beside them. The top's core registers are delayed to meet them by stages
# ahead of clk_core_root, and the control registers to meet the core ones by stages ahead of the control
# gate. If the top's registers come later instead, the stages go ahead of the H.

source [file join $::env(DMC_FLOW_SCRIPTS) cts_macros.tcl]
if {[info exists ::env(DMC_LEAF_SLEW)] && $::env(DMC_LEAF_SLEW) ne ""} {
  source [file join $::env(DMC_FLOW_SCRIPTS) clock_leaf_split.tcl]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clock buffers outside the center column
# Only the H and the trunk, which are built by hand, should run west or east of the partitions' inner
# edges. A tree buffer there means that its registers were placed there, so it is reported and left
# where the tree builder put it.
set inner {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dmc_capture"} {
    set box [$inst getBBox]
    lappend inner [$box xMin] [$box xMax]
  }
}
set inner [lsort -integer $inner]
set west_edge [lindex $inner 3]
set east_edge [lindex $inner 4]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [dmc_driver $net]
  if {$driver eq "" || ![dmc_is_buffer $driver] || [$driver isDoNotTouch]} continue
  lassign [$driver getLocation] x y
  if {$x > $west_edge && $x < $east_edge} continue
  utl::warn FLW 987 [format "clock_balance: tree buffer %s at (%.1f, %.1f) um, outside the center column" \
    [$driver getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
set ::pad_cell BUFx4_ASAP7_75t_L

# Internal latency of the partition: the mean over its registers from the clock pin at the slow corner,
# written beside its views
set view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *dmc_capture_slow.lib]
if {$view eq ""} {
  utl::error FLW 980 "clock_balance: no slow view of dmc_capture in ADDITIONAL_LIBS"
}
set latency_file [string map {_slow.lib _slow_latency.txt} $view]
if {![file exists $latency_file]} {
  utl::error FLW 981 "clock_balance: no $latency_file"
}
set stream [open $latency_file]
set internal [string trim [read $stream]]
close $stream

# Late rise arrival of a clock pin at the slow corner, in ps
proc dmc_arrival {pin} {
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

proc dmc_mean {values} {
  if {![llength $values]} { return 0.0 }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean latency of the top's own registers of a clock, and of the partitions' registers
proc dmc_register_latency {clock} {
  set values {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
    if {$master eq "dmc_capture" || [string match ICG* $master] || [string match fakeram* $master]} continue
    set time [dmc_arrival $pin]
    if {$time ne ""} { lappend values $time }
  }
  return [dmc_mean $values]
}

# DMC_CLOCK_BALANCE_OFFSET (ps) is added to the partitions' side: the measured difference between the
# estimate here and the routed, flat result (see config.mk).
set ::dmc_balance_offset [expr {[info exists ::env(DMC_CLOCK_BALANCE_OFFSET)] ? $::env(DMC_CLOCK_BALANCE_OFFSET) : 0.0}]

proc dmc_partition_latency {internal} {
  set values {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dmc_capture"} continue
    set time [dmc_arrival [get_pins [$inst getName]/core_clk]]
    if {$time eq ""} {
      utl::error FLW 985 "clock_balance: no clock arrival at [$inst getName]/core_clk"
    }
    lappend values $time
  }
  return [expr {[dmc_mean $values] + $internal + $::dmc_balance_offset}]
}

proc dmc_update {} {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

source [file join $::env(DMC_FLOW_SCRIPTS) clock_stage.tcl]

# One more stage ahead of the given input pins, near the first of them
proc dmc_pad {iterms name} {
  lassign [[lindex $iterms 0] getAvgXY] ok x y
  set dbu [[ord::get_db_block] getDefUnits]
  set net [[lindex $iterms 0] getNet]
  set insts [lmap iterm $iterms {$iterm getInst}]
  $net setDoNotTouch 0
  foreach inst $insts { $inst setDoNotTouch 0 }
  dmc_clock_stage $iterms $::pad_cell $name [expr {double($x) / $dbu - 1.0}] [expr {double($y) / $dbu}]
  $net setDoNotTouch 1
  foreach inst $insts {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_h_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

proc dmc_input {inst_name pin} {
  return [[[ord::get_db_block] findInst $inst_name] findITerm $pin]
}

set_propagated_clock [all_clocks]
dmc_update

# Ungated registers against gated ones (DMC_BALANCE_UNGATED)
# The tree builder hangs the top's clock gates on a shallow tree of their own and builds a tree below
# each gate, and the registers behind the gates came 50 to 60 ps after the ungated ones on the register
# tree (trial t5 of the third pass: 1,447 registers at 480 to 520 ps, the rest at 530 to 590 ps). Pad
# stages go ahead of the register tree's root until the two means are within half a stage.
proc dmc_gated {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver [dmc_driver $net]
    if {$driver eq ""} { return 0 }
    if {[string match ICG* [[$driver getMaster] getName]]} { return 1 }
    if {![dmc_is_buffer $driver]} { return 0 }
    set net [dmc_input_net $driver]
    if {$net eq ""} { return 0 }
  }
  return 0
}

proc dmc_gated_latencies {} {
  set gated {}
  set ungated {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [[$inst getMaster] getName]
    if {$master eq "dmc_capture" || [string match ICG* $master] || [string match fakeram* $master]} continue
    set time [dmc_arrival $pin]
    if {$time eq ""} continue
    set iterm [$inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL"} continue
    if {[dmc_gated $iterm]} { lappend gated $time } else { lappend ungated $time }
  }
  return [list [dmc_mean $gated] [llength $gated] [dmc_mean $ungated] [llength $ungated]]
}

if {[info exists ::env(DMC_BALANCE_UNGATED)] && $::env(DMC_BALANCE_UNGATED)} {
  set regs_net [$block findNet clk_core_root_net_regs]
  if {$regs_net eq "NULL"} {
    utl::error FLW 988 "clock_balance: no net clk_core_root_net_regs"
  }
  set regs_root [dmc_driver $regs_net]
  lassign [dmc_gated_latencies] gated_mean gated_count ungated_mean ungated_count
  utl::info FLW 989 [format "clock_balance: gated registers %.1f ps (%d), ungated %.1f ps (%d)" \
    $gated_mean $gated_count $ungated_mean $ungated_count]
  set stages 0
  set step 30.0
  while {$stages < 4 && $gated_mean - $ungated_mean > $step / 2} {
    incr stages
    dmc_pad [list [$regs_root findITerm A]] clk_pad_regs_$stages
    dmc_update
    set before $ungated_mean
    lassign [dmc_gated_latencies] gated_mean gated_count ungated_mean ungated_count
    set step [expr {max(5.0, $ungated_mean - $before)}]
  }
  utl::info FLW 979 [format "clock_balance: %d stages ahead of the register tree, gated %.1f ps, ungated %.1f ps" \
    $stages $gated_mean $ungated_mean]
}

set top [dmc_register_latency core_clk]
set partitions [dmc_partition_latency $internal]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clk_trunk_* $name] && ![string match clk_h_* $name] && $name ne "clk_core_root"} continue
  lassign [$inst getLocation] x y
  utl::info FLW 986 [format "clock_balance: %-18s at (%6.1f, %6.1f) %6.1f ps" $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [dmc_arrival [get_pins $name/Y]]]
}
utl::info FLW 982 [format "clock_balance: core registers %.1f ps, partition registers %.1f ps (internal %.1f ps, offset %.1f ps)" \
  $top $partitions $internal $::dmc_balance_offset]

# Core tree against the partitions
# A pad stage costs about 30 ps at SS (measured in the first runs). Stages go on one side only, and
# only while the gap exceeds half a stage.
set stages 0
set step 30.0
set gap [expr {$partitions - $top}]
set direction [expr {$gap > 0 ? 1 : -1}]
while {$stages < 24 && $direction * ($partitions - $top) > $step / 2} {
  incr stages
  if {$direction > 0} {
    dmc_pad [list [dmc_input clk_core_root A]] clk_pad_core_$stages
  } else {
    dmc_pad [list [dmc_input clk_h_west A] [dmc_input clk_h_east A]] clk_pad_h_$stages
  }
  dmc_update
  set before [expr {$partitions - $top}]
  set top [dmc_register_latency core_clk]
  set partitions [dmc_partition_latency $internal]
  set step [expr {max(5.0, abs($before - ($partitions - $top)))}]
}
utl::info FLW 983 [format "clock_balance: %d stages, core registers %.1f ps, partition registers %.1f ps" \
  $stages $top $partitions]

# Control tree against the core
set gate [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] {*u_clock_reset*u_ctrl_gate*u_icg}] 0]
set ctrl [dmc_register_latency ctrl_clk]
set stages 0
set step 30.0
while {$stages < 16 && $top - $ctrl > $step / 2} {
  incr stages
  dmc_pad [list [dmc_input $gate CLK]] clk_pad_ctrl_$stages
  dmc_update
  set before $ctrl
  set ctrl [dmc_register_latency ctrl_clk]
  set step [expr {max(5.0, $ctrl - $before)}]
}
utl::info FLW 984 [format "clock_balance: %d stages, control registers %.1f ps against core %.1f ps" \
  $stages $ctrl $top]

foreach inst [$block getInsts] {
  if {[string match clk_pad_* [$inst getName]]} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match clk_pad_* [$net getName]]} { $net setDoNotTouch 1 }
}
source [file join $::env(DMC_FLOW_SCRIPTS) join_supplies.tcl]

source [file join $::env(DMC_FLOW_SCRIPTS) cts_repair.tcl]
