name,figure,value
ciip,bench_block_period_cycles,71.4
ciip,bench_cycles,3552
ciip,bench_latency_cycles,53
ciip,cell_area_um2,17873.6
ciip,core_area_um2,45265.7
ciip,die_area_um2,46195.3
ciip,excepted_endpoints,172
ciip,exceptions,14
ciip,hold_slack_ns,0.009845
ciip,max_delays_ns,0.666
ciip,period_ns,0.666
ciip,power_mw,99.5322
ciip,setup_slack_ns,0.015986
ciip,synth_cells,106863
ciip,timed_endpoints,74578
ciip,wire_length_um,833282
