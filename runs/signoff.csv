name,figure,value
cmc,bench_full_traces,5
cmc,bench_latency_cycles,306
cmc,bench_out_cycles,4096
cmc,cell_area_um2,783752
cmc,core_area_um2,4.78623e+06
cmc,die_area_um2,4.93317e+06
cmc,excepted_endpoints,2680
cmc,exceptions,17
cmc,hold_slack_ns,-0.093173
cmc,max_delays_ns,48.333
cmc,period_ns,8.333
cmc,power_mw,50.3201
cmc,setup_slack_ns,-0.090172
cmc,synth_cells,34262
cmc,timed_endpoints,38521
cmc,wire_length_um,3.26983e+06
