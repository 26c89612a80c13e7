# After the clock tree (POST_CTS_TCL)
source [file join [file dirname [info script]] cts_macros.tcl]
source [file join [file dirname [info script]] cts_repair.tcl]
