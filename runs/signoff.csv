name,figure,value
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
