name,figure,value
cmc,bench_full_traces,5
cmc,bench_latency_cycles,306
cmc,bench_out_cycles,4096
cmc,cell_area_um2,793991
cmc,core_area_um2,4.78623e+06
cmc,die_area_um2,4.93317e+06
cmc,excepted_endpoints,2848
cmc,exceptions,17
cmc,hold_slack_ns,0.044745
cmc,max_delays_ns,48.333
cmc,period_ns,8.333
cmc,power_mw,40.9383
cmc,setup_slack_ns,0.349655
cmc,synth_cells,34893
cmc,timed_endpoints,39194
cmc,wire_length_um,3.6668e+06
cmc_125mhz,bench_full_traces,5
cmc_125mhz,bench_latency_cycles,306
cmc_125mhz,bench_out_cycles,4096
cmc_125mhz,cell_area_um2,793991
cmc_125mhz,core_area_um2,4.78623e+06
cmc_125mhz,die_area_um2,4.93317e+06
cmc_125mhz,excepted_endpoints,2848
cmc_125mhz,exceptions,17
cmc_125mhz,hold_slack_ns,0.044745
cmc_125mhz,max_delays_ns,48
cmc_125mhz,period_ns,8
cmc_125mhz,power_mw,42.5667
cmc_125mhz,setup_slack_ns,0.016655
cmc_125mhz,synth_cells,34893
cmc_125mhz,timed_endpoints,39194
cmc_125mhz,wire_length_um,3.6668e+06
