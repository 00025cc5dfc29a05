name,figure,value
wgc,bench_ingress_latency_cycles,5
wgc,bench_launch_latency_cycles,5
wgc,bench_node_records_per_cycle,1
wgc,bench_records_per_cycle,3.968
wgc,cell_area_um2,14822.6
wgc,core_area_um2,37922.6
wgc,die_area_um2,39725.8
wgc,excepted_endpoints,6110
wgc,exceptions,20
wgc,hold_slack_ns,0.009395
wgc,max_delays_ns,13.75
wgc,period_ns,1.25
wgc,power_mw,93.3524
wgc,setup_slack_ns,0.09249
wgc,synth_cells,64584
wgc,timed_endpoints,97852
wgc,wire_length_um,1.00459e+06
wgc_1ghz,bench_drain_cycles,-6
wgc_1ghz,bench_ingress_latency_cycles,5
wgc_1ghz,bench_launch_latency_cycles,5
wgc_1ghz,bench_node_records_per_cycle,1
wgc_1ghz,bench_records_per_cycle,3.968
wgc_1ghz,cell_area_um2,14848
wgc_1ghz,core_area_um2,37922.6
wgc_1ghz,die_area_um2,39725.8
wgc_1ghz,excepted_endpoints,6112
wgc_1ghz,exceptions,20
wgc_1ghz,hold_slack_ns,0.010476
wgc_1ghz,max_delays_ns,13.5
wgc_1ghz,period_ns,1
wgc_1ghz,power_mw,114.845
wgc_1ghz,setup_slack_ns,0.018875
wgc_1ghz,synth_cells,64742
wgc_1ghz,timed_endpoints,97856
wgc_1ghz,wire_length_um,1.00147e+06
wgc_1ghz_eco,bench_drain_cycles,-6
wgc_1ghz_eco,bench_ingress_latency_cycles,5
wgc_1ghz_eco,bench_launch_latency_cycles,5
wgc_1ghz_eco,bench_node_records_per_cycle,1
wgc_1ghz_eco,bench_records_per_cycle,3.968
wgc_1ghz_eco,cell_area_um2,14848
wgc_1ghz_eco,core_area_um2,37922.6
wgc_1ghz_eco,die_area_um2,39725.8
wgc_1ghz_eco,excepted_endpoints,6128
wgc_1ghz_eco,exceptions,20
wgc_1ghz_eco,hold_slack_ns,0.010476
wgc_1ghz_eco,max_delays_ns,13.5
wgc_1ghz_eco,period_ns,1
wgc_1ghz_eco,power_mw,114.856
wgc_1ghz_eco,setup_slack_ns,0.018878
wgc_1ghz_eco,synth_cells,64684
wgc_1ghz_eco,timed_endpoints,97888
wgc_1ghz_eco,wire_length_um,1.00357e+06
wgc_eco,bench_drain_cycles,-4
wgc_eco,bench_ingress_latency_cycles,5
wgc_eco,bench_launch_latency_cycles,5
wgc_eco,bench_node_records_per_cycle,1
wgc_eco,bench_records_per_cycle,3.968
wgc_eco,cell_area_um2,14822.6
wgc_eco,core_area_um2,37922.6
wgc_eco,die_area_um2,39725.8
wgc_eco,excepted_endpoints,6112
wgc_eco,exceptions,20
wgc_eco,hold_slack_ns,0.009395
wgc_eco,max_delays_ns,13.75
wgc_eco,period_ns,1.25
wgc_eco,power_mw,93.3571
wgc_eco,setup_slack_ns,0.046396
wgc_eco,synth_cells,64400
wgc_eco,timed_endpoints,97856
wgc_eco,wire_length_um,1.00808e+06
