# Buffers halfway along the ECO's new nets whose extracted wires leave a load over the slew limit,
# sourced by eco/eco_post.tcl before its repair, with the sign-off's SPEF read and the incremental global
# route open. Such nets are new two-pin nets some 40 um long whose routes took 40 to 54 fF round 1.0's
# held wires (eco1_net_09526: a new XOR2 at (48.7, 61.3) um driving a new AO21 at (28.2, 41.0) um, 54.2
# fF, 0.72 ns at the load after the seventh try's second round). The resizer's repair_design left them as
# they were, and once a cell on the net is resized its estimate no longer shows the long route. Each such
# net gets one buffer (ECO_SLEW_BUFFER) between its driver and the centre of its failing loads, in front
# of every load; the repair then sizes it on estimates. Uses touchable, new_nets and block of the caller.

set slew_buffer_cell [expr {[info exists ::env(ECO_SLEW_BUFFER)] ? $::env(ECO_SLEW_BUFFER) : "BUFx4f_ASAP7_75t_SL"}]
set slew_prefix "eco1_slew_[regsub -all {[^A-Za-z0-9]} $::env(ECO_ROUTE_STEP) {}]"
utl::teeStringBegin
report_check_types -max_slew -violators -format end
set slew_report [utl::teeStringEnd]
# Nets of 1.0 that the apply step gave new loads (ECO_NETS, "changed")
set changed_nets [dict create]
foreach path $::env(ECO_NETS) {
  set file [open $path]
  foreach line [split [read $file] \n] {
    if {[lindex $line 0] eq "changed"} {
      dict set changed_nets [lindex $line 1] 1
    }
  }
  close $file
}
set slew_nets [dict create]
set split_nets [dict create]
foreach line [split $slew_report \n] {
  if {[llength $line] < 4 || ![string match *VIOLATED* $line]} continue
  set pins [get_pins -quiet [lindex $line 0]]
  if {[llength $pins] != 1} continue
  set net [sta::sta_to_db_net [get_nets -of_objects $pins]]
  if {$net eq "NULL" || [llength [$net getBTerms]] || [$net getFirstOutput] eq "NULL"} continue
  if {[dict exists $new_nets [$net getName]] && ![$net isDoNotTouch] && [get_property $pins direction] eq "input"} {
    dict lappend slew_nets [$net getName] [sta::sta_to_db_inst [get_cells -of_objects $pins]]
  } elseif {[dict exists $changed_nets [$net getName]]} {
    dict set split_nets [$net getName] 1
  }
}
set dbu [$block getDbUnitsPerMicron]
set slew_buffers 0
dict for {net_name loads} $slew_nets {
  set net [$block findNet $net_name]
  set box [[[$net getFirstOutput] getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set lx 0.0
  set ly 0.0
  foreach load $loads {
    set box [$load getBBox]
    set lx [expr {$lx + ([$box xMin] + [$box xMax]) / 2.0}]
    set ly [expr {$ly + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {($x + $lx / [llength $loads]) / 2.0 / $dbu}]
  set y [expr {($y + $ly / [llength $loads]) / 2.0 / $dbu}]
  # insert_buffer appends a number to the names that it is given
  set buffer [insert_buffer -buffer_cell $slew_buffer_cell -net [get_nets [$net getName]] -location [list $x $y] \
    -buffer_name "${slew_prefix}_" -net_name "${slew_prefix}_net"]
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "eco_slew_buffers: no buffer on $net_name"
  }
  dict set touchable [$inst getName] 1
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$other getSigType] ni {POWER GROUND}} {
      dict set new_nets [$other getName] 1
    }
  }
  incr slew_buffers
}
# A net of 1.0 over the limit whose driver the apply step gave new loads: those loads go behind a new
# buffer next to the held driver, as the apply step's split buffers do for three new loads or more, so
# that the driver sees 1.0's load again (u_cand_queue/count[1]'s output at 0.36 ns with seven loads).
set split_buffers 0
dict for {net_name -} $split_nets {
  set net [$block findNet $net_name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [dict exists $touchable [[$iterm getInst] getName]]} {
      lappend loads [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {![llength $loads]} continue
  set box [[[$net getFirstOutput] getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  set buffer [insert_buffer -buffer_cell $slew_buffer_cell -load_pins $loads -location [list $x $y] \
    -buffer_name "${slew_prefix}_split_" -net_name "${slew_prefix}_split_net"]
  $net setDoNotTouch $keep
  set inst [sta::sta_to_db_inst $buffer]
  if {$inst eq "NULL"} {
    utl::error FLW 954 "eco_slew_buffers: no buffer on $net_name"
  }
  dict set touchable [$inst getName] 1
  dict set new_nets [[[$inst findITerm Y] getNet] getName] 1
  incr split_buffers
}
utl::info FLW 953 "eco_slew_buffers: $slew_buffers new nets over the slew limit buffered halfway, new loads of $split_buffers nets of 1.0 split off"
