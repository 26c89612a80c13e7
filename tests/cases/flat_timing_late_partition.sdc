# Bad input for scripts/flat_timing.tcl: the functional constraints with u_capture1's clock 300 ps late
# at its pin, as if its branch of the top tree were that much longer. Paths from the top into that
# partition then miss hold, and the check must fail on an endpoint inside u_capture1, reported on the
# check's line for that partition. (In the seventh run the worst core-clock hold miss of this case was
# an output port, mirror_tdata[220], whose budget's reference register lies in u_capture1.)

source constraints/dmc_top_func.sdc

set top_net [get_nets -of_objects [get_pins u_capture1/core_clk]]
set driver [get_pins -of_objects $top_net -filter "direction == output && is_hierarchical == 0"]
foreach load [get_pins -of_objects [get_nets u_capture1/core_clk] -filter "direction == input"] {
  set edge [get_timing_edges -from $driver -to $load]
  foreach side {min max} {
    foreach transition {rise fall} {
      set delay [expr {[get_property $edge delay_${side}_$transition] + 300}]
      set_assigned_delay -net -$side -$transition -from $driver -to $load $delay
    }
  }
}
