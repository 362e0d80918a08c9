name,figure,value
rxeq_lane,bench_latency_cycles,8
rxeq_lane,bench_mode_a_gbps,64
rxeq_lane,bench_mode_b_gbps,16
rxeq_lane,bench_symbols_per_cycle,32
rxeq_lane,cell_area_um2,6749.56
rxeq_lane,core_area_um2,11660.9
rxeq_lane,die_area_um2,12145.4
rxeq_lane,excepted_endpoints,482
rxeq_lane,exceptions,63
rxeq_lane,hold_slack_ns,0.007641
rxeq_lane,max_delays_ns,8.75
rxeq_lane,period_ns,1
rxeq_lane,power_mw,19.3128
rxeq_lane,setup_slack_ns,0.028905
rxeq_lane,synth_cells,49194
rxeq_lane,timed_endpoints,29097
rxeq_lane,wire_length_um,206524
rxeq_top,bench_latency_cycles,8
rxeq_top,bench_mode_a_gbps,64
rxeq_top,bench_mode_b_gbps,16
rxeq_top,bench_symbols_per_cycle,32
rxeq_top,cell_area_um2,4431.26
rxeq_top,core_area_um2,141566
rxeq_top,die_area_um2,144780
rxeq_top,excepted_endpoints,329
rxeq_top,exceptions,34
rxeq_top,hold_slack_ns,0.019084
rxeq_top,max_delays_ns,7.05
rxeq_top,period_ns,2
rxeq_top,power_mw,196.036
rxeq_top,setup_slack_ns,0.047604
rxeq_top,synth_cells,23126
rxeq_top,timed_endpoints,34635
rxeq_top,wire_length_um,616394
