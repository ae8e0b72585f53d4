name,figure,value
xpmc_subcarrier,bench_cycles,3000
xpmc_subcarrier,bench_steady_end_ns,3000.5
xpmc_subcarrier,bench_steady_start_ns,600.5
xpmc_subcarrier,bench_symbols_per_cycle,32
xpmc_subcarrier,cell_area_um2,5757
xpmc_subcarrier,core_area_um2,12037.2
xpmc_subcarrier,die_area_um2,12529.5
xpmc_subcarrier,excepted_endpoints,0
xpmc_subcarrier,exceptions,4
xpmc_subcarrier,hold_slack_ns,0.009913
xpmc_subcarrier,period_ns,1
xpmc_subcarrier,power_mw,46.1193
xpmc_subcarrier,setup_slack_ns,0.012197
xpmc_subcarrier,synth_cells,44464
xpmc_subcarrier,timed_endpoints,11784
xpmc_subcarrier,wire_length_um,192533
xpmc_top,bench_cycles,3000
xpmc_top,bench_steady_end_ns,3000.5
xpmc_top,bench_steady_start_ns,600.5
xpmc_top,bench_symbols_per_cycle,32
xpmc_top,cell_area_um2,2331.18
xpmc_top,core_area_um2,125745
xpmc_top,die_area_um2,127518
xpmc_top,excepted_endpoints,4
xpmc_top,exceptions,8
xpmc_top,hold_slack_ns,0.007836
xpmc_top,max_delays_ns,11
xpmc_top,period_ns,1
xpmc_top,power_mw,383.005
xpmc_top,setup_slack_ns,0.025419
xpmc_top,synth_cells,11900
xpmc_top,timed_endpoints,14508
xpmc_top,wire_length_um,396494
