name,figure,value
xlt_chip,bench_bist_from_ns,26752
xlt_chip,bench_bist_to_ns,422352
xlt_chip,bench_cycles_per_cell,79.5
xlt_chip,bench_cycles_per_copy,39.75
xlt_chip,bench_traffic_from_ns,106742
xlt_chip,bench_traffic_to_ns,232742
xlt_chip,cell_area_um2,658248
xlt_chip,core_area_um2,2.82372e+06
xlt_chip,die_area_um2,6.10584e+06
xlt_chip,excepted_endpoints,23088
xlt_chip,exceptions,26
xlt_chip,hold_slack_ns,0.121306
xlt_chip,max_delays_ns,61.433
xlt_chip,period_ns,8.573
xlt_chip,power_mw,96.1661
xlt_chip,setup_slack_ns,0.700145
xlt_chip,synth_cells,33112
xlt_chip,timed_endpoints,57863
xlt_chip,wire_length_um,3.02479e+06
xlt_chip_2k,bench_bist_from_ns,26752
xlt_chip_2k,bench_bist_to_ns,597952
xlt_chip_2k,bench_cycles_per_cell,79.5
xlt_chip_2k,bench_cycles_per_copy,39.75
xlt_chip_2k,bench_idle_from_ns,2.11827e+06
xlt_chip_2k,bench_idle_to_ns,2.21827e+06
xlt_chip_2k,bench_traffic_from_ns,106742
xlt_chip_2k,bench_traffic_to_ns,232742
xlt_chip_2k,cell_area_um2,701329
xlt_chip_2k,core_area_um2,3.44232e+06
xlt_chip_2k,design_power_mw,17.3899
xlt_chip_2k,die_area_um2,6.6874e+06
xlt_chip_2k,excepted_endpoints,23556
xlt_chip_2k,exceptions,26
xlt_chip_2k,hold_slack_ns,0.136585
xlt_chip_2k,max_delays_ns,61.433
xlt_chip_2k,period_ns,8.573
xlt_chip_2k,power_mw,73.5731
xlt_chip_2k,setup_slack_ns,0.76227
xlt_chip_2k,synth_cells,32503
xlt_chip_2k,timed_endpoints,58429
xlt_chip_2k,wire_length_um,2.87347e+06
xlt_chip_compact,bench_bist_from_ns,26752
xlt_chip_compact,bench_bist_to_ns,422352
xlt_chip_compact,bench_cycles_per_cell,79.5
xlt_chip_compact,bench_cycles_per_copy,39.75
xlt_chip_compact,bench_traffic_from_ns,106742
xlt_chip_compact,bench_traffic_to_ns,232742
xlt_chip_compact,cell_area_um2,689877
xlt_chip_compact,core_area_um2,2.46524e+06
xlt_chip_compact,design_power_mw,17.0411
xlt_chip_compact,die_area_um2,5.2992e+06
xlt_chip_compact,excepted_endpoints,23452
xlt_chip_compact,exceptions,26
xlt_chip_compact,hold_slack_ns,0.108555
xlt_chip_compact,max_delays_ns,61.433
xlt_chip_compact,period_ns,8.573
xlt_chip_compact,power_mw,73.2319
xlt_chip_compact,setup_slack_ns,0.607091
xlt_chip_compact,synth_cells,32235
xlt_chip_compact,timed_endpoints,58223
xlt_chip_compact,wire_length_um,2.96765e+06
xlt_chip_eco1,bench_bist_from_ns,26752
xlt_chip_eco1,bench_bist_to_ns,422352
xlt_chip_eco1,bench_cycles_per_cell,79.5
xlt_chip_eco1,bench_cycles_per_copy,39.75
xlt_chip_eco1,bench_traffic_from_ns,106742
xlt_chip_eco1,bench_traffic_to_ns,232742
xlt_chip_eco1,cell_area_um2,664571
xlt_chip_eco1,core_area_um2,2.82372e+06
xlt_chip_eco1,die_area_um2,6.10584e+06
xlt_chip_eco1,excepted_endpoints,23288
xlt_chip_eco1,exceptions,26
xlt_chip_eco1,hold_slack_ns,0.121306
xlt_chip_eco1,max_delays_ns,61.433
xlt_chip_eco1,period_ns,8.573
xlt_chip_eco1,power_mw,96.3963
xlt_chip_eco1,setup_slack_ns,0.693108
xlt_chip_eco1,synth_cells,33544
xlt_chip_eco1,timed_endpoints,58333
xlt_chip_eco1,wire_length_um,3.05372e+06
xlt_chip_eco2,bench_bist_from_ns,26752
xlt_chip_eco2,bench_bist_to_ns,422352
xlt_chip_eco2,bench_cycles_per_cell,79.5
xlt_chip_eco2,bench_cycles_per_copy,39.75
xlt_chip_eco2,bench_idle_from_ns,1.59149e+06
xlt_chip_eco2,bench_idle_to_ns,1.69149e+06
xlt_chip_eco2,bench_traffic_from_ns,106742
xlt_chip_eco2,bench_traffic_to_ns,232742
xlt_chip_eco2,cell_area_um2,689258
xlt_chip_eco2,core_area_um2,2.46524e+06
xlt_chip_eco2,design_power_mw,16.6875
xlt_chip_eco2,die_area_um2,5.2992e+06
xlt_chip_eco2,excepted_endpoints,23488
xlt_chip_eco2,exceptions,26
xlt_chip_eco2,hold_slack_ns,0.137127
xlt_chip_eco2,max_delays_ns,61.433
xlt_chip_eco2,period_ns,8.573
xlt_chip_eco2,power_mw,72.8809
xlt_chip_eco2,setup_slack_ns,0.565596
xlt_chip_eco2,synth_cells,32246
xlt_chip_eco2,timed_endpoints,58259
xlt_chip_eco2,wire_length_um,2.97953e+06
xlt_chip_lp,bench_bist_from_ns,26752
xlt_chip_lp,bench_bist_to_ns,422352
xlt_chip_lp,bench_cycles_per_cell,79.5
xlt_chip_lp,bench_cycles_per_copy,39.75
xlt_chip_lp,bench_traffic_from_ns,106742
xlt_chip_lp,bench_traffic_to_ns,232742
xlt_chip_lp,cell_area_um2,695135
xlt_chip_lp,core_area_um2,2.82372e+06
xlt_chip_lp,design_power_mw,16.615
xlt_chip_lp,die_area_um2,6.10584e+06
xlt_chip_lp,excepted_endpoints,23452
xlt_chip_lp,exceptions,26
xlt_chip_lp,hold_slack_ns,0.137233
xlt_chip_lp,max_delays_ns,61.433
xlt_chip_lp,period_ns,8.573
xlt_chip_lp,power_mw,72.8188
xlt_chip_lp,setup_slack_ns,0.671261
xlt_chip_lp,synth_cells,32235
xlt_chip_lp,timed_endpoints,58211
xlt_chip_lp,wire_length_um,3.09333e+06
