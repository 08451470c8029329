name,figure,value
bru,bench_cycles,5022
bru,bench_latency_cycles,16
bru,bench_throughput_pct,100
bru,cell_area_um2,9487.18
bru,core_area_um2,34338.8
bru,die_area_um2,34338.8
bru,excepted_endpoints,821
bru,exceptions,17
bru,hold_slack_ns,0.003163
bru,max_delays_ns,4.941
bru,period_ns,0.941
bru,power_mw,54.1144
bru,setup_slack_ns,0.077266
bru,synth_cells,47564
bru,timed_endpoints,55018
bru,wire_length_um,534928
bru_1125,bench_cycles,5050
bru_1125,bench_latency_cycles,16
bru_1125,bench_throughput_pct,100
bru_1125,cell_area_um2,9487.18
bru_1125,core_area_um2,34338.8
bru_1125,die_area_um2,34338.8
bru_1125,excepted_endpoints,821
bru_1125,exceptions,17
bru_1125,hold_slack_ns,0.003163
bru_1125,max_delays_ns,4.888
bru_1125,period_ns,0.888
bru_1125,power_mw,57.1641
bru_1125,setup_slack_ns,0.024266
bru_1125,synth_cells,47564
bru_1125,timed_endpoints,55018
bru_1125,wire_length_um,534928
bru_eco2,bench_cycles,5022
bru_eco2,bench_latency_cycles,16
bru_eco2,bench_throughput_pct,100
bru_eco2,cell_area_um2,9583.57
bru_eco2,core_area_um2,34338.8
bru_eco2,die_area_um2,34338.8
bru_eco2,excepted_endpoints,821
bru_eco2,exceptions,17
bru_eco2,hold_slack_ns,0.004334
bru_eco2,max_delays_ns,4.941
bru_eco2,period_ns,0.941
bru_eco2,power_mw,67.7367
bru_eco2,setup_slack_ns,0.076416
bru_eco2,synth_cells,47074
bru_eco2,timed_endpoints,55046
bru_eco2,wire_length_um,524694
bru_eco2_1125,bench_cycles,5050
bru_eco2_1125,bench_latency_cycles,16
bru_eco2_1125,bench_throughput_pct,100
bru_eco2_1125,cell_area_um2,9583.57
bru_eco2_1125,core_area_um2,34338.8
bru_eco2_1125,die_area_um2,34338.8
bru_eco2_1125,excepted_endpoints,821
bru_eco2_1125,exceptions,17
bru_eco2_1125,hold_slack_ns,0.004334
bru_eco2_1125,max_delays_ns,4.888
bru_eco2_1125,period_ns,0.888
bru_eco2_1125,power_mw,71.615
bru_eco2_1125,setup_slack_ns,0.023416
bru_eco2_1125,synth_cells,47074
bru_eco2_1125,timed_endpoints,55046
bru_eco2_1125,wire_length_um,524694
