name,figure,value
rte_slice,bench_single_desc_per_kcycle,700
rte_slice,bench_spread_desc_per_kcycle,760
rte_slice,cell_area_um2,8106.77
rte_slice,core_area_um2,21579.9
rte_slice,die_area_um2,21697.8
rte_slice,excepted_endpoints,9938
rte_slice,exceptions,8
rte_slice,hold_slack_ns,0.009472
rte_slice,max_delays_ns,0.65
rte_slice,period_ns,1.25
rte_slice,power_mw,29.1061
rte_slice,setup_slack_ns,0.029102
rte_slice,synth_cells,52186
rte_slice,timed_endpoints,60041
rte_slice,wire_length_um,396192
rte_top,bench_single_desc_per_kcycle,700
rte_top,bench_spread_desc_per_kcycle,760
rte_top,cell_area_um2,8742.62
rte_top,core_area_um2,123750
rte_top,die_area_um2,125053
rte_top,excepted_endpoints,7920
rte_top,exceptions,14
rte_top,hold_slack_ns,0.00847
rte_top,max_delays_ns,3.75
rte_top,period_ns,1.25
rte_top,power_mw,150.492
rte_top,setup_slack_ns,0.024132
rte_top,synth_cells,49613
rte_top,timed_endpoints,65119
rte_top,wire_length_um,632968
