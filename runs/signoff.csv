name,figure,value
ashburton_mimo,bench_cycles,3000
ashburton_mimo,bench_symbols_per_cycle,2
ashburton_mimo,cell_area_um2,9610.2
ashburton_mimo,core_area_um2,27970.3
ashburton_mimo,die_area_um2,28742.4
ashburton_mimo,excepted_endpoints,608
ashburton_mimo,exceptions,11
ashburton_mimo,hold_slack_ns,0.00504
ashburton_mimo,max_delays_ns,14.089
ashburton_mimo,period_ns,0.889
ashburton_mimo,power_mw,67.9322
ashburton_mimo,setup_slack_ns,0.031935
ashburton_mimo,synth_cells,60656
ashburton_mimo,timed_endpoints,32169
ashburton_mimo,wire_length_um,385362
ashburton_mimo_eco,bench_cycles,3000
ashburton_mimo_eco,bench_symbols_per_cycle,2
ashburton_mimo_eco,cell_area_um2,9642.35
ashburton_mimo_eco,core_area_um2,27970.3
ashburton_mimo_eco,die_area_um2,28742.4
ashburton_mimo_eco,eco_disturbance,2284
ashburton_mimo_eco,excepted_endpoints,608
ashburton_mimo_eco,exceptions,11
ashburton_mimo_eco,hold_slack_ns,0.013268
ashburton_mimo_eco,max_delays_ns,14.089
ashburton_mimo_eco,period_ns,0.889
ashburton_mimo_eco,power_mw,67.9531
ashburton_mimo_eco,setup_slack_ns,0.022666
ashburton_mimo_eco,synth_cells,60656
ashburton_mimo_eco,timed_endpoints,32169
ashburton_mimo_eco,wire_length_um,386275
