# Worst setup and hold slack through every partition port of flat dmc_top, one corner and mode (sta -exit)

try {
  source [file join [file dirname [info script]] flat_design.tcl]
  set label "port slack $flat_mode $flat_corner"
  set table_file [file join $flat_reports port_slack_${flat_mode}_$flat_corner.tsv]

  # A path through a partition port passes the loads of the port's net on the far side of the port,
  # inside the partition for an input and at the top for an output. The worst slack at those pins is
  # the worst through the port, which the hierarchical pin itself does not carry.
  set rows 0
  set table [open $table_file w]
  puts $table "instance\tport\tdirection\tsetup_ps\thold_ps"
  foreach instance $flat_partitions {
    foreach pin [get_pins $instance/*] {
      set port [get_property $pin lib_pin_name]
      if {$port eq ""} { set port [lindex [split [get_full_name $pin] /] end] }
      set direction [get_property $pin direction]
      set setup ""
      set hold ""
      set net [expr {$direction eq "input" ? [[$pin term] net] : [get_nets -of_objects $pin]}]
      foreach load [get_pins -quiet -of_objects $net] {
        if {[get_property $load direction] ne "input" || [get_property $load is_hierarchical]} continue
        foreach {name property} {setup slack_max hold slack_min} {
          set slack [get_property $load $property]
          if {![string is double -strict $slack] || abs($slack) > 1e9} continue
          if {[set $name] eq "" || $slack < [set $name]} { set $name $slack }
        }
      }
      puts $table [join [list $instance $port $direction \
        [expr {$setup eq "" ? "-" : [format %.1f $setup]}] [expr {$hold eq "" ? "-" : [format %.1f $hold]}]] \t]
      incr rows
    }
  }
  close $table
  if {$rows == 0} { error "no partition port found" }
  puts "$label: $rows ports of [llength $flat_partitions] partitions in $table_file"
} on error {message} {
  puts "port slack: FAIL, cannot run: $message"
  exit 1
}
