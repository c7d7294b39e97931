name,figure,value
gce_cluster,bench_and_gates_per_kcycle,111.1
gce_cluster,bench_bank_occupancy_pct,11.6
gce_cluster,bench_cycles,5256
gce_cluster,bench_exchange_beats_per_cycle,2.38
gce_cluster,bench_exchange_latency_0_to_3,4
gce_cluster,bench_exchange_latency_3_to_0,6
gce_cluster,bench_exchange_latency_4_to_7,4
gce_cluster,bench_exchange_latency_7_to_4,6
gce_cluster,cell_area_um2,7348.04
gce_cluster,core_area_um2,43268.9
gce_cluster,die_area_um2,232468
gce_cluster,excepted_endpoints,832
gce_cluster,exceptions,16
gce_cluster,hold_slack_ns,0.007752
gce_cluster,max_delays_ns,0.941
gce_cluster,period_ns,0.941
gce_cluster,power_mw,291.759
gce_cluster,setup_slack_ns,0.074975
gce_cluster,synth_cells,29747
gce_cluster,timed_endpoints,46080
gce_cluster,wire_length_um,1.03657e+06
gce_cluster_eco,bench_and_gates_per_kcycle,111.1
gce_cluster_eco,bench_bank_occupancy_pct,11.6
gce_cluster_eco,bench_cycles,5256
gce_cluster_eco,bench_exchange_beats_per_cycle,2.38
gce_cluster_eco,bench_exchange_latency_0_to_3,4
gce_cluster_eco,bench_exchange_latency_3_to_0,6
gce_cluster_eco,bench_exchange_latency_4_to_7,4
gce_cluster_eco,bench_exchange_latency_7_to_4,6
gce_cluster_eco,cell_area_um2,7348.04
gce_cluster_eco,core_area_um2,43268.9
gce_cluster_eco,die_area_um2,232468
gce_cluster_eco,excepted_endpoints,832
gce_cluster_eco,exceptions,16
gce_cluster_eco,hold_slack_ns,0.007752
gce_cluster_eco,max_delays_ns,0.941
gce_cluster_eco,period_ns,0.941
gce_cluster_eco,power_mw,291.759
gce_cluster_eco,setup_slack_ns,0.076228
gce_cluster_eco,synth_cells,29837
gce_cluster_eco,timed_endpoints,46080
gce_cluster_eco,wire_length_um,1.03684e+06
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
