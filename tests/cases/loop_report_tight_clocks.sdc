# Bad input for scripts/loop_report.tcl: the functional constraints with 500 ps more setup uncertainty
# on the core clock and 300 ps more hold uncertainty on the control clock. The write-back loop then
# misses setup at SS, the paths into the sensor miss hold at FF, and the report must fail on both.

source constraints/dmc_top_func.sdc

set_clock_uncertainty -setup 530 [get_clocks core_clk]
set_clock_uncertainty -hold 308 [get_clocks ctrl_clk]
