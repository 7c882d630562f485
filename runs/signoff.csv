name,figure,value
foe,bench_latency_cycles,57
foe,bench_throughput_pct,100
foe,cell_area_um2,11476.3
foe,core_area_um2,36674.4
foe,die_area_um2,37091.8
foe,excepted_endpoints,436
foe,exceptions,16
foe,hold_slack_ns,0.005306
foe,max_delays_ns,13.4412
foe,period_ns,0.9412
foe,power_mw,53.9638
foe,setup_slack_ns,0.01741
foe,synth_cells,74485
foe,timed_endpoints,37060
foe,wire_length_um,528044
