name,figure,value
purslane_lane,bench_adapt_latency_cycles,6
purslane_lane,bench_cycles,22393
purslane_lane,bench_rx_latency_cycles,8
purslane_lane,bench_rx_symbols_per_cycle,16
purslane_lane,bench_tx_latency_cycles,3
purslane_lane,bench_tx_symbols_per_cycle,16
purslane_lane,cell_area_um2,13051.9
purslane_lane,core_area_um2,28740.1
purslane_lane,die_area_um2,30317.1
purslane_lane,excepted_endpoints,2456
purslane_lane,exceptions,23
purslane_lane,hold_slack_ns,0.005813
purslane_lane,max_delays_ns,5
purslane_lane,multicycles,3
purslane_lane,period_ns,1
purslane_lane,power_mw,50.9248
purslane_lane,setup_slack_ns,0.01166
purslane_lane,synth_cells,90846
purslane_lane,timed_endpoints,34972
purslane_lane,wire_length_um,732287
purslane_lane_spares,bench_adapt_latency_cycles,6
purslane_lane_spares,bench_cycles,22303
purslane_lane_spares,bench_rx_latency_cycles,8
purslane_lane_spares,bench_rx_symbols_per_cycle,16
purslane_lane_spares,bench_tx_latency_cycles,3
purslane_lane_spares,bench_tx_symbols_per_cycle,16
purslane_lane_spares,cell_area_um2,12896.5
purslane_lane_spares,core_area_um2,28740.1
purslane_lane_spares,die_area_um2,30317.1
purslane_lane_spares,excepted_endpoints,2454
purslane_lane_spares,exceptions,23
purslane_lane_spares,hold_slack_ns,0.001252
purslane_lane_spares,max_delays_ns,5
purslane_lane_spares,multicycles,3
purslane_lane_spares,period_ns,1
purslane_lane_spares,power_mw,50.9153
purslane_lane_spares,setup_slack_ns,0.010065
purslane_lane_spares,synth_cells,90701
purslane_lane_spares,timed_endpoints,34920
purslane_lane_spares,wire_length_um,721293
purslane_lane_stepfine,bench_adapt_latency_cycles,6
purslane_lane_stepfine,bench_cycles,22303
purslane_lane_stepfine,bench_rx_latency_cycles,8
purslane_lane_stepfine,bench_rx_symbols_per_cycle,16
purslane_lane_stepfine,bench_tx_latency_cycles,3
purslane_lane_stepfine,bench_tx_symbols_per_cycle,16
purslane_lane_stepfine,cell_area_um2,12719.8
purslane_lane_stepfine,core_area_um2,28740.1
purslane_lane_stepfine,die_area_um2,30317.1
purslane_lane_stepfine,excepted_endpoints,2454
purslane_lane_stepfine,exceptions,23
purslane_lane_stepfine,hold_slack_ns,0.000436
purslane_lane_stepfine,max_delays_ns,5
purslane_lane_stepfine,multicycles,3
purslane_lane_stepfine,period_ns,1
purslane_lane_stepfine,power_mw,50.9139
purslane_lane_stepfine,setup_slack_ns,0.011153
purslane_lane_stepfine,synth_cells,90701
purslane_lane_stepfine,timed_endpoints,34920
purslane_lane_stepfine,wire_length_um,720014
