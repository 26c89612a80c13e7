# Delay cells for hold repair (DMC_HOLD_CELLS)
# The flow's list of barred cells takes them out with the other small xp cells. One of them stands in
# for two or three of the smallest buffers.
if {[info exists ::env(DMC_HOLD_CELLS)] && $::env(DMC_HOLD_CELLS) ne ""} {
  unset_dont_use $::env(DMC_HOLD_CELLS)
}
