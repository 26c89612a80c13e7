# Clock insertion delay, skew and clock slew of flat dmc_top at one corner (sta -exit)

proc spread {values} {
  set total 0.0
  foreach value $values { set total [expr {$total + $value}] }
  list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$total / [llength $values]}]
}

try {
  source [file join [file dirname [info script]] flat_design.tcl]
  if {$flat_mode ne "func"} { error "the insertion and skew limits are set for the functional mode, not $flat_mode" }
  set label "clock insertion $flat_corner"
  set summary [file join $flat_reports clock_insertion_$flat_corner.rpt]
  set report [open $summary w]
  puts $report "$label\nTop netlist [flat_setting FLAT_TOP_NETLIST]\nPartition netlist [flat_setting FLAT_CAPTURE_NETLIST]\nSDC $flat_sdc\n"
  puts $report [join $flat_annotation \n]
  set failures $flat_problems

  # Limits in ps
  # The control clock passes the divider's clock gate, so it has a cap of its own. Core and control
  # registers exchange data on timed paths, so the skew limit holds across both clocks as well.
  set insertion_limit {core_clk 600 ctrl_clk 715}
  set skew_limit 100
  set skew_sets {{core_clk} {ctrl_clk} {core_clk ctrl_clk}}

  # Latency at every clock pin
  # A pin's latency is taken midway between its early and late arrival, which is the nominal delay
  # under the symmetric OCV derates of the SDC. Registers and macros are the sinks that the limits
  # apply to. Clock gates drive the registers behind them, so they are reported but are no sinks.
  set sinks {}
  set gates {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $pin]
    set arrival [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    foreach clock [get_property $pin clocks] {
      set latency [expr {$arrival - [sta::time_sta_ui [$clock time rise]]}]
      set kind [expr {[string match *_ASAP7_75t_* [get_property $cell ref_name]] ? "register" : "macro"}]
      if {[get_property $cell is_clock_gate]} {
        dict lappend gates [get_name $clock] [list $latency $name]
      } else {
        dict lappend sinks [get_name $clock] [list $latency $name $kind]
      }
    }
  }
  foreach clock [dict keys $insertion_limit] {
    if {![dict exists $sinks $clock]} { error "$clock reaches no register or macro" }
  }

  # Insertion per clock and level
  puts $report [format "%-9s %-11s %7s %8s %8s %8s" clock level sinks min max mean]
  dict for {clock entries} $sinks {
    set levels [dict create]
    foreach entry $entries {
      set name [lindex $entry 1]
      set level [expr {[regexp {^(u_capture\d+)/} $name -> instance] ? $instance : "top"}]
      dict lappend levels all [lindex $entry 0]
      dict lappend levels $level [lindex $entry 0]
      if {[lindex $entry 2] eq "macro"} { dict lappend levels macros [lindex $entry 0] }
    }
    foreach level [lsort [dict keys $levels]] {
      lassign [spread [dict get $levels $level]] low high mean
      puts $report [format "%-9s %-11s %7d %8.1f %8.1f %8.1f" $clock $level [llength [dict get $levels $level]] $low $high $mean]
    }
    if {[dict exists $gates $clock]} {
      set times {}
      foreach entry [dict get $gates $clock] { lappend times [lindex $entry 0] }
      lassign [spread $times] low high mean
      puts $report [format "%-9s %-11s %7d %8.1f %8.1f %8.1f" $clock "clock gates" [llength $times] $low $high $mean]
    }
    if {![dict exists $insertion_limit $clock]} { error "$clock has no insertion limit" }
    set limit [dict get $insertion_limit $clock]
    lassign [spread [dict get $levels all]] low high mean
    puts [format "%s: %s insertion min %.1f max %.1f mean %.1f ps over %d sinks (limit %d)" \
      $label $clock $low $high $mean [llength [dict get $levels all]] $limit]
    if {$high > $limit} { lappend failures [format "%s insertion %.1f ps over %d" $clock $high $limit] }
  }

  # Skew
  puts $report ""
  foreach clocks $skew_sets {
    set entries {}
    foreach clock $clocks { lappend entries {*}[dict get $sinks $clock] }
    set entries [lsort -real -index 0 $entries]
    set early [lindex $entries 0]
    set late [lindex $entries end]
    set skew [expr {[lindex $late 0] - [lindex $early 0]}]
    set line [format "%s skew %.1f ps (limit %d), earliest %s %.1f, latest %s %.1f" [join $clocks +] $skew $skew_limit \
      [lindex $early 1] [lindex $early 0] [lindex $late 1] [lindex $late 0]]
    puts "$label: $line"
    puts $report $line
    if {$skew > $skew_limit} { lappend failures [format "%s skew %.1f ps" [join $clocks +] $skew] }
    foreach entry [lrange $entries 0 4] { puts $report [format "  early %8.1f  %s" {*}[lrange $entry 0 1]] }
    foreach entry [lreverse [lrange $entries end-4 end]] { puts $report [format "  late  %8.1f  %s" {*}[lrange $entry 0 1]] }
  }

  # Macros and clock gates, one by one
  puts $report ""
  dict for {clock entries} $sinks {
    foreach entry [lsort -index 1 $entries] {
      if {[lindex $entry 2] eq "macro"} { puts $report [format "%-9s macro %8.1f  %s" $clock {*}[lrange $entry 0 1]] }
    }
  }
  dict for {clock entries} $gates {
    foreach entry [lsort -index 1 $entries] { puts $report [format "%-9s gate  %8.1f  %s" $clock {*}$entry] }
  }

  # Clock tree pins
  # Every pin on a clock network is found by tracing forward from the clock sources.
  set tree [dict create]
  set queue {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] { lappend queue $source }
  }
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set pin [lindex $queue $index]
    set name [get_full_name $pin]
    if {[dict exists $tree $name]} continue
    dict set tree $name $pin
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        set next [[$edges next] to_pin]
        if {[sta::is_clock $next]} { lappend queue $next }
      }
      $edges finish
    }
  }

  # Clock slew
  # A clock-path limit of the SDC is held at every tree pin. The timer's own slew check adds the Liberty
  # limits on tree pins, such as the 30 ps at the sensor's clock pin.
  set slews {}
  dict for {name pin} $tree { lappend slews [list [get_property $pin slew_max] $name] }
  set slews [lsort -real -decreasing -index 0 $slews]
  set sdc_limit [expr {[llength $flat_clock_slew_limit] ? [tcl::mathfunc::min {*}$flat_clock_slew_limit] : ""}]
  set line [format "clock slew max %.1f ps at %s over %d tree pins, SDC clock-path limit %s" \
    {*}[lindex $slews 0] [llength $slews] [expr {$sdc_limit eq "" ? "none" : $sdc_limit}]]
  puts "$label: $line"
  puts $report "\n$line"
  foreach entry [lrange $slews 0 9] { puts $report [format "  slew %8.1f  %s" {*}$entry] }
  if {$sdc_limit ne ""} {
    set over 0
    foreach entry $slews { if {[lindex $entry 0] > $sdc_limit} { incr over } }
    if {$over} { lappend failures "$over clock pins over the SDC's $sdc_limit ps slew limit" }
  }

  with_output_to_variable checks { report_check_types -max_slew -violators -format end }
  set timer_over {}
  foreach line [split $checks \n] {
    if {[regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      if {[dict exists $tree $name]} { lappend timer_over "$name $slew/$limit" }
    } elseif {[string trim $line] ne "" && ![regexp {^(max slew|Pin\s+Limit|-+)} [string trim $line]]} {
      error "unexpected line in the slew check: $line"
    }
  }
  puts $report "Tree pins over the timer's slew limit: [llength $timer_over]"
  foreach entry [lrange $timer_over 0 9] { puts $report "  $entry" }
  if {[llength $timer_over]} { lappend failures "[llength $timer_over] clock pins over the timer's slew limit" }

  close $report
  puts "$label: details in $summary"
} on error {message} {
  puts "clock insertion: FAIL, cannot run: $message"
  exit 1
}

if {[llength $failures]} {
  puts "$label: FAIL ([join $failures {; }])"
  exit 1
}
puts "$label: PASS"
