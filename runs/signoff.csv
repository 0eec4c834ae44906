name,figure,value
ciip,bench_block_period_cycles,72
ciip,bench_cycles,4829
ciip,bench_latency_cycles,53
ciip,cell_area_um2,17772.9
ciip,core_area_um2,45265.7
ciip,die_area_um2,46195.3
ciip,excepted_endpoints,176
ciip,exceptions,14
ciip,hold_slack_ns,0.009691
ciip,max_delays_ns,0.666
ciip,period_ns,0.666
ciip,power_mw,96.0352
ciip,setup_slack_ns,0.018002
ciip,synth_cells,105758
ciip,timed_endpoints,74594
ciip,wire_length_um,797805
ciip_1g6,bench_block_period_cycles,72
ciip_1g6,bench_cycles,4837
ciip_1g6,bench_latency_cycles,53
ciip_1g6,cell_area_um2,17778
ciip_1g6,core_area_um2,45265.7
ciip_1g6,die_area_um2,46195.3
ciip_1g6,excepted_endpoints,176
ciip_1g6,exceptions,14
ciip_1g6,hold_slack_ns,0.009691
ciip_1g6,max_delays_ns,0.625
ciip_1g6,period_ns,0.625
ciip_1g6,power_mw,102.32
ciip_1g6,setup_slack_ns,0.000663
ciip_1g6,synth_cells,106935
ciip_1g6,timed_endpoints,74594
ciip_1g6,wire_length_um,798325
ciip_eco1,bench_block_period_cycles,72
ciip_eco1,bench_cycles,4829
ciip_eco1,bench_latency_cycles,53
ciip_eco1,cell_area_um2,17775.4
ciip_eco1,core_area_um2,45265.7
ciip_eco1,die_area_um2,46195.3
ciip_eco1,excepted_endpoints,176
ciip_eco1,exceptions,14
ciip_eco1,hold_slack_ns,0.009691
ciip_eco1,max_delays_ns,0.666
ciip_eco1,period_ns,0.666
ciip_eco1,power_mw,96.0361
ciip_eco1,setup_slack_ns,0.018002
ciip_eco1,synth_cells,106935
ciip_eco1,timed_endpoints,74594
ciip_eco1,wire_length_um,798271
ciip_lp,bench_block_period_cycles,72
ciip_lp,bench_cycles,4829
ciip_lp,bench_latency_cycles,53
ciip_lp,cell_area_um2,17978.3
ciip_lp,core_area_um2,45265.7
ciip_lp,die_area_um2,46195.3
ciip_lp,excepted_endpoints,176
ciip_lp,exceptions,14
ciip_lp,hold_slack_ns,0.010004
ciip_lp,max_delays_ns,0.666
ciip_lp,period_ns,0.666
ciip_lp,power_mw,59.6492
ciip_lp,setup_slack_ns,0.019396
ciip_lp,synth_cells,105957
ciip_lp,timed_endpoints,74634
ciip_lp,wire_length_um,807243
