name,figure,value
gce_cluster,bench_and_gates_per_kcycle,222.2
gce_cluster,bench_bank_occupancy_pct,12.7
gce_cluster,bench_cycles,2972
gce_cluster,bench_exchange_latency_0_to_3,4
gce_cluster,bench_exchange_latency_3_to_0,6
gce_cluster,bench_exchange_latency_4_to_7,4
gce_cluster,bench_exchange_latency_7_to_4,6
gce_cluster,cell_area_um2,7249.22
gce_cluster,core_area_um2,48422.6
gce_cluster,die_area_um2,291088
gce_cluster,excepted_endpoints,832
gce_cluster,exceptions,16
gce_cluster,hold_slack_ns,0.009099
gce_cluster,max_delays_ns,0.941
gce_cluster,period_ns,0.941
gce_cluster,power_mw,378.837
gce_cluster,setup_slack_ns,0.088443
gce_cluster,synth_cells,29795
gce_cluster,timed_endpoints,46080
gce_cluster,wire_length_um,1.12159e+06
gce_slice,bench_and_gates_per_kcycle,222.2
gce_slice,bench_bank_occupancy_pct,12.7
gce_slice,bench_cycles,2972
gce_slice,bench_exchange_latency_0_to_3,4
gce_slice,bench_exchange_latency_3_to_0,6
gce_slice,bench_exchange_latency_4_to_7,4
gce_slice,bench_exchange_latency_7_to_4,6
gce_slice,cell_area_um2,8271.04
gce_slice,core_area_um2,25972.9
gce_slice,die_area_um2,27385.2
gce_slice,excepted_endpoints,0
gce_slice,exceptions,2
gce_slice,hold_slack_ns,0.005993
gce_slice,period_ns,0.941
gce_slice,power_mw,45.0815
gce_slice,setup_slack_ns,0.021517
gce_slice,synth_cells,44506
gce_slice,timed_endpoints,40916
gce_slice,wire_length_um,476033
