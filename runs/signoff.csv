name,figure,value
dragonet,bench_core_cycles_per_sample,10
dragonet,bench_latency_vid_cycles,43
dragonet,cell_area_um2,1.12503e+06
dragonet,core_area_um2,2.62625e+06
dragonet,die_area_um2,6.2001e+06
dragonet,die_square,0
dragonet,excepted_endpoints,35328
dragonet,exceptions,20
dragonet,hold_slack_ns,0.030788
dragonet,max_delays_ns,92
dragonet,period_ns,7.407
dragonet,power_mw,65.6646
dragonet,setup_slack_ns,0.834245
dragonet,synth_cells,59751
dragonet,timed_endpoints,54454
dragonet,wire_length_um,3.42107e+06
