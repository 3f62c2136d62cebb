name,figure,value
ashburton_mimo,bench_cycles,3000
ashburton_mimo,bench_symbols_per_cycle,2
ashburton_mimo,cell_area_um2,13303.1
ashburton_mimo,core_area_um2,38220
ashburton_mimo,die_area_um2,39121.6
ashburton_mimo,excepted_endpoints,608
ashburton_mimo,exceptions,11
ashburton_mimo,hold_slack_ns,0.005529
ashburton_mimo,max_delays_ns,14.089
ashburton_mimo,period_ns,0.889
ashburton_mimo,power_mw,75.2145
ashburton_mimo,setup_slack_ns,0.028692
ashburton_mimo,synth_cells,107435
ashburton_mimo,timed_endpoints,32509
ashburton_mimo,wire_length_um,474776
ashburton_mimo_eco,bench_cycles,3000
ashburton_mimo_eco,bench_symbols_per_cycle,2
ashburton_mimo_eco,cell_area_um2,13331.6
ashburton_mimo_eco,core_area_um2,38220
ashburton_mimo_eco,die_area_um2,39121.6
ashburton_mimo_eco,eco_disturbance,3778
ashburton_mimo_eco,excepted_endpoints,608
ashburton_mimo_eco,exceptions,11
ashburton_mimo_eco,hold_slack_ns,0.009577
ashburton_mimo_eco,max_delays_ns,14.089
ashburton_mimo_eco,period_ns,0.889
ashburton_mimo_eco,power_mw,75.3381
ashburton_mimo_eco,setup_slack_ns,0.017333
ashburton_mimo_eco,synth_cells,107435
ashburton_mimo_eco,timed_endpoints,32509
ashburton_mimo_eco,wire_length_um,478178
