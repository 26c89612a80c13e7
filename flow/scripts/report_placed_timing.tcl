# Setup timing of a placed database at the slow corner alone, against a sign-off mode's constraints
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

# Path groups
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}
set macros {}
foreach master [lsort -unique $macro_masters] {
  lappend macros {*}[get_cells -filter "ref_name == $master" *]
}
group_path -name in2reg -from [all_inputs -no_clocks]
group_path -name reg2out -to [all_outputs]
group_path -name macro2reg -from $macros
group_path -name reg2macro -to $macros

puts "\nSetup at the slow corner"
report_worst_slack -max -digits 1
report_tns -digits 1

# Worst slack, total negative slack and failing endpoints of each group
set groups {in2reg reg2out macro2reg reg2macro}
foreach clock [all_clocks] {
  lappend groups [get_name $clock]
}
foreach group $groups {
  set ends [find_timing_paths -path_group $group -sort_by_slack -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path_end $ends {
    set tns [expr {$tns + [$path_end slack]}]
  }
  set worst [find_timing_paths -path_group $group -group_path_count 1]
  set wns [expr {[llength $worst] ? [format %.1f [sta::time_sta_ui [[lindex $worst 0] slack]]] : "none"}]
  puts [format "group %-10s wns %8s ps  tns %10.1f ps  failing %5d" $group $wns \
    [sta::time_sta_ui $tns] [llength $ends]]
}

# Start, end and logic depth of the worst paths of each group
proc cell_of {pin} {
  return [expr {[$pin is_top_level_port] ? "" : [get_full_name [$pin instance]]}]
}

foreach group $groups {
  puts "\nWorst paths, $group"
  foreach path_end [find_timing_paths -path_group $group -sort_by_slack -group_path_count 8 \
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
    set depth [llength $cells]
    set start [get_full_name $start]
    set end [get_full_name $end]
    puts [format "%8.1f ps  depth %2d  %s -> %s" [sta::time_sta_ui [$path_end slack]] $depth $start $end]
  }
}

puts ""
report_checks -path_delay max -group_path_count 1 -fields {fanout cap slew} -digits 1
