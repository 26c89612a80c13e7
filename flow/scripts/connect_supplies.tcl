# Port and repair buffers added during placement join the supply nets here, so that the placed
# database has no open supply pin.
# Scan chains are stitched by location once the cells have their places
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] join_supplies.tcl]
