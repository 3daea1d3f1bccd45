name,figure,value
iag,bench_line_rate_gbps,340
iag,bench_word_latency_cycles,3
iag,cell_area_um2,5156.07
iag,core_area_um2,12237.64
iag,die_area_um2,13231.87
iag,excepted_endpoints,322
iag,exceptions,10
iag,hold_slack_ns,0.000116
iag,max_delays_ns,1
iag,period_ns,1
iag,power_mw,86.0654
iag,setup_slack_ns,0.028286
iag,synth_cells,23334
iag,timed_endpoints,31708
iag,wire_length_um,325878
iag_counters,bench_line_rate_gbps,340
iag_counters,bench_word_latency_cycles,3
iag_counters,cell_area_um2,4980.13
iag_counters,core_area_um2,12237.6
iag_counters,die_area_um2,13231.9
iag_counters,excepted_endpoints,322
iag_counters,exceptions,10
iag_counters,hold_slack_ns,0.000945
iag_counters,max_delays_ns,1
iag_counters,period_ns,1
iag_counters,power_mw,86.4856
iag_counters,setup_slack_ns,0.014896
iag_counters,synth_cells,22895
iag_counters,timed_endpoints,31708
iag_counters,wire_length_um,338248
