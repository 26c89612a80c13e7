# Partition budgets at SS as the routed top sees them, one SDC per instance, and a comparison with the flat run (sta -exit)

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { error "$name is not set" }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} { error "$path cannot be read" }
  return $path
}

# Worst of the rise and fall values of a pin property, or "" where no path is timed
proc worst {pin property side {transitions {rise fall}}} {
  set found ""
  foreach transition $transitions {
    set value [get_property $pin ${property}_${side}_$transition]
    if {![string is double -strict $value] || abs($value) > 1e9} continue
    if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} { set found $value }
  }
  return $found
}

# Required time at a pin, from its arrival and slack per transition
proc required {pin side} {
  set found ""
  foreach transition {rise fall} {
    set arrival [get_property $pin arrival_${side}_$transition]
    set slack [get_property $pin slack_${side}_$transition]
    if {![string is double -strict $arrival] || ![string is double -strict $slack] || abs($slack) > 1e9} continue
    set time [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    if {$found eq "" || ($side eq "max" ? $time < $found : $time > $found)} { set found $time }
  }
  return $found
}

proc net_load {net} {
  sta::capacitance_sta_ui [$net capacitance [sta::cmd_scene] max]
}

try {
  set root [file normalize [file join [file dirname [info script]] ..]]
  set views [setting BUDGET_CAPTURE_VIEWS]
  set out [setting BUDGET_OUT]
  file mkdir $out

  # The kit's Liberty repeats a timing group on some output pins of every SIMPLE library.
  suppress_msg 1212

  # Standard cells, macros and the sensor at SS, and the partition as its slow timing view
  set kit [file join [setting FLOW_HOME] platforms asap7 lib NLDM]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [readable [file join $kit asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz]]
    }
    read_liberty [readable [file join $kit asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]]
  }
  foreach macro {fakeram7_2048x39 fakeram7_64x256} {
    read_liberty [readable [file join $kit $macro.lib]]
  }
  read_liberty [readable [file join $root views thermal_sensor_ss.lib]]
  read_liberty [readable [file join $views dmc_capture_slow.lib]]

  # Mean register latency from the partition's clock pin, written beside its timing view
  set stream [open [readable [file join $views dmc_capture_slow_latency.txt]]]
  set latency [string trim [read $stream]]
  close $stream

  # Routed top
  read_verilog [readable [setting BUDGET_TOP_NETLIST]]
  if {![link_design dmc_top]} { error "dmc_top does not link" }
  read_spef [readable [setting BUDGET_TOP_SPEF]]
  set ::clock_tree_built 1
  read_sdc [readable [file join $root constraints dmc_top_func.sdc]]
  set_propagated_clock [all_clocks]

  # Whole-design update first, since a pin queried before it can read as untimed
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  set instances [lsort [lmap cell [get_cells -filter "ref_name == dmc_capture"] {get_full_name $cell}]]
  if {[llength $instances] != 4} { error "dmc_top holds [llength $instances] instances of dmc_capture, not four" }

  set period [get_property [get_clocks core_clk] period]
  set setup_uncertainty 30
  set hold_uncertainty 8

  # Shares of the cycle that the specification leaves outside the partition, from its mean register arrival
  proc share {port direction} {
    if {[regexp {^(ing|adm|egr)_} $port]} { return 450 }
    return [expr {$direction eq "input" ? 500 : 550}]
  }

  # Flat run, worst slack through each port
  set flat [dict create]
  set stream [open [readable [setting BUDGET_FLAT_SLACK]]]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] instance port direction setup hold
    dict set flat $instance $port [list $setup $hold]
  }
  close $stream

  set budgets [dict create]
  foreach instance $instances {
    # The budgets count from the clock pin's arrival midway between early and late. The flat run credits
    # back the derate on the trunk that the partition shares with the top's registers, and the midpoint
    # comes closest to that.
    set clock_pin [get_pins $instance/core_clk]
    set early [worst $clock_pin arrival min rise]
    set late [worst $clock_pin arrival max rise]
    if {$early eq "" || $late eq ""} { error "$instance/core_clk has no clock arrival" }
    set clock_arrival [expr {($early + $late) / 2.0}]

    set lines {}
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      # The timing view lists the supply pins as plain inputs.
      if {$port in {core_clk VDD VSS}} continue
      set direction [get_property $pin direction]
      set net [get_nets -quiet -of_objects $pin]
      if {$net eq "" || $net eq "NULL"} {
        puts "partition budgets: $instance/$port is not connected at the top"
        set load 0.0
      } else {
        set load [expr {[net_load $net] - [get_property [get_lib_pins "dmc_capture/$port"] capacitance]}]
      }
      set note ""

      if {$direction eq "input"} {
        # The driver's own delay is taken out of the input delay, since the partition's timing adds it
        # again for the driving cell.
        set driver {}
        if {$net ne "" && $net ne "NULL"} { set driver [get_pins -quiet -of_objects $net -filter "direction == output"] }
        set late_arrival [worst $pin arrival max]
        set early_arrival [worst $pin arrival min]
        set driving ""
        if {[llength $driver] == 1} {
          set cell [get_cells -of_objects $driver]
          set from ""
          set from_late ""
          set from_early ""
          foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[sta::is_clock $input]} {
              set from $input
              set from_late [worst $input arrival max rise]
              set from_early [worst $input arrival min rise]
              break
            }
            set arrival [worst $input arrival max]
            if {$arrival ne "" && ($from_late eq "" || $arrival > $from_late)} {
              set from $input
              set from_late $arrival
              set from_early [worst $input arrival min]
            }
          }
          set driver_late [worst $driver arrival max]
          set driver_early [worst $driver arrival min]
          if {$from ne "" && $driver_late ne "" && $late_arrival ne ""} {
            set late_arrival [expr {$late_arrival - ($driver_late - $from_late)}]
            set early_arrival [expr {$early_arrival - ($driver_early - $from_early)}]
            set slew [get_property $from slew_max]
            set driving [format "set_driving_cell -lib_cell %s -pin %s -from_pin %s -input_transition_rise %.1f -input_transition_fall %.1f" \
              [get_property $cell ref_name] [get_property $driver lib_pin_name] [get_property $from lib_pin_name] $slew $slew]
          }
        }
        if {$driving eq ""} {
          set driving "set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y"
        }
        if {$late_arrival eq "" || $early_arrival eq ""} {
          set max_delay [expr {[share $port input] + $latency}]
          set min_delay $latency
          set note "not timed at the top in this mode, so the specification's share stands"
        } else {
          set max_delay [expr {$late_arrival - $clock_arrival}]
          set min_delay [expr {$early_arrival - $clock_arrival}]
        }
        lappend lines [list $port input $driving $load $max_delay $min_delay $note]
      } else {
        set late_required [required $pin max]
        set early_required [required $pin min]
        if {$late_required eq "" || $early_required eq ""} {
          set max_delay [expr {[share $port output] - $latency}]
          set min_delay [expr {-$latency}]
          set note "not timed at the top in this mode, so the specification's share stands"
        } else {
          set max_delay [expr {$period - $setup_uncertainty - ($late_required - $clock_arrival)}]
          set min_delay [expr {$hold_uncertainty + $clock_arrival - $early_required}]
        }
        lappend lines [list $port output "" $load $max_delay $min_delay $note]
      }
      dict set budgets $instance $port [list $direction $max_delay $min_delay [expr {$note ne ""}]]
    }

    # SDC of the instance
    set file [file join $out $instance.sdc]
    set stream [open $file w]
    puts $stream "# Budget of $instance at SS from the routed top, generated by scripts/partition_budgets.tcl; do not edit."
    puts $stream "# Port delays count from the arrival at the partition's clock pin (ps, fF)."
    puts $stream [format "# Clock pin arrival at the top %.1f ps (early %.1f, late %.1f)." $clock_arrival $early $late]
    puts $stream ""
    puts $stream "# Clock"
    puts $stream [format "create_clock -name core_clk -period %.0f \[get_ports core_clk\]" $period]
    puts $stream "set_clock_uncertainty -setup $setup_uncertainty \[get_clocks core_clk\]"
    puts $stream "set_clock_uncertainty -hold $hold_uncertainty \[get_clocks core_clk\]"
    puts $stream "set_propagated_clock \[get_clocks core_clk\]"
    puts $stream "set_case_analysis 0 \[get_ports scan_en\]"
    puts $stream ""
    puts $stream "# On-chip variation"
    puts $stream "set_timing_derate -cell_delay -early 0.95"
    puts $stream "set_timing_derate -cell_delay -late 1.05"
    puts $stream "set_timing_derate -net_delay -early 0.95"
    puts $stream "set_timing_derate -net_delay -late 1.05"
    puts $stream "set_timing_derate -cell_delay -early 0.90 \[get_lib_cells {*/fakeram_256x128 */fakeram_256x64}\]"
    puts $stream "set_timing_derate -cell_delay -late 1.10 \[get_lib_cells {*/fakeram_256x128 */fakeram_256x64}\]"
    foreach {title pattern direction} {
      "Drop inputs" {^(ing|adm|egr)_} input
      "Inputs from the top" {^(?!(ing|adm|egr)_)} input
      "Outputs to the top" {} output
    } {
      puts $stream "\n# $title"
      foreach line [lsort -dictionary -index 0 $lines] {
        lassign $line port port_direction driving load max_delay min_delay note
        if {$port_direction ne $direction || ![regexp $pattern $port]} continue
        set target "\[get_ports {$port}\]"
        if {$note ne ""} { puts $stream "# $port is $note." }
        if {$direction eq "input"} {
          puts $stream "$driving $target"
          puts $stream [format "set_load %.2f %s" $load $target]
          puts $stream [format "set_input_delay -clock core_clk -max %.1f %s" $max_delay $target]
          puts $stream [format "set_input_delay -clock core_clk -min %.1f %s" $min_delay $target]
        } else {
          puts $stream [format "set_load %.2f %s" $load $target]
          puts $stream [format "set_output_delay -clock core_clk -max %.1f %s" $max_delay $target]
          puts $stream [format "set_output_delay -clock core_clk -min %.1f %s" $min_delay $target]
        }
      }
    }
    close $stream
    puts [format "partition budgets: %s, %d ports, clock pin at %.1f ps, %s" $instance [llength $lines] $clock_arrival $file]
  }

  # Comparison by port, bus bits together. Budgets are shown from the partition's mean register arrival,
  # as the specification gives its shares: the input delay less that latency, the output delay plus it.
  set groups [dict create]
  dict for {instance ports} $budgets {
    dict for {port values} $ports {
      lassign $values direction max_delay min_delay fallback
      regsub {\[\d+\]$} $port "" base
      set offset [expr {$direction eq "input" ? -$latency : $latency}]
      if {![dict exists $flat $instance $port]} { error "the flat run has no slack for $instance/$port" }
      lassign [dict get $flat $instance $port] flat_setup flat_hold
      dict lappend groups $base [list $instance $direction [expr {$max_delay + $offset}] [expr {$min_delay + $offset}] \
        $flat_setup $flat_hold $fallback]
    }
  }

  set report [open [file join $out budgets.txt] w]
  set header [format "%-16s %-3s %6s" port dir share]
  foreach instance $instances { append header [format "  %19s" $instance] }
  set lines [list "Partition budgets at SS against the flat run, in ps from the partition's mean register arrival ([format %.1f $latency] ps after its clock pin)" \
    "Each instance: the delay the top leaves outside (largest over the bits; setup) or the earliest (hold), then the flat run's worst slack through those ports" \
    "" "Setup" $header]
  set over 0
  set compared 0
  foreach check {setup hold} {
    if {$check eq "hold"} { lappend lines "" "Hold" $header }
    foreach base [lsort -dictionary [dict keys $groups]] {
      set entries [dict get $groups $base]
      set direction [lindex $entries 0 1]
      set share [expr {$check eq "setup" ? [share $base $direction] : 0}]
      set line [format "%-16s %-3s %6d" $base [string range $direction 0 2] $share]
      foreach instance $instances {
        set budget ""
        set slack ""
        set fallback 0
        foreach entry $entries {
          lassign $entry name - max_delay min_delay flat_setup flat_hold entry_fallback
          if {$name ne $instance} continue
          set value [expr {$check eq "setup" ? $max_delay : $min_delay}]
          set flat_slack [expr {$check eq "setup" ? $flat_setup : $flat_hold}]
          if {$budget eq "" || ($check eq "setup" ? $value > $budget : $value < $budget)} { set budget $value }
          if {[string is double -strict $flat_slack] && ($slack eq "" || $flat_slack < $slack)} { set slack $flat_slack }
          set fallback [expr {$fallback || $entry_fallback}]
        }
        if {$check eq "setup" && !$fallback} {
          incr compared
          if {$budget > $share} { incr over }
        }
        append line [format "  %8.1f%s %8s" $budget [expr {$fallback ? "*" : " "}] [expr {$slack eq "" ? "-" : [format %+.1f $slack]}]]
      }
      lappend lines $line
    }
  }
  lappend lines "" "* not timed at the top in this mode, so the specification's share is written"
  lappend lines "$over of $compared setup budgets (port group and instance) exceed the specification's share"
  puts $report [join $lines \n]
  close $report
  puts [join $lines \n]
} on error {message} {
  puts "partition budgets: FAIL, cannot run: $message"
  exit 1
}
