name,figure,value
xpmc_subcarrier,bench_cycles,3000
xpmc_subcarrier,bench_steady_end_ns,3000.5
xpmc_subcarrier,bench_steady_start_ns,600.5
xpmc_subcarrier,bench_symbols_per_cycle,32
xpmc_subcarrier,cell_area_um2,5793.13
xpmc_subcarrier,core_area_um2,12037.2
xpmc_subcarrier,die_area_um2,12529.5
xpmc_subcarrier,excepted_endpoints,0
xpmc_subcarrier,exceptions,4
xpmc_subcarrier,hold_slack_ns,-0.001054
xpmc_subcarrier,period_ns,1
xpmc_subcarrier,power_mw,45.0907
xpmc_subcarrier,setup_slack_ns,0.007566
xpmc_subcarrier,synth_cells,44846
xpmc_subcarrier,timed_endpoints,11786
xpmc_subcarrier,wire_length_um,196389
xpmc_top,bench_cycles,3000
xpmc_top,bench_steady_end_ns,3000.5
xpmc_top,bench_steady_start_ns,600.5
xpmc_top,bench_symbols_per_cycle,32
xpmc_top,hold_slack_ns,-0.016896
xpmc_top,period_ns,1
xpmc_top,power_mw,375.171
xpmc_top,setup_slack_ns,0.00206
xpmc_top,synth_cells,11886
