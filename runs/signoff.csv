name,figure,value
bru,bench_cycles,4971
bru,bench_latency_cycles,13
bru,bench_throughput_pct,100
bru,cell_area_um2,11196.5
bru,core_area_um2,37623.4
bru,die_area_um2,37623.4
bru,excepted_endpoints,785
bru,exceptions,17
bru,hold_slack_ns,0.007298
bru,max_delays_ns,4.941
bru,period_ns,0.941
bru,power_mw,67.9637
bru,setup_slack_ns,0.030732
bru,synth_cells,60849
bru,timed_endpoints,57590
bru,wire_length_um,547473
