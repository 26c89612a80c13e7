# Flat setup and hold of dmc_top with its partitions, for one corner and mode (sta -exit)

try {
  source [file join [file dirname [info script]] flat_design.tcl]
  set label "flat timing $flat_mode $flat_corner"
  set summary [file join $flat_reports flat_timing_${flat_mode}_$flat_corner.rpt]
  set paths [file join $flat_reports flat_timing_${flat_mode}_${flat_corner}_paths.rpt]
  set report [open $summary w]
  puts $report "$label\nTop netlist [flat_setting FLAT_TOP_NETLIST]\nPartition netlist [flat_setting FLAT_CAPTURE_NETLIST]\nSDC $flat_sdc\n"

  puts $report [join $flat_annotation \n]
  set failures $flat_problems

  # Worst slack per path group, setup at the slow and typical corners and hold at every corner, and the
  # worst endpoint inside each partition
  set checks [dict get {ss {max min} ff {min} tt {max min}} $flat_corner]
  close [open $paths w]
  puts $report [format "%-6s %-14s %10s  %s" check group "slack (ps)" endpoint]
  foreach check $checks {
    set name [dict get {max setup min hold} $check]
    foreach group [sta::path_group_names] {
      if {$group eq "unconstrained"} continue
      set ends [find_timing_paths -path_delay $check -path_group [list $group] -group_path_count 1]
      if {![llength $ends]} {
        puts $report [format "%-6s %-14s %10s" $name $group none]
        continue
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      set line [format "%-6s %-14s %10.1f  %s" $name $group $slack [get_full_name [$end pin]]]
      puts "$label: $line"
      puts $report $line
      if {$slack < 0} { lappend failures [format "%s %s %.1f ps" $name $group $slack] }
    }
    # Worst endpoint inside each partition, so that a miss there shows even where a top path is worse
    foreach instance $flat_partitions {
      set inside [get_pins -quiet -hierarchical -filter "full_name =~ $instance/*" [all_registers -data_pins]]
      set ends [expr {[llength $inside] ? [find_timing_paths -path_delay $check -to $inside -group_path_count 1] : {}}]
      if {![llength $ends]} {
        lappend failures "$name $instance: no timed endpoint inside"
        continue
      }
      set end [lindex $ends 0]
      set slack [sta::time_sta_ui [$end slack]]
      set line [format "%-6s %-14s %10.1f  %s" $name $instance $slack [get_full_name [$end pin]]]
      puts "$label: $line"
      puts $report $line
      if {$slack < 0} { lappend failures [format "%s %s %.1f ps" $name $instance $slack] }
    }
    report_checks -path_delay $check -group_path_count 5 -format full_clock_expanded \
      -fields {slew capacitance fanout} -digits 1 >> $paths
  }

  close $report
  puts "$label: summary in $summary, worst paths in $paths"
} on error {message} {
  puts "flat timing: FAIL, cannot run: $message"
  exit 1
}

if {[llength $failures]} {
  puts "$label: FAIL ([join $failures {; }])"
  exit 1
}
puts "$label: PASS"
