name,figure,value
wear_evm,batch_column_cycles,3528
wear_evm,bench_batch_cycles,3528
wear_evm,bench_columns,1
wear_evm,bench_egress_cycles,145869
wear_evm,bench_egress_samples,134960
wear_evm,bench_release_latency,5
wear_evm,cell_area_um2,11150.3
wear_evm,core_area_um2,51130.6
wear_evm,die_area_um2,55451.1
wear_evm,excepted_endpoints,1169
wear_evm,exceptions,16
wear_evm,hold_slack_ns,-0.005806
wear_evm,max_delays_ns,3.72353
wear_evm,period_ns,0.941176
wear_evm,power_mw,65.4131
wear_evm,release_latency_spread,0
wear_evm,setup_slack_ns,-0.037655
wear_evm,synth_cells,60746
wear_evm,timed_endpoints,54028
wear_evm,wire_length_um,540014
