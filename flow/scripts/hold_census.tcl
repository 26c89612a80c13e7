# Hold buffers of a database by cause and by place
# Each buffer that hold repair inserted (hold*) is followed through buffers to its endpoint and back to
# its source, and counted as a drop input, another input port, a scan shift hop, an SRAM or block input
# or a register-to-register path. HOLD_CENSUS_ODB names the database, HOLD_CENSUS_EDGE the distance (um)
# from the die edge that counts as the outer edge.

read_db $::env(HOLD_CENSUS_ODB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set edge [expr {round([expr {[info exists ::env(HOLD_CENSUS_EDGE)] ? $::env(HOLD_CENSUS_EDGE) : 10}] * $dbu)}]

proc census_buffer {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 0 }
  set name [$master getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}

proc census_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return ""
}

proc census_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  return ""
}

# First endpoint below a buffer, through other buffers
proc census_endpoint {inst} {
  set seen 0
  while {[incr seen] < 100} {
    set out [census_output $inst]
    if {$out eq "" || [$out getNet] eq "NULL"} { return "" }
    set next ""
    foreach iterm [[$out getNet] getITerms] {
      if {$iterm eq $out} continue
      if {[census_buffer [$iterm getInst]]} {
        set next [$iterm getInst]
      } else {
        return $iterm
      }
    }
    if {$next eq ""} {
      if {[llength [[$out getNet] getBTerms]]} { return [lindex [[$out getNet] getBTerms] 0] }
      return ""
    }
    set inst $next
  }
  return ""
}

# Source above a buffer, through other buffers: an instance pin or a port
proc census_source {inst} {
  set seen 0
  while {[incr seen] < 100} {
    set in [census_input $inst]
    if {$in eq ""} { return "" }
    set net [$in getNet]
    if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return "" }
    if {![census_buffer [$driver getInst]]} { return $driver }
    set inst [$driver getInst]
  }
  return ""
}

set counts [dict create]
set outer [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  set endpoint [census_endpoint $inst]
  set source [census_source $inst]
  if {$endpoint eq ""} {
    set cause unknown
  } elseif {[string match *dbBTerm* $endpoint]} {
    set cause "output port"
  } elseif {[[[$endpoint getInst] getMaster] isBlock]} {
    set master [[[$endpoint getInst] getMaster] getName]
    if {[string match fakeram* $master]} {
      set cause "SRAM input"
    } elseif {$source ne "" && [string match *dbBTerm* $source]} {
      set cause "drop input"
    } else {
      set cause "$master input"
    }
  } elseif {[[$endpoint getMTerm] getName] eq "SI"} {
    set cause "scan shift hop"
  } elseif {$source ne "" && [string match *dbBTerm* $source]} {
    set cause [expr {[regexp {^(ing|adm|egr|drop)} [$source getName]] ? "drop input" : "other input port"}]
  } elseif {$source ne "" && [[[$source getInst] getMaster] isBlock]} {
    set cause "macro or partition output"
  } else {
    set cause "register to register"
  }
  dict incr counts $cause
  lassign [$inst getLocation] x y
  set distance [expr {min($x - [$die xMin], [$die xMax] - $x, $y - [$die yMin], [$die yMax] - $y)}]
  if {$distance < $edge} { dict incr outer $cause }
}

puts [format "hold_census: %d hold buffers in %s" $total $::env(HOLD_CENSUS_ODB)]
puts [format "%-28s %8s %14s" cause buffers "at outer edge"]
foreach cause [lsort [dict keys $counts]] {
  set near [expr {[dict exists $outer $cause] ? [dict get $outer $cause] : 0}]
  puts [format "%-28s %8d %14d" $cause [dict get $counts $cause] $near]
}
