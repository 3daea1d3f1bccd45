name,figure,value
iag,bench_line_rate_gbps,340
iag,bench_word_latency_cycles,3
iag,cell_area_um2,4916.46
iag,core_area_um2,12237.6
iag,die_area_um2,13231.9
iag,excepted_endpoints,226
iag,exceptions,10
iag,hold_slack_ns,0.000261
iag,max_delays_ns,1
iag,period_ns,1
iag,power_mw,86.4296
iag,setup_slack_ns,0.018458
iag,synth_cells,22747
iag,timed_endpoints,31516
iag,wire_length_um,328887
