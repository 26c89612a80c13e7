# Clock trunk and H of dmc_top (PRE_CTS_TCL)
# The trunk runs from the root mux at the southwest corner along the south strip, north up the lookup
# strip to the die center, and on as an H to the partitions' clock pins. The control-clock gate and the
# root of the top's own register tree sit at the hub. The tree builder then gets only the nets below the
# hub (-clk_nets), so that it leaves the trunk alone.
# Sourced inside a procedure of the flow: what later hooks read is kept in :: variables.

set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]

proc dmc_find_inst {pattern} {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    utl::error FLW 970 "clock_trunk: [llength $found] instances match $pattern"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc dmc_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  utl::error FLW 971 "clock_trunk: [$inst getName] drives no net"
}

set mux [dmc_find_inst {*u_clock_mux*u_mux}]
set ctrl_gate [dmc_find_inst {*u_clock_reset*u_ctrl_gate*u_icg}]
set root [dmc_output_net $mux]

# The root mux is an AO22 cell that synthesis took in RVT. Its SLVT twin takes about 10 ps off the
# whole tree at SS.
set fast_mux [[ord::get_db] findMaster [regsub {_(R|L)$} [[$mux getMaster] getName] _SL]]
if {$fast_mux ne "NULL"} { $mux swapMaster $fast_mux }
set ctrl_root [dmc_output_net $ctrl_gate]

# Macros off the clock
# Banks and FIFO go back on the leaves of their own register tree after it (cts_macros.tcl).
set ::dmc_macro_clock {}
set macro_pins {}
set gated_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match fakeram7_* $master] && $master ne "thermal_sensor"} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net eq "NULL"} continue

  # The sensor sits behind a clock gate of its own, which stops its clock during the unit reset. It stays
  # on that gate's net, which the tree builder takes with the other gated nets.
  set gate ""
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal] && [string match ICG* [[[$pin getInst] getMaster] getName]]} { set gate [$pin getInst] }
  }
  if {$gate ne ""} {
    lappend gated_macros [list $gate $iterm]
    continue
  }

  lappend macro_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}

# Partition clock pins, ordered northwest, southwest, northeast, southeast
set partition_pins {}
foreach iterm [$root getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "dmc_capture"} {
    lassign [$iterm getAvgXY] ok x y
    lappend partition_pins [list [expr {$x > $center_x * $dbu}] [expr {$y < $center_y * $dbu}] $iterm $x $y]
  }
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 972 "clock_trunk: [llength $partition_pins] partition clock pins on [$root getName], expected 4"
}
set partition_pins [lsort -integer -index 1 [lsort -integer -index 0 $partition_pins]]

source [file join $::env(DMC_FLOW_SCRIPTS) clock_stage.tcl]

# Trunk
# SLVT BUFx16f stages about 85 um apart on M5, the first beside the root mux, whose own drive is weak.
# A stage's wire and load then cost about as much as its cell.
set trunk_cell BUFx16f_ASAP7_75t_SL
set strip_y 3.8
lassign [$mux getLocation] mux_x mux_y
set trunk_points [list \
  [list [expr {double($mux_x) / $dbu + 3.0}] $strip_y] \
  [list 91.0 $strip_y] \
  [list $center_x $strip_y] \
  [list $center_x [expr {($strip_y + $center_y) / 2}]] \
  [list $center_x $center_y]]

set net $root
set index 0
foreach point $trunk_points {
  incr index
  set net [dmc_clock_stage [dmc_sinks $net] $trunk_cell clk_trunk_$index {*}$point]
}
set hub $net

# H to the partitions
# One stage at each end of the cross bar, in the channel between the partitions and the outer banks,
# and one stage at each clock pin.
set h_cell BUFx12f_ASAP7_75t_SL
set channel_left 109.8
set channel_right [expr {2 * $center_x - $channel_left}]
foreach side {0 1} x [list $channel_left $channel_right] label {west east} {
  set loads {}
  foreach entry $partition_pins {
    if {[lindex $entry 0] == $side} { lappend loads [lindex $entry 2] }
  }
  dmc_clock_stage $loads $h_cell clk_h_$label $x $center_y
  foreach entry $partition_pins {
    if {[lindex $entry 0] != $side} continue
    set iterm [lindex $entry 2]
    set pin_y [expr {double([lindex $entry 4]) / $dbu}]
    dmc_clock_stage [list $iterm] $h_cell clk_h_[[$iterm getInst] getName] $x $pin_y
  }
}

# Top register tree and control gate at the hub
# Every other sink of the hub goes behind one stage, whose output the tree builder takes as its root.
# clock_balance.tcl later adds delay ahead of it, or ahead of the H, to meet the partitions' latency.
set top_loads {}
foreach iterm [dmc_sinks $hub] {
  set inst [$iterm getInst]
  if {$inst eq $ctrl_gate || [string match clk_h_* [$inst getName]]} continue
  lappend top_loads $iterm
}
dmc_clock_stage $top_loads $h_cell clk_core_root [expr {$center_x + 3}] [expr {$center_y + 3}]
$ctrl_gate setLocation [expr {round(($center_x - 4) * $dbu)}] [expr {round(($center_y + 3) * $dbu)}]
$ctrl_gate setPlacementStatus PLACED

# A macro's own clock gate goes below its clock pin, outside the keep-out, so that the gated wire stays short
# and needs no buffer. The placer had drawn the sensor's gate to the other reset logic, 200 um south.
set macro_gates {}
foreach entry $gated_macros {
  lassign $entry gate iterm
  lassign [$iterm getAvgXY] ok px py
  set box [[$iterm getInst] getBBox]
  $gate setLocation [expr {round($px)}] [expr {[$box yMin] - round(6.0 * $dbu)}]
  $gate setPlacementStatus PLACED
  lappend macro_gates $gate
}

# The new stages are legalized where they stand and then kept there
detailed_placement
foreach inst [concat [list $ctrl_gate] $macro_gates [lmap name {clk_core_root} {$block findInst $name}]] {
  $inst setPlacementStatus FIRM
}

# Trunk cells and nets stay as built
set ::dmc_trunk_insts {}
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]] || [string match clk_h_* [$inst getName]]} {
    lappend ::dmc_trunk_insts [$inst getName]
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]] || [string match clk_h_* [$net getName]]} {
    $net setSigType CLOCK
    $net setDoNotTouch 1
  }
}
source [file join $::env(DMC_FLOW_SCRIPTS) join_supplies.tcl]

# Macros go back on the tree they came from
foreach entry $macro_pins {
  lassign $entry inst_name net_name
  set tree [expr {$net_name eq [$ctrl_root getName] ? [$ctrl_root getName] : "clk_core_root_net"}]
  lappend ::dmc_macro_clock [list $inst_name clk $tree]
}

# Nets for the tree builder: the core root, the control gate's output, and every gated net of the top
set clock_nets [list clk_core_root_net [$ctrl_root getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && $inst ne $ctrl_gate} {
    set gated [dmc_output_net $inst]
    if {[$gated getName] ni $clock_nets} { lappend clock_nets [$gated getName] }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join $clock_nets " "]]
# CTS_ARGS replaces the flow's cluster settings, so they are repeated here as flags.
if {[info exists ::env(CTS_CLUSTER_SIZE)] && $::env(CTS_CLUSTER_SIZE) ne ""} {
  lappend ::env(CTS_ARGS) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)
}
if {[info exists ::env(CTS_CLUSTER_DIAMETER)] && $::env(CTS_CLUSTER_DIAMETER) ne ""} {
  lappend ::env(CTS_ARGS) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)
}
utl::info FLW 973 "clock_trunk: [llength $::dmc_trunk_insts] trunk cells, [llength $::dmc_macro_clock] macro clock pins off, [llength $clock_nets] nets for the tree builder"
