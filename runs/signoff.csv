name,figure,value
dragonet,bench_core_cycles_per_sample,10
dragonet,bench_latency_vid_cycles,43
dragonet,cell_area_um2,1.11036e+06
dragonet,core_area_um2,2.62625e+06
dragonet,die_area_um2,6.2001e+06
dragonet,excepted_endpoints,34914
dragonet,exceptions,20
dragonet,hold_slack_ns,0.057679
dragonet,max_delays_ns,92
dragonet,period_ns,7.407
dragonet,power_mw,67.2345
dragonet,setup_slack_ns,1.01751
dragonet,synth_cells,58820
dragonet,timed_endpoints,53828
dragonet,wire_length_um,3.16888e+06
