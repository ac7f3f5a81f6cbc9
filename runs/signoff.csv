name,figure,value
lazulite_tte,bench_cycles_per_sample,74.45
lazulite_tte,bench_lanes,4
lazulite_tte,cell_area_um2,3985.38
lazulite_tte,core_area_um2,61334
lazulite_tte,die_area_um2,64065.7
lazulite_tte,excepted_endpoints,332
lazulite_tte,exceptions,16
lazulite_tte,hold_slack_ns,0.00652
lazulite_tte,max_delays_ns,1.25
lazulite_tte,period_ns,1.25
lazulite_tte,power_mw,164.931
lazulite_tte,setup_slack_ns,0.319936
lazulite_tte,sustained_cycles_per_sample_at_4_lanes,74.45
lazulite_tte,synth_cells,21363
lazulite_tte,timed_endpoints,27237
lazulite_tte,wire_length_um,237064
tte_cluster,bench_cycles_per_sample,74.45
tte_cluster,bench_lanes,4
tte_cluster,cell_area_um2,3163.89
tte_cluster,core_area_um2,9165.1
tte_cluster,die_area_um2,10013.5
tte_cluster,excepted_endpoints,0
tte_cluster,exceptions,2
tte_cluster,hold_slack_ns,0.005108
tte_cluster,period_ns,1.25
tte_cluster,power_mw,35.3327
tte_cluster,setup_slack_ns,0.060666
tte_cluster,synth_cells,15260
tte_cluster,timed_endpoints,21426
tte_cluster,wire_length_um,136323
