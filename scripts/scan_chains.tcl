# Scan chains of a database, traced from scan_in[k] through SI and QN to scan_out[k]
# Usage: SCAN_ODB=<database> SCAN_CHAINS=<count> openroad -exit scripts/scan_chains.tcl

foreach variable {SCAN_ODB SCAN_CHAINS} {
  if {![info exists ::env($variable)]} {
    puts "scan_chains: $variable is not set"
    exit 1
  }
}
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "scan_chains: no design in $::env(SCAN_ODB)"
  exit 1
}

set failures 0
proc fail {message} {
  incr ::failures
  puts "FAIL $message"
}

proc is_buffer {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

# Loads of a net behind buffers: the SI pins, the scan outputs and the pins of hardened blocks
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[[$inst getMaster] isBlock]} {
        lappend found [list block $iterm]
      } elseif {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

# Driver of a net behind buffers: an instance or a port
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [$inst getName]
    }
    set net [[input_pin $inst] getNet]
  }
  return none
}

# Registers whose D a flop's output reaches through buffers and inverters
proc next_stage {inst} {
  set found {}
  set nets [list [[$inst findITerm QN] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal]} {
        continue
      } elseif {[is_buffer $load]} {
        lappend nets [[$load getFirstOutput] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "D"} {
        lappend found [$load getName]
      }
    }
  }
  return $found
}

# Clock root: gates that match a domain pattern start a domain, other gates and buffers are passed
set domain_gates {*u_ctrl_gate*}
if {[info exists ::env(SCAN_DOMAIN_GATES)]} {
  set domain_gates $::env(SCAN_DOMAIN_GATES)
}
proc clock_root {inst gates} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set gate [$driver getInst]
    if {[string match ICG* [[$gate getMaster] getName]]} {
      foreach pattern $gates {
        if {[string match $pattern [$gate getName]]} {
          return [$net getName]
        }
      }
      set net [[$gate findITerm CLK] getNet]
    } elseif {[is_buffer $gate]} {
      set net [[input_pin $gate] getNet]
    } else {
      return [$net getName]
    }
  }
  return unclocked
}

# Registers
set scan_flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] ne "NULL"} {
    dict set scan_flops [$inst getName] $inst
    set enable [[$inst findITerm SE] getNet]
    if {$enable eq "NULL" || [source_of $enable] ne "scan_en"} {
      fail "[plain [$inst getName]]: SE is not driven by scan_en"
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} [$master getName]]} {
    fail "[plain [$inst getName]]: [$master getName] is not a scan flop"
  }
}

# Chains
set sync_first {*u_*sync*/stage1*}
set visited {}
set chains 0
set rows {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] {$bterm getName}]] {
  if {![regexp {^scan_in\[(\d+)\]$} $bterm -> index]} {
    continue
  }
  set reached [scan_loads [[$block findBTerm $bterm] getNet]]

  # A port wired straight to a hardened block carries that block's own chain.
  if {![llength $reached] || [lsearch -index 0 $reached block] >= 0} {
    continue
  }

  incr chains
  set members {}
  set domains {}
  set end ""
  while {1} {
    set last [expr {[llength $members] ? [plain [lindex $members end]] : $bterm}]
    if {[llength $reached] > 1} {
      fail "chain $index forks after $last"
      break
    }
    if {![llength $reached]} {
      fail "chain $index is broken after $last"
      break
    }
    lassign [lindex $reached 0] kind object
    if {$kind ne "flop"} {
      set end $object
      break
    }
    set name [$object getName]
    if {[dict exists $visited $name]} {
      fail "chain $index meets [plain $name] a second time"
      break
    }
    dict set visited $name $index
    lappend members $name
    dict set domains [clock_root $object $domain_gates] 1
    set output [[$object findITerm QN] getNet]
    set reached {}
    if {$output ne "NULL"} {
      set reached [lsearch -all -inline -index 0 -not [scan_loads $output] block]
    }
  }

  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    fail "chain $index ends on $end"
  }
  if {[dict size $domains] > 1} {
    fail "chain $index mixes clock domains: [dict keys $domains]"
  }
  foreach name $members following [lrange $members 1 end] {
    if {[string match $sync_first $name] && [next_stage [$block findInst $name]] ne [list $following]} {
      fail "chain $index: [plain $name] is not followed by its second stage"
    }
  }
  lappend rows [format "%-6d %-6d %-24s %s  %s" $index [llength $members] [plain [dict keys $domains]] \
    [plain [lindex $members 0]] [plain [lindex $members end]]]
}

# Totals
if {$chains != $::env(SCAN_CHAINS)} {
  fail "$chains chains, expected $::env(SCAN_CHAINS)"
}
set outside [expr {[dict size $scan_flops] - [dict size $visited]}]
if {$outside} {
  set names [lmap name [dict keys $scan_flops] {expr {[dict exists $visited $name] ? [continue] : [plain $name]}}]
  fail "$outside scan flops are in no chain, such as [lrange $names 0 4]"
}

puts [format "%-6s %-6s %-24s %s" chain flops domain "first  last"]
puts [join $rows \n]
puts "scan_chains: [dict size $scan_flops] scan flops, $chains chains, $failures failures"
exit [expr {$failures ? 1 : 0}]
