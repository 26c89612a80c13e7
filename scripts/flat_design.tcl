# Flat dmc_top with its four partitions, one corner and one mode, for OpenSTA

proc flat_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

proc flat_file {name {default ""}} {
  set path [flat_setting $name $default]
  if {![file readable $path]} { error "$name: $path cannot be read" }
  return $path
}

set flat_root [file normalize [file join [file dirname [info script]] ..]]
set flat_corner [string tolower [flat_setting FLAT_CORNER]]
set flat_mode [flat_setting FLAT_MODE func]
if {$flat_corner ni {ss ff tt}} { error "FLAT_CORNER is $flat_corner, not ss, ff or tt" }
set flat_reports [flat_setting FLAT_REPORTS]
file mkdir $flat_reports
set flat_missing {}
puts "flat design: corner $flat_corner, mode $flat_mode"

# The kit's Liberty repeats a timing group on some output pins of every SIMPLE library.
suppress_msg 1212

# Standard cells, LVT, RVT and SLVT, at the corner
set kit [file join [flat_setting FLOW_HOME] platforms asap7 lib NLDM]
set kit_corner [string toupper $flat_corner]
foreach vt {L R SL} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
    read_liberty [file join $kit asap7sc7p5t_${group}_${vt}VT_${kit_corner}_nldm_${date}.lib.gz]
  }
  read_liberty [file join $kit asap7sc7p5t_SEQ_${vt}VT_${kit_corner}_nldm_220123.lib]
}

# Macros
# The SRAMs have one typical view, read at every corner. The SDC gives them a wider derate.
foreach macro {fakeram_256x128 fakeram_256x64 fakeram7_2048x39 fakeram7_64x256} {
  read_liberty [file join $kit $macro.lib]
}
read_liberty [file join $flat_root views thermal_sensor_$flat_corner.lib]

# Netlists
read_verilog [flat_file FLAT_CAPTURE_NETLIST]
read_verilog [flat_file FLAT_TOP_NETLIST]
if {![link_design -no_black_boxes dmc_top]} { error "dmc_top does not link: a cell or module above has no definition" }

set flat_partitions {}
foreach instance [get_cells -filter "ref_name == dmc_capture"] { lappend flat_partitions [get_full_name $instance] }
set flat_partitions [lsort $flat_partitions]
if {[llength $flat_partitions] != 4} {
  error "dmc_top holds [llength $flat_partitions] instances of dmc_capture ($flat_partitions), not four"
}
foreach instance $flat_partitions {
  if {![get_property [get_cells $instance] is_hierarchical]} { error "$instance is not linked to the partition netlist" }
}
puts "flat design: partitions $flat_partitions"

# Parasitics
# The partition's SPEF is read into each copy. FLAT_ALLOW_NO_SPEF lets a development run go on without
# a SPEF, and the verdict then fails on it.
foreach {name scope} [list FLAT_TOP_SPEF "" FLAT_CAPTURE_SPEF $flat_partitions] {
  set spef [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![file readable $spef]} {
    set problem [expr {$spef eq "" ? "$name is not set" : "$name: $spef cannot be read"}]
    if {![flat_setting FLAT_ALLOW_NO_SPEF 0]} { error $problem }
    lappend flat_missing $problem
    continue
  }
  if {$scope eq ""} {
    read_spef $spef
  } else {
    foreach instance $scope { read_spef -path $instance $spef }
  }
}

# Parasitic annotation
# The timer lists each driver whose net lacks parasitics, and then each driver whose net lacks them at
# some of its loads, with those loads below it. A driver without a load needs none.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "report_parasitic_annotation gave no counts"
}
set loaded {}
set partial_drivers {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (partially )?unannotated} $line -> section]} continue
  if {$section ne ""} {
    if {[regexp {^ (\S+)$} $line -> name]} { lappend partial_drivers $name }
    continue
  }
  set name [string trim $line]
  if {$name eq ""} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { error "report_parasitic_annotation names $name, which is no pin or port" }
  if {[llength [get_fanout -from $pin -pin_levels 1]] > 1} { lappend loaded $name }
}

set flat_problems {}
if {[llength $flat_missing]} { lappend flat_problems "development run without parasitics, [join $flat_missing {, }]" }
if {[llength $loaded]} { lappend flat_problems "[llength $loaded] loaded nets without parasitics" }
if {$partial} { lappend flat_problems "$partial nets partially annotated" }
set flat_annotation [list "parasitics: $unannotated drivers unannotated ([llength $loaded] with loads), $partial partially annotated"]
puts [lindex $flat_annotation 0]
foreach name [lrange $loaded 0 9] { lappend flat_annotation "  unannotated: $name" }
foreach name [lrange $partial_drivers 0 9] { lappend flat_annotation "  partially annotated: $name" }

# Clock-path slew limits
# OpenSTA keeps no query for a limit set on clock paths, so the SDC's settings are recorded as it is read.
set flat_clock_slew_limit {}
rename set_max_transition flat_set_max_transition
proc set_max_transition {args} {
  set limit [lindex [lsearch -all -inline -not -glob $args -*] 0]
  set objects [lindex [lsearch -all -inline -not -glob $args -*] end]
  set on_clocks 0
  catch { set on_clocks [expr {[sta::object_type [lindex $objects 0]] eq "Clock"}] }
  if {"-clock_path" in $args || ($on_clocks && "-data_path" ni $args)} {
    lappend ::flat_clock_slew_limit $limit
  }
  uplevel 1 [list flat_set_max_transition {*}$args]
}

# Constraints
# The port budgets of the SDC count from the mean clock arrival of the built tree.
set ::clock_tree_built 1
set flat_sdc [flat_file FLAT_SDC [file join $flat_root constraints dmc_top_$flat_mode.sdc]]
read_sdc $flat_sdc
set_propagated_clock [all_clocks]
puts "flat design: SDC $flat_sdc"
