name,figure,value
wear_evm,batch_column_cycles,3528
wear_evm,bench_batch_cycles,3528
wear_evm,bench_columns,1
wear_evm,bench_egress_cycles,113024
wear_evm,bench_egress_samples,104571
wear_evm,bench_release_latency,5
wear_evm,bench_release_latency_all_resets,5
wear_evm,bench_release_latency_core_reset,5
wear_evm,bench_release_latency_lane0_reset,5
wear_evm,bench_release_latency_lane1_lane2_resets,5
wear_evm,bench_release_latency_lane1_reset,5
wear_evm,bench_release_latency_lane2_reset,5
wear_evm,bench_release_latency_lane3_reset,5
wear_evm,bench_release_latency_ring_reset,5
wear_evm,bench_release_latency_skew0,5
wear_evm,bench_release_latency_skew1,5
wear_evm,bench_release_latency_skew2,5
wear_evm,cell_area_um2,11691.4
wear_evm,core_area_um2,51130.6
wear_evm,die_area_um2,55451.1
wear_evm,excepted_endpoints,1177
wear_evm,exceptions,16
wear_evm,hold_slack_ns,0.005024
wear_evm,max_delays_ns,3.72353
wear_evm,period_ns,0.941176
wear_evm,power_mw,63.8137
wear_evm,release_latency_spread,0
wear_evm,setup_slack_ns,0.01569
wear_evm,synth_cells,66616
wear_evm,timed_endpoints,57034
wear_evm,wire_length_um,543469
