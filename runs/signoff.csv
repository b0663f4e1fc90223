name,figure,value
purslane_lane,bench_adapt_latency_cycles,6
purslane_lane,bench_cycles,22303
purslane_lane,bench_rx_latency_cycles,7
purslane_lane,bench_rx_symbols_per_cycle,16
purslane_lane,bench_tx_latency_cycles,3
purslane_lane,bench_tx_symbols_per_cycle,16
purslane_lane,cell_area_um2,12614.3
purslane_lane,core_area_um2,27713.7
purslane_lane,die_area_um2,29262.6
purslane_lane,excepted_endpoints,3112
purslane_lane,exceptions,21
purslane_lane,hold_slack_ns,-0.062804
purslane_lane,max_delays_ns,5
purslane_lane,multicycles,3
purslane_lane,period_ns,1
purslane_lane,power_mw,47.9518
purslane_lane,setup_slack_ns,-0.101098
purslane_lane,synth_cells,88423
purslane_lane,timed_endpoints,31920
purslane_lane,wire_length_um,697625
