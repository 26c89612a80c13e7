# Ports and the sensor's clock of the flat routed design while the unit reset is asserted, one corner (sta -exit)
# Reads constraints/dmc_top_reset.sdc (FLAT_MODE=reset). Exits with 1 when the sensor's clock runs at the
# core rate, when a port that a receiver samples misses its budget, or when the design can't be read.

try {
  source [file join [file dirname [info script]] flat_design.tcl]
  if {$flat_mode ne "reset"} { error "FLAT_MODE is $flat_mode, not reset" }
  set label "reset timing $flat_corner"
  set failures $flat_problems
  set lines [list "unit reset held, $flat_corner" "SDC $flat_sdc" {*}$flat_annotation]

  # Reset state
  lappend lines "registers held: [join $reset_state {, }]"
  lappend lines [format "control clock gate enable %s, ctrl_clk period %.0f ps" $ctrl_enable \
    [get_property [get_clocks ctrl_clk] period]]
  lappend lines "ctrl_clken register data input $reset_clken"

  # Sensor clock
  set sensor [get_cells -hierarchical -filter "ref_name == thermal_sensor"]
  if {[llength $sensor] != 1} { error "[llength $sensor] sensors, not one" }
  set sensor_clock [get_pins -of_objects $sensor -filter "name == clk"]
  set sensor_gate [get_cells -quiet u_clock_reset/u_sensor_gate/u_icg]
  set sensor_enable [expr {[llength $sensor_gate] ? [sim_value u_clock_reset/u_sensor_gate/u_icg/ENA] : "none"}]
  set sensor_periods {}
  foreach clock [get_property $sensor_clock clocks] {
    lappend sensor_periods [get_property $clock period]
  }
  if {$sensor_enable eq "0"} {
    lappend lines "sensor clock: gate enable 0, stopped"
  } elseif {![llength $sensor_periods]} {
    error "no clock reaches [get_full_name $sensor_clock] and its gate is not held closed"
  } else {
    set fastest [tcl::mathfunc::min {*}$sensor_periods]
    lappend lines [format "sensor clock: gate enable %s, period %.0f ps" $sensor_enable $fastest]
    if {$fastest < 1882} { lappend failures [format "sensor clock at a period of %.0f ps" $fastest] }
  }

  # Ports
  set ports [get_ports {csr_* thermal_alarm}]
  if {$reset_clken eq "0"} {
    lappend lines "ports: ctrl_clken held low, so no receiver acts during the reset"
  } else {
    foreach check {max min} {
      if {$flat_corner eq "ff" && $check eq "max"} continue
      set name [dict get {max setup min hold} $check]
      set worst {}
      foreach direction {from to} {
        set paths [find_timing_paths -path_delay $check -$direction $ports -group_path_count 1]
        foreach path $paths { lappend worst [sta::time_sta_ui [$path slack]] }
      }
      if {![llength $worst]} { error "no $name path at the ports" }
      set slack [tcl::mathfunc::min {*}$worst]
      lappend lines [format "ports: worst %s slack %.1f ps" $name $slack]
      if {$slack < 0} { lappend failures [format "ports %s %.1f ps" $name $slack] }
    }
    set report [file join $flat_reports reset_ports_$flat_corner.rpt]
    report_checks -path_delay min_max -from $ports -group_path_count 5 -format full_clock_expanded -digits 1 > $report
    report_checks -path_delay min_max -to $ports -group_path_count 5 -format full_clock_expanded -digits 1 >> $report
  }

  set verdict [expr {[llength $failures] ? "FAIL ([join $failures {; }])" : "PASS"}]
  lappend lines "$label: $verdict"
  set stream [open [file join $flat_reports reset_$flat_corner.rpt] w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit [expr {[llength $failures] ? 1 : 0}]
} on error message {
  puts "reset timing: FAIL, cannot run: $message"
  exit 1
}
