name,figure,value
lttpr,bench_idle_from_ns,123
lttpr,bench_idle_to_ns,5643
lttpr,bench_latency_cycles,206
lttpr,bench_traffic_from_ns,1553
lttpr,bench_traffic_to_ns,8583
lttpr,bench_tx_words_per_kcycle,1000
lttpr,cell_area_um2,2906.07
lttpr,core_area_um2,74354.5
lttpr,die_area_um2,76964.9
lttpr,excepted_endpoints,3164
lttpr,exceptions,15
lttpr,hold_slack_ns,0.011303
lttpr,max_delays_ns,1
lttpr,period_ns,1
lttpr,power_mw,106.282
lttpr,setup_slack_ns,0.015457
lttpr,synth_cells,16710
lttpr,timed_endpoints,13358
lttpr,wire_length_um,148318
lttpr_eco,bench_idle_from_ns,123
lttpr_eco,bench_idle_to_ns,5643
lttpr_eco,bench_latency_cycles,199
lttpr_eco,bench_traffic_from_ns,1543
lttpr_eco,bench_traffic_to_ns,8583
lttpr_eco,bench_tx_words_per_kcycle,1000
lttpr_eco,cell_area_um2,2920.01
lttpr_eco,core_area_um2,74354.5
lttpr_eco,die_area_um2,76964.9
lttpr_eco,excepted_endpoints,3164
lttpr_eco,exceptions,15
lttpr_eco,hold_slack_ns,0.011399
lttpr_eco,max_delays_ns,1
lttpr_eco,period_ns,1
lttpr_eco,power_mw,105.793
lttpr_eco,setup_slack_ns,0.014524
lttpr_eco,synth_cells,16862
lttpr_eco,timed_endpoints,13308
lttpr_eco,wire_length_um,146616
lttpr_lane,bench_idle_from_ns,123
lttpr_lane,bench_idle_to_ns,5643
lttpr_lane,bench_latency_cycles,206
lttpr_lane,bench_traffic_from_ns,1553
lttpr_lane,bench_traffic_to_ns,8583
lttpr_lane,bench_tx_words_per_kcycle,1000
lttpr_lane,cell_area_um2,3048.82
lttpr_lane,core_area_um2,6399.8
lttpr_lane,die_area_um2,6474.22
lttpr_lane,excepted_endpoints,260
lttpr_lane,exceptions,15
lttpr_lane,hold_slack_ns,0.008128
lttpr_lane,max_delays_ns,1
lttpr_lane,period_ns,1
lttpr_lane,power_mw,12.0841
lttpr_lane,setup_slack_ns,0.028502
lttpr_lane,synth_cells,21892
lttpr_lane,timed_endpoints,13949
lttpr_lane,wire_length_um,103687
