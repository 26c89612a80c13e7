# After the clock tree (POST_CTS_TCL)
source [file join [file dirname [info script]] cts_macros.tcl]
if {[info exists ::env(DMC_BALANCE_GATES)] && $::env(DMC_BALANCE_GATES)} {
  source [file join [file dirname [info script]] cts_balance.tcl]
}
source [file join [file dirname [info script]] cts_repair.tcl]
