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
