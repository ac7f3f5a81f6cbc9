name,figure,value
lazulite_tte,bench_cycles_per_sample,74.37
lazulite_tte,bench_lanes,4
lazulite_tte,bench_latency_max_cycles,9694
lazulite_tte,bench_latency_mean_cycles,5642.82
lazulite_tte,bench_latency_p99_cycles,9685
lazulite_tte,cell_area_um2,3971.56
lazulite_tte,core_area_um2,61882.7
lazulite_tte,die_area_um2,64634
lazulite_tte,excepted_endpoints,332
lazulite_tte,exceptions,16
lazulite_tte,hold_slack_ns,0.001415
lazulite_tte,max_delays_ns,1.25
lazulite_tte,period_ns,1.25
lazulite_tte,power_mw,165.328
lazulite_tte,setup_slack_ns,0.423893
lazulite_tte,sustained_cycles_per_sample_at_4_lanes,74.37
lazulite_tte,synth_cells,21370
lazulite_tte,timed_endpoints,27331
lazulite_tte,wire_length_um,258930
lazulite_tte_1g,bench_cycles_per_sample,74.88
lazulite_tte_1g,bench_lanes,4
lazulite_tte_1g,bench_latency_max_cycles,9699
lazulite_tte_1g,bench_latency_mean_cycles,5650
lazulite_tte_1g,bench_latency_p99_cycles,9698
lazulite_tte_1g,cell_area_um2,3971.31
lazulite_tte_1g,core_area_um2,61882.7
lazulite_tte_1g,die_area_um2,64634
lazulite_tte_1g,excepted_endpoints,332
lazulite_tte_1g,exceptions,16
lazulite_tte_1g,hold_slack_ns,0.002525
lazulite_tte_1g,max_delays_ns,1
lazulite_tte_1g,period_ns,1
lazulite_tte_1g,power_mw,205.095
lazulite_tte_1g,setup_slack_ns,0.060955
lazulite_tte_1g,sustained_cycles_per_sample_at_4_lanes,74.88
lazulite_tte_1g,synth_cells,21511
lazulite_tte_1g,timed_endpoints,27331
lazulite_tte_1g,wire_length_um,253054
lazulite_tte_b,bench_cycles_per_sample,74.88
lazulite_tte_b,bench_lanes,4
lazulite_tte_b,bench_latency_max_cycles,9699
lazulite_tte_b,bench_latency_mean_cycles,5650
lazulite_tte_b,bench_latency_p99_cycles,9698
lazulite_tte_b,cell_area_um2,3971.56
lazulite_tte_b,core_area_um2,61882.7
lazulite_tte_b,die_area_um2,64634
lazulite_tte_b,excepted_endpoints,332
lazulite_tte_b,exceptions,16
lazulite_tte_b,hold_slack_ns,0.001415
lazulite_tte_b,max_delays_ns,1.25
lazulite_tte_b,period_ns,1.25
lazulite_tte_b,power_mw,165.353
lazulite_tte_b,setup_slack_ns,0.423893
lazulite_tte_b,sustained_cycles_per_sample_at_4_lanes,74.88
lazulite_tte_b,synth_cells,21370
lazulite_tte_b,timed_endpoints,27331
lazulite_tte_b,wire_length_um,258930
tte_cluster,bench_cycles_per_sample,74.37
tte_cluster,bench_lanes,4
tte_cluster,bench_latency_max_cycles,9692
tte_cluster,bench_latency_mean_cycles,5642.52
tte_cluster,bench_latency_p99_cycles,9683
tte_cluster,cell_area_um2,3128.11
tte_cluster,core_area_um2,9271.48
tte_cluster,die_area_um2,10124.4
tte_cluster,excepted_endpoints,0
tte_cluster,exceptions,2
tte_cluster,hold_slack_ns,0.005128
tte_cluster,period_ns,1.25
tte_cluster,power_mw,35.4032
tte_cluster,setup_slack_ns,0.088266
tte_cluster,synth_cells,15350
tte_cluster,timed_endpoints,21666
tte_cluster,wire_length_um,145634
tte_cluster_1g,bench_cycles_per_sample,74.88
tte_cluster_1g,bench_lanes,4
tte_cluster_1g,bench_latency_max_cycles,9697
tte_cluster_1g,bench_latency_mean_cycles,5649.7
tte_cluster_1g,bench_latency_p99_cycles,9696
tte_cluster_1g,cell_area_um2,3153.26
tte_cluster_1g,core_area_um2,9271.48
tte_cluster_1g,die_area_um2,10124.4
tte_cluster_1g,excepted_endpoints,0
tte_cluster_1g,exceptions,2
tte_cluster_1g,hold_slack_ns,0.003468
tte_cluster_1g,period_ns,1
tte_cluster_1g,power_mw,43.8995
tte_cluster_1g,setup_slack_ns,0.036043
tte_cluster_1g,synth_cells,15707
tte_cluster_1g,timed_endpoints,21666
tte_cluster_1g,wire_length_um,143666
tte_cluster_b,bench_cycles_per_sample,74.88
tte_cluster_b,bench_lanes,4
tte_cluster_b,bench_latency_max_cycles,9697
tte_cluster_b,bench_latency_mean_cycles,5649.7
tte_cluster_b,bench_latency_p99_cycles,9696
tte_cluster_b,cell_area_um2,3128.11
tte_cluster_b,core_area_um2,9271.48
tte_cluster_b,die_area_um2,10124.4
tte_cluster_b,eco_cells,0
tte_cluster_b,excepted_endpoints,0
tte_cluster_b,exceptions,2
tte_cluster_b,hold_slack_ns,0.005069
tte_cluster_b,period_ns,1.25
tte_cluster_b,power_mw,35.4099
tte_cluster_b,setup_slack_ns,0.088262
tte_cluster_b,synth_cells,15485
tte_cluster_b,timed_endpoints,21666
tte_cluster_b,wire_length_um,146241
