name,figure,value
cre_leaf,bench_idle_latency_cycles,22
cre_leaf,bench_ingress_flits_per_kcycle,2000
cre_leaf,bench_workload_end_ns,3449
cre_leaf,bench_workload_start_ns,1449
cre_leaf,cell_area_um2,4259.84
cre_leaf,core_area_um2,9144.11
cre_leaf,die_area_um2,9341.46
cre_leaf,excepted_endpoints,0
cre_leaf,exceptions,1
cre_leaf,hold_slack_ns,0.004833
cre_leaf,period_ns,1
cre_leaf,power_mw,41.7804
cre_leaf,setup_slack_ns,0.035018
cre_leaf,synth_cells,27898
cre_leaf,timed_endpoints,30777
cre_leaf,wire_length_um,154235
cre_leaf_production,bench_idle_latency_cycles,22
cre_leaf_production,bench_ingress_flits_per_kcycle,2000
cre_leaf_production,bench_workload_end_ns,3449
cre_leaf_production,bench_workload_start_ns,1449
cre_leaf_production,cell_area_um2,4310.13
cre_leaf_production,core_area_um2,9144.11
cre_leaf_production,die_area_um2,9341.46
cre_leaf_production,eco_changed_percent,1.85505
cre_leaf_production,excepted_endpoints,0
cre_leaf_production,exceptions,1
cre_leaf_production,hold_slack_ns,0.001791
cre_leaf_production,period_ns,1
cre_leaf_production,power_mw,41.8101
cre_leaf_production,setup_slack_ns,0.028109
cre_leaf_production,synth_cells,27898
cre_leaf_production,timed_endpoints,30777
cre_leaf_production,wire_length_um,154483
cre_spine,bench_idle_latency_cycles,22
cre_spine,bench_ingress_flits_per_kcycle,2000
cre_spine,bench_workload_end_ns,3449
cre_spine,bench_workload_start_ns,1449
cre_spine,cell_area_um2,4955.65
cre_spine,core_area_um2,10221.9
cre_spine,die_area_um2,10418.3
cre_spine,excepted_endpoints,0
cre_spine,exceptions,1
cre_spine,hold_slack_ns,0.0039
cre_spine,period_ns,1
cre_spine,power_mw,44.8445
cre_spine,setup_slack_ns,0.007981
cre_spine,synth_cells,30731
cre_spine,timed_endpoints,35256
cre_spine,wire_length_um,264074
cre_spine_production,bench_idle_latency_cycles,22
cre_spine_production,bench_ingress_flits_per_kcycle,2000
cre_spine_production,bench_workload_end_ns,3449
cre_spine_production,bench_workload_start_ns,1449
cre_spine_production,cell_area_um2,5001.55
cre_spine_production,core_area_um2,10221.9
cre_spine_production,die_area_um2,10418.3
cre_spine_production,eco_changed_percent,1.55342
cre_spine_production,excepted_endpoints,0
cre_spine_production,exceptions,1
cre_spine_production,hold_slack_ns,0.000497
cre_spine_production,period_ns,1
cre_spine_production,power_mw,44.8742
cre_spine_production,setup_slack_ns,0.008966
cre_spine_production,synth_cells,30731
cre_spine_production,timed_endpoints,35256
cre_spine_production,wire_length_um,263904
cre_top,bench_idle_latency_cycles,22
cre_top,bench_ingress_flits_per_kcycle,2000
cre_top,bench_workload_end_ns,3449
cre_top,bench_workload_start_ns,1449
cre_top,cell_area_um2,2552.16
cre_top,core_area_um2,72362.1
cre_top,die_area_um2,72945.7
cre_top,excepted_endpoints,900
cre_top,exceptions,8
cre_top,hold_slack_ns,0.00949
cre_top,max_delays_ns,1
cre_top,period_ns,1
cre_top,power_mw,214.651
cre_top,setup_slack_ns,0.051808
cre_top,synth_cells,6754
cre_top,timed_endpoints,27610
cre_top,wire_length_um,248785
cre_top_production,bench_idle_latency_cycles,22
cre_top_production,bench_ingress_flits_per_kcycle,2000
cre_top_production,bench_workload_end_ns,3449
cre_top_production,bench_workload_start_ns,1449
cre_top_production,cell_area_um2,2589.92
cre_top_production,core_area_um2,72362.1
cre_top_production,die_area_um2,72945.7
cre_top_production,eco_changed_percent,2.45574
cre_top_production,excepted_endpoints,900
cre_top_production,exceptions,8
cre_top_production,hold_slack_ns,0.005241
cre_top_production,max_delays_ns,1
cre_top_production,period_ns,1
cre_top_production,power_mw,214.839
cre_top_production,setup_slack_ns,0.052241
cre_top_production,synth_cells,6754
cre_top_production,timed_endpoints,27610
cre_top_production,wire_length_um,252309
