# Bad input for scripts/clock_insertion.tcl: the functional constraints with a 20 ps slew limit on
# clock paths, below what any ASAP7 clock buffer gives. The check must fail on the SDC's limit.

source constraints/dmc_top_func.sdc

set_max_transition -clock_path 20 [all_clocks]
