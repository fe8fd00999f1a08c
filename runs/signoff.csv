name,figure,value
xlt_chip,bench_cycles_per_cell,79.5
xlt_chip,bench_cycles_per_copy,39.75
xlt_chip,bench_traffic_from_ns,106742
xlt_chip,bench_traffic_to_ns,232742
xlt_chip,cell_area_um2,653955
xlt_chip,core_area_um2,2.82372e+06
xlt_chip,die_area_um2,6.10584e+06
xlt_chip,excepted_endpoints,44004
xlt_chip,exceptions,26
xlt_chip,hold_slack_ns,0.04859
xlt_chip,max_delays_ns,61.433
xlt_chip,period_ns,8.573
xlt_chip,power_mw,98.6102
xlt_chip,setup_slack_ns,0.519191
xlt_chip,synth_cells,33045
xlt_chip,timed_endpoints,57883
xlt_chip,wire_length_um,2.97991e+06
