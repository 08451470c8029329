name,figure,value
bru,bench_cycles,5022
bru,bench_latency_cycles,16
bru,bench_throughput_pct,100
bru,cell_area_um2,9333.75
bru,core_area_um2,34338.8
bru,die_area_um2,34338.8
bru,excepted_endpoints,785
bru,exceptions,17
bru,hold_slack_ns,0.006935
bru,max_delays_ns,4.941
bru,period_ns,0.941
bru,power_mw,67.0484
bru,setup_slack_ns,0.028685
bru,synth_cells,47534
bru,timed_endpoints,54894
bru,wire_length_um,526958
bru_eco1,bench_cycles,5022
bru_eco1,bench_latency_cycles,16
bru_eco1,bench_throughput_pct,100
bru_eco1,cell_area_um2,9346.92
bru_eco1,core_area_um2,34338.8
bru_eco1,die_area_um2,34338.8
bru_eco1,excepted_endpoints,813
bru_eco1,exceptions,17
bru_eco1,hold_slack_ns,0.006935
bru_eco1,max_delays_ns,4.941
bru_eco1,period_ns,0.941
bru_eco1,power_mw,67.0535
bru_eco1,setup_slack_ns,0.028686
bru_eco1,synth_cells,47273
bru_eco1,timed_endpoints,54922
bru_eco1,wire_length_um,527982
