# One session of the hand-off check, which logs every view it opens as READ or FAIL

set handoff $::env(HANDOFF)
set step $::env(HANDOFF_STEP)
set kit [file join $::env(FLOW_HOME) platforms asap7]
set failures 0

proc note {word path text} {
  puts "$word $path: $text"
}

# The path of a view, or "" after a FAIL line when it is missing or empty
proc view {path} {
  if {![file exists $path]} {
    note FAIL $path "missing"
    incr ::failures
    return ""
  }
  if {![file readable $path] || [file size $path] == 0} {
    note FAIL $path "empty or unreadable"
    incr ::failures
    return ""
  }
  return $path
}

# Runs a reader on a view and logs READ with what the reader returns, or FAIL with the tool's message
proc attempt {path body} {
  if {[view $path] eq ""} { return 0 }
  if {[catch {uplevel 1 $body} result]} {
    note FAIL $path [lindex [split [string trim $result] \n] 0]
    incr ::failures
    return 0
  }
  note READ $path $result
  return 1
}

# The kit's Liberty repeats a timing group on some output pins of every SIMPLE library.
suppress_msg 1212

# Standard cells and the kit's SRAMs at SS, the only corner the timing sessions report
proc read_kit_liberty {macros} {
  set lib [file join $::kit lib NLDM]
  foreach vt {L R SL} {
    foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty [file join $lib asap7sc7p5t_${group}_${vt}VT_SS_nldm_${date}.lib.gz]
    }
    read_liberty [file join $lib asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib]
  }
  foreach macro $macros { read_liberty [file join $lib $macro.lib] }
}

# A Liberty file must add a library of a name of its own, so that corners can be loaded side by side,
# with the expected cell.
proc read_view_liberty {path cell} {
  set before [lmap library [get_libs -quiet *] {get_name $library}]
  read_liberty $path
  set added {}
  foreach library [get_libs -quiet *] {
    if {[get_name $library] ni $before} { lappend added [get_name $library] }
  }
  if {[llength $added] != 1} { error "adds no library of a new name (libraries before: [lsort -unique $before])" }
  set name [lindex $added 0]
  if {![llength [get_lib_cells -quiet $name/$cell]]} { error "library $name has no cell $cell" }
  return "library $name, cell $cell with [llength [get_lib_pins $name/$cell/*]] pins"
}

# Setup and hold at SS on the constraints of the session, as worst slack over every path group
proc time_design {sdc} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  format "worst setup %.1f ps, worst hold %.1f ps at SS, clocks %s" $setup $hold [lsort [lmap clock [all_clocks] {get_name $clock}]]
}

switch $step {
  physical {
    read_lef [file join $kit lef asap7_tech_1x_201209.lef]
    foreach vt {L R SL} { read_lef [file join $kit lef asap7sc7p5t_28_${vt}_1x_220121a.lef] }
    foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeram_256x128 fakeram_256x64} {
      read_lef [file join $kit lef $macro.lef]
    }

    # Abstracts
    foreach {path master} [list \
      $handoff/dmc_capture/dmc_capture.lef dmc_capture \
      $handoff/dmc_top/dmc_top.lef dmc_top \
      $handoff/thermal_sensor/thermal_sensor.lef thermal_sensor] {
      attempt $path {
        read_lef $path
        set found [[ord::get_db] findMaster $master]
        if {$found eq "NULL"} { error "no macro $master" }
        format "macro %s, %.3f x %.3f um, %d pins" $master [ord::dbu_to_microns [$found getWidth]] \
          [ord::dbu_to_microns [$found getHeight]] [llength [$found getMTerms]]
      }
    }

    # Timing views of every corner
    foreach {path cell} [list \
      $handoff/dmc_capture/dmc_capture_slow.lib dmc_capture \
      $handoff/dmc_capture/dmc_capture_typical.lib dmc_capture \
      $handoff/dmc_capture/dmc_capture_fast.lib dmc_capture \
      $handoff/dmc_top/dmc_top_slow.lib dmc_top \
      $handoff/dmc_top/dmc_top_typical.lib dmc_top \
      $handoff/dmc_top/dmc_top_fast.lib dmc_top \
      $handoff/thermal_sensor/thermal_sensor_ss.lib thermal_sensor \
      $handoff/thermal_sensor/thermal_sensor_tt.lib thermal_sensor \
      $handoff/thermal_sensor/thermal_sensor_ff.lib thermal_sensor] {
      attempt $path { read_view_liberty $path $cell }
    }

    # The top's DEF on these abstracts, then its parasitics of every corner
    set path $handoff/dmc_top/dmc_top.def
    set placed [attempt $path {
      read_def $path
      set block [ord::get_db_block]
      set partitions 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "dmc_capture"} { incr partitions }
      }
      if {$partitions != 4} { error "$partitions instances of dmc_capture, not four" }
      set die [$block getDieArea]
      format "block %s, %.3f x %.3f um, %d instances of which 4 partitions, %d nets" [$block getName] \
        [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] [llength [$block getInsts]] [llength [$block getNets]]
    }]
    foreach corner {slow typical fast} {
      set path $handoff/dmc_top/dmc_top_$corner.spef
      if {!$placed} {
        note FAIL $path "not read, since the DEF did not load"
        incr failures
        continue
      }
      attempt $path {
        read_spef $path
        format "parasitics onto a design of %d nets" [llength [get_nets -quiet *]]
      }
    }
  }

  database {
    set path $handoff/dmc_top/dmc_top.odb
    attempt $path {
      read_db $path
      set block [ord::get_db_block]
      if {$block eq "NULL"} { error "no block" }
      set routed 0
      foreach net [$block getNets] {
        if {[$net getWire] ne "NULL"} { incr routed }
      }
      if {$routed == 0} { error "no routed net" }
      format "block %s, %d instances, %d nets of which %d routed, %d ports" [$block getName] \
        [llength [$block getInsts]] [llength [$block getNets]] $routed [llength [$block getBTerms]]
    }
  }

  top {
    read_kit_liberty {fakeram7_2048x39 fakeram7_64x256}
    set ready 1
    foreach {path cell} [list \
      $handoff/thermal_sensor/thermal_sensor_ss.lib thermal_sensor \
      $handoff/dmc_capture/dmc_capture_slow.lib dmc_capture] {
      if {![attempt $path { read_view_liberty $path $cell }]} { set ready 0 }
    }
    set path $handoff/dmc_top/dmc_top.v
    if {$ready && [attempt $path {
      read_verilog $path
      if {![link_design dmc_top]} { error "dmc_top does not link" }
      set partitions [get_cells -quiet -filter "ref_name == dmc_capture"]
      if {[llength $partitions] != 4} { error "[llength $partitions] instances of dmc_capture, not four" }
      format "dmc_top linked, %d instances, partitions [lsort [lmap cell $partitions {get_full_name $cell}]] by their timing view" \
        [llength [get_cells *]]
    }]} {
      set path $handoff/dmc_top/dmc_top_slow.spef
      if {[attempt $path { read_spef $path; format "parasitics of the slow corner" }]} {
        set path $::env(HANDOFF_SDC)
        attempt $path { time_design $path }
      }
    } else {
      note FAIL $::env(HANDOFF_SDC) "not timed, since the design did not load"
      incr failures
    }
  }

  capture {
    read_kit_liberty {fakeram_256x128 fakeram_256x64}
    set path $handoff/dmc_capture/dmc_capture.v
    if {[attempt $path {
      read_verilog $path
      if {![link_design dmc_capture]} { error "dmc_capture does not link" }
      format "dmc_capture linked, %d instances" [llength [get_cells *]]
    }]} {
      # Every corner's SPEF is read once in the functional session, the slow one last.
      set corners [expr {[string match *_func.sdc $::env(HANDOFF_SDC)] ? {typical fast slow} : {slow}}]
      set annotated 1
      foreach corner $corners {
        set path $handoff/dmc_capture/dmc_capture_$corner.spef
        set annotated [attempt $path { read_spef $path; format "parasitics of the $corner corner" }]
      }
      if {$annotated} {
        set path $::env(HANDOFF_SDC)
        attempt $path { time_design $path }
      }
    } else {
      note FAIL $::env(HANDOFF_SDC) "not timed, since the design did not load"
      incr failures
    }
  }

  default {
    note FAIL $step "no such step"
    incr failures
  }
}

puts "handoff session $step: [expr {$failures ? "FAIL, $failures files" : "done"}]"
exit [expr {$failures ? 1 : 0}]
