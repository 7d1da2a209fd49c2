name,figure,value
rte_slice,bench_spread_desc_per_kcycle,1000
rte_slice,cell_area_um2,7642.38
rte_slice,core_area_um2,20756.3
rte_slice,die_area_um2,21697.8
rte_slice,excepted_endpoints,9810
rte_slice,exceptions,8
rte_slice,hold_slack_ns,-0.000519
rte_slice,max_delays_ns,0.65
rte_slice,period_ns,1.25
rte_slice,setup_slack_ns,0.051365
rte_slice,synth_cells,50632
rte_slice,timed_endpoints,59725
rte_slice,wire_length_um,360152
