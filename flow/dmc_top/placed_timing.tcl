# Setup of the placed top at the slow corner, by path group, and the table's write-back loop term by term
# Run through the flow's environment: ODB_FILE and TIMING_SDC name the inputs.

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(TIMING_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Late derates of the functional constraints, used to split the derate out of each delay
set cell_derate 1.05
set net_derate 1.05
set macro_derate 1.10

proc cells_of {master} {
  return [get_cells -hier -filter "ref_name == $master"]
}

proc pins_of {cells names} {
  set pins {}
  foreach cell $cells {
    foreach name $names {
      lappend pins {*}[get_pins -quiet -of_objects $cell -filter "lib_pin_name =~ $name"]
    }
  }
  return $pins
}

set banks [cells_of fakeram7_2048x39]
set partitions [cells_of dmc_capture]
set other_macros [concat [cells_of fakeram7_64x256] [cells_of thermal_sensor]]
set bank_clocks [pins_of $banks clk]
set bank_inputs [pins_of $banks {addr_in* wd_in* we_in ce_in}]

# Path groups
group_path -name scan -from [get_ports scan_in*]
group_path -name scan -to [get_ports scan_out*]
group_path -name writeback -from $bank_clocks -to $bank_inputs
group_path -name from_partition -from $partitions
group_path -name to_partition -to $partitions
group_path -name macro -from $other_macros
group_path -name to_macro -to [concat $banks $other_macros]
group_path -name input -from [all_inputs -no_clocks]
group_path -name output -to [all_outputs]

puts "\nSetup at the slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1

set groups {scan writeback from_partition to_partition macro to_macro input output core_clk ctrl_clk}
foreach group $groups {
  set ends [find_timing_paths -path_group $group -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $ends {
    set tns [expr {$tns + [$path_end slack]}]
  }
  set worst [find_timing_paths -path_group $group -group_path_count 1]
  set wns [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
  puts [format "group %-15s wns %8s ps  tns %10.1f ps  failing %5d" $group $wns \
    [sta::time_sta_ui $tns] [llength $ends]]
}

# The scan ports miss their functional budgets in this estimate, so the rest is also given without them.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
puts "\nSetup at the slow corner, scan ports left out"
report_worst_slack -max -digits 1
report_tns -digits 1
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# Worst paths of each group, with their logic depth
proc cell_of {pin} {
  return [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
}

foreach group $groups {
  puts "\nWorst paths, $group"
  foreach path_end [find_timing_paths -path_group $group -sort_by_slack -group_path_count 6 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set ends [list [cell_of $start] [cell_of $end]]
    set cells {}
    foreach point [get_property $path_end points] {
      set cell [cell_of [get_property $point pin]]
      if {$cell ne "" && $cell ni $ends && $cell ni $cells} {
        lappend cells $cell
      }
    }
    puts [format "%8.1f ps  depth %2d  %s -> %s" [sta::time_sta_ui [$path_end slack]] [llength $cells] \
      [get_full_name $start] [get_full_name $end]]
  }
}

# Write-back loop
# Each delay of the worst loop path is split into its nominal part and its derate. Wires are the
# steps from a driver to a load, cells the steps from a cell's input to its output.
proc loop_terms {path_end} {
  global cell_derate net_derate macro_derate
  set points [get_property $path_end points]
  set clock_arrival [sta::time_sta_ui [$path_end source_clk_latency]]
  set first [lindex $points 0]
  set clk_to_q [expr {[get_property $first arrival] - $clock_arrival}]
  set logic 0.0
  set buffers 0.0
  set wire 0.0
  set levels 0
  set buffer_count 0
  set previous [get_property $first arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set step [expr {$arrival - $previous}]
    set previous $arrival
    if {![$pin is_driver]} {
      set wire [expr {$wire + $step}]
    } elseif {[string match {BUF*} [get_property [$pin instance] ref_name]]} {
      set buffers [expr {$buffers + $step}]
      incr buffer_count
    } else {
      set logic [expr {$logic + $step}]
      incr levels
    }
  }
  set derate [expr {$clk_to_q * (1 - 1 / $macro_derate) + ($logic + $buffers) * (1 - 1 / $cell_derate) \
    + $wire * (1 - 1 / $net_derate)}]
  set period [get_property [$path_end target_clk] period]
  set capture [sta::time_sta_ui [$path_end target_clk_delay]]
  set setup [sta::time_sta_ui [$path_end margin]]
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set uncertainty [expr {$period + $capture - $setup - $required}]
  set nominal [list [expr {$clk_to_q / $macro_derate}] [expr {$logic / $cell_derate}] \
    [expr {$buffers / $cell_derate}] [expr {$wire / $net_derate}]]
  return [list $clock_arrival $capture $period $setup $uncertainty $derate $levels $buffer_count \
    {*}$nominal [sta::time_sta_ui [$path_end slack]]]
}

proc report_loop {title path_end} {
  lassign [loop_terms $path_end] launch capture period setup uncertainty derate levels buffer_count \
    clk_to_q logic buffers wire slack
  puts "\n$title: [get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
  puts [format "  %-38s %7.1f ps" "clock period" $period]
  puts [format "  %-38s %7.1f ps" "launch clock arrival at the bank" $launch]
  puts [format "  %-38s %7.1f ps" "capture clock arrival at the bank" $capture]
  puts [format "  %-38s %7.1f ps" "macro clk to rd_out (nominal)" $clk_to_q]
  puts [format "  %-38s %7.1f ps  (%d cells)" "logic (nominal)" $logic $levels]
  puts [format "  %-38s %7.1f ps  (%d buffers)" "repair buffers (nominal)" $buffers $buffer_count]
  puts [format "  %-38s %7.1f ps" "wire (nominal)" $wire]
  puts [format "  %-38s %7.1f ps" "derate (10% macro, 5% cells and nets)" $derate]
  puts [format "  %-38s %7.1f ps" "macro setup" $setup]
  puts [format "  %-38s %7.1f ps" "setup uncertainty" $uncertainty]
  puts [format "  %-38s %7.1f ps" "slack" $slack]
}

set worst [find_timing_paths -from $bank_clocks -to $bank_inputs -group_path_count 1]
if {![llength $worst]} {
  utl::error FLW 951 "placed_timing: no path from a bank's read data to a bank's inputs"
}
report_loop "Worst write-back path" [lindex $worst 0]
foreach {kind names} {address addr_in* "write data" wd_in* "write enable" we_in "chip enable" ce_in} {
  set path_end [find_timing_paths -from $bank_clocks -to [pins_of $banks $names] -group_path_count 1]
  if {[llength $path_end]} {
    report_loop "Worst to $kind" [lindex $path_end 0]
  }
}

puts ""
report_checks -from $bank_clocks -to $bank_inputs -path_delay max -fields {input_pin slew cap fanout} \
  -digits 1
