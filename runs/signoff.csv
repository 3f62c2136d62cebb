name,figure,value
ashburton_mimo,bench_cycles,3000
ashburton_mimo,bench_symbols_per_cycle,2
ashburton_mimo,cell_area_um2,13433
ashburton_mimo,core_area_um2,38220
ashburton_mimo,die_area_um2,39121.6
ashburton_mimo,excepted_endpoints,608
ashburton_mimo,exceptions,11
ashburton_mimo,hold_slack_ns,0.000485
ashburton_mimo,max_delays_ns,14.089
ashburton_mimo,period_ns,0.889
ashburton_mimo,power_mw,96.0426
ashburton_mimo,setup_slack_ns,0.026276
ashburton_mimo,synth_cells,107826
ashburton_mimo,timed_endpoints,32481
ashburton_mimo,wire_length_um,478233
