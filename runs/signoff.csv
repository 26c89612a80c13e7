name,figure,value
dmc_capture,bench_busy_percent_2_in_100,4.07
dmc_capture,bench_cycles,21185
dmc_capture,bench_lookups_per_kcycle,500
dmc_capture,cell_area_um2,4009.31
dmc_capture,core_area_um2,12029.5
dmc_capture,die_area_um2,12964.5
dmc_capture,excepted_endpoints,0
dmc_capture,exceptions,2
dmc_capture,hold_slack_ns,0.003543
dmc_capture,period_ns,0.941
dmc_capture,power_mw,23.0231
dmc_capture,setup_slack_ns,0.008926
dmc_capture,synth_cells,20309
dmc_capture,timed_endpoints,22086
dmc_capture,wire_length_um,194844
dmc_top,bench_busy_percent_2_in_100,4.07
dmc_top,bench_cycles,21185
dmc_top,bench_lifetime_way0,7168
dmc_top,bench_lifetime_way1,7166
dmc_top,bench_lifetime_way2,7166
dmc_top,bench_lifetime_way3,7168
dmc_top,bench_lookups_per_kcycle,500
dmc_top,bench_sweep_round_bank0,7166
dmc_top,bench_sweep_round_bank1,7166
dmc_top,bench_sweep_round_bank2,7166
dmc_top,bench_sweep_round_bank3,7168
dmc_top,cell_area_um2,4651.08
dmc_top,core_area_um2,100995
dmc_top,die_area_um2,102379
dmc_top,excepted_endpoints,8
dmc_top,exceptions,8
dmc_top,hold_slack_ns,0.003778
dmc_top,max_delays_ns,0.941
dmc_top,period_ns,0.941
dmc_top,power_mw,142.859
dmc_top,setup_slack_ns,0.020355
dmc_top,synth_cells,22249
dmc_top,timed_endpoints,35064
dmc_top,wire_length_um,487120
