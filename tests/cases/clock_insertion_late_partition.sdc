# Bad input for scripts/clock_insertion.tcl: the functional constraints with u_capture2's clock 150 ps
# late at its pin. The skew across both levels then passes 100 ps, and the check must fail with the
# latest sink inside u_capture2.

source constraints/dmc_top_func.sdc

set top_net [get_nets -of_objects [get_pins u_capture2/core_clk]]
set driver [get_pins -of_objects $top_net -filter "direction == output && is_hierarchical == 0"]
foreach load [get_pins -of_objects [get_nets u_capture2/core_clk] -filter "direction == input"] {
  set edge [get_timing_edges -from $driver -to $load]
  foreach side {min max} {
    foreach transition {rise fall} {
      set delay [expr {[get_property $edge delay_${side}_$transition] + 150}]
      set_assigned_delay -net -$side -$transition -from $driver -to $load $delay
    }
  }
}
