name,figure,value
minyar_ce,bench_latency_cycles,6172
minyar_ce,bench_pair_cycles,2046
minyar_ce,cell_area_um2,13748.7
minyar_ce,core_area_um2,41294.3
minyar_ce,die_area_um2,43083.8
minyar_ce,excepted_endpoints,8
minyar_ce,exceptions,7
minyar_ce,hold_slack_ns,0.007858
minyar_ce,max_delays_ns,1
minyar_ce,period_ns,1
minyar_ce,power_mw,146.378
minyar_ce,setup_slack_ns,0.010172
minyar_ce,synth_cells,87557
minyar_ce,timed_endpoints,53677
minyar_ce,wire_length_um,684332
