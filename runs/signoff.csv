name,figure,value
dragonet,bench_core_cycles_per_sample,10
dragonet,bench_latency_vid_cycles,43
dragonet,cell_area_um2,1.05362e+06
dragonet,core_area_um2,2.00718e+06
dragonet,die_area_um2,4.84e+06
dragonet,die_square,0
dragonet,excepted_endpoints,35996
dragonet,exceptions,17
dragonet,hold_slack_ns,0.057774
dragonet,max_delays_ns,72
dragonet,period_ns,7.407
dragonet,power_mw,37.1985
dragonet,setup_slack_ns,0.281808
dragonet,synth_cells,49635
dragonet,timed_endpoints,63993
dragonet,wire_length_um,2.88638e+06
