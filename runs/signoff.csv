name,figure,value
gce_cluster,bench_and_gates_per_kcycle,111.1
gce_cluster,bench_bank_occupancy_pct,11.6
gce_cluster,bench_cycles,5256
gce_cluster,bench_exchange_beats_per_cycle,2.38
gce_cluster,bench_exchange_latency_0_to_3,4
gce_cluster,bench_exchange_latency_3_to_0,6
gce_cluster,bench_exchange_latency_4_to_7,4
gce_cluster,bench_exchange_latency_7_to_4,6
gce_cluster,cell_area_um2,7573.04
gce_cluster,core_area_um2,43268.9
gce_cluster,die_area_um2,232468
gce_cluster,excepted_endpoints,832
gce_cluster,exceptions,16
gce_cluster,hold_slack_ns,0.006996
gce_cluster,max_delays_ns,0.941
gce_cluster,period_ns,0.941
gce_cluster,power_mw,293.263
gce_cluster,setup_slack_ns,0.105229
gce_cluster,synth_cells,29805
gce_cluster,timed_endpoints,46080
gce_cluster,wire_length_um,1.03791e+06
gce_slice,bench_and_gates_per_kcycle,111.1
gce_slice,bench_bank_occupancy_pct,11.6
gce_slice,bench_cycles,5256
gce_slice,bench_exchange_beats_per_cycle,2.38
gce_slice,bench_exchange_latency_0_to_3,4
gce_slice,bench_exchange_latency_3_to_0,6
gce_slice,bench_exchange_latency_4_to_7,4
gce_slice,bench_exchange_latency_7_to_4,6
gce_slice,cell_area_um2,6782.4
gce_slice,core_area_um2,19829.7
gce_slice,die_area_um2,21065.7
gce_slice,excepted_endpoints,0
gce_slice,exceptions,2
gce_slice,hold_slack_ns,0.010846
gce_slice,period_ns,0.941
gce_slice,power_mw,34.2277
gce_slice,setup_slack_ns,0.021553
gce_slice,synth_cells,34832
gce_slice,timed_endpoints,33746
gce_slice,wire_length_um,412826
