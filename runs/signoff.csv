name,figure,value
dragonet,bench_core_cycles_per_sample,10
dragonet,bench_latency_vid_cycles,43
dragonet,cell_area_um2,1.07031e+06
dragonet,core_area_um2,2.62625e+06
dragonet,die_area_um2,6.2001e+06
dragonet,die_square,0
dragonet,excepted_endpoints,36006
dragonet,exceptions,20
dragonet,hold_slack_ns,0.067556
dragonet,max_delays_ns,92
dragonet,period_ns,7.407
dragonet,power_mw,39.3322
dragonet,setup_slack_ns,0.595768
dragonet,synth_cells,49708
dragonet,timed_endpoints,54796
dragonet,wire_length_um,3.12876e+06
