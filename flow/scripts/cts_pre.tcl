# Before the clock tree (PRE_CTS_TCL)
# Sourced inside a procedure of the flow: what the later hook reads is kept in :: variables.

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and M6, so it is estimated
# with M5's figures (19 ohm/um).
set_wire_rc -clock -layer M5

# The tree builder puts macros on a tree of their own, balanced apart from the registers. Their clock
# pins come off the clock here and go back on a leaf net of the register tree after it
# (cts_post.tcl), so that a macro is clocked with the registers around it.
# DMC_MACRO_CLOCK_PINS lists master/pin patterns, such as fakeram*/clk.
set ::dmc_macro_clock {}
if {[info exists ::env(DMC_MACRO_CLOCK_PINS)]} {
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach pattern $::env(DMC_MACRO_CLOCK_PINS) {
        if {[string match $pattern $master/$pin]} {
          lappend ::dmc_macro_clock [list [$inst getName] $pin [$net getName]]
          $iterm disconnect
          break
        }
      }
    }
  }
  utl::info FLW 960 "cts_pre: [llength $::dmc_macro_clock] macro clock pins taken off the clock for the tree"
}
