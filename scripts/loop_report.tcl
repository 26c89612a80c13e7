# Suppression write-back loop and thermal sensor interface of the flat routed design, one corner (sta -exit)
# Writes the worst paths term by term: bank read data through compare, victim choice and write mux to
# the next bank access, and every path into and out of the sensor. Exits with 1 on a negative slack in
# any group, or when a group has no path or the design can't be read.

try {
  source [file join [file dirname [info script]] flat_design.tcl]
  set label "loop report $flat_mode $flat_corner"
  set report [file join $flat_reports loop_${flat_mode}_$flat_corner.rpt]
  set stream [open $report w]
  puts $stream "write-back loop and sensor interface, $flat_mode $flat_corner\nSDC $flat_sdc\n"
  puts $stream [join $flat_annotation \n]
  close $stream
  set failures $flat_problems

  set banks [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39"]
  if {[llength $banks] != 4} { error "[llength $banks] banks, not four" }
  set bank_outputs [get_pins -of_objects $banks -filter "direction == output"]
  set bank_inputs [get_pins -of_objects $banks -filter "direction == input"]
  set sensor [get_cells -hierarchical -filter "ref_name == thermal_sensor"]
  if {[llength $sensor] != 1} { error "[llength $sensor] sensors, not one" }
  set sensor_outputs [get_pins -of_objects $sensor -filter "direction == output"]
  set sensor_inputs [get_pins -of_objects $sensor -filter "direction == input && name != clk"]

  set checks [dict get {ss {max min} ff {min} tt {max min}} $flat_corner]
  foreach check $checks {
    set name [dict get {max setup min hold} $check]
    foreach {group from to} [list \
      "bank read data to bank inputs" $bank_outputs $bank_inputs \
      "sensor outputs" $sensor_outputs {} \
      "sensor inputs" {} $sensor_inputs] {
      set arguments [list -path_delay $check -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1]
      if {[llength $from]} { lappend arguments -from $from }
      if {[llength $to]} { lappend arguments -to $to }
      set ends [find_timing_paths -path_delay $check {*}[expr {[llength $from] ? [list -from $from] : {}}] \
        {*}[expr {[llength $to] ? [list -to $to] : {}}]]
      if {![llength $ends]} { error "no $name path for $group" }
      set slack [sta::time_sta_ui [[lindex $ends 0] slack]]
      puts [format "%s: %-32s worst %s slack %.1f ps" $label $group $name $slack]
      if {$slack < 0} { lappend failures [format "%s %s %.1f ps" $name $group $slack] }
      set stream [open $report a]
      puts $stream [format "\n%s, %s: worst slack %.1f ps\n" $group $name $slack]
      close $stream
      report_checks {*}$arguments >> $report
    }
  }
} on error {message} {
  puts "loop report: FAIL, cannot run: $message"
  exit 1
}

# Verdict
if {[llength $failures]} {
  set verdict "$label: FAIL ([join $failures {; }])"
} else {
  set verdict "$label: PASS"
}
set stream [open $report a]
puts $stream "\n$verdict"
close $stream
puts "$label: report in $report"
puts $verdict
exit [expr {[llength $failures] ? 1 : 0}]
