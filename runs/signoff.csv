name,figure,value
skd,bench_latency_over_three_lines,51
skd,bench_pixels_per_cycle,1
skd,cell_area_um2,11133
skd,core_area_um2,44497.1
skd,die_area_um2,46770.7
skd,excepted_endpoints,1227
skd,exceptions,10
skd,hold_slack_ns,0.010876
skd,max_delays_ns,31.6628
skd,period_ns,0.7407
skd,power_mw,62.3161
skd,setup_slack_ns,0.021312
skd,standard_cell_power_mw,42.5661
skd,synth_cells,62586
skd,timed_endpoints,59117
skd,wire_length_um,447457
skd_eco,bench_latency_over_three_lines,51
skd_eco,bench_pixels_per_cycle,1
skd_eco,cell_area_um2,11079.6
skd_eco,core_area_um2,44497.1
skd_eco,die_area_um2,46770.7
skd_eco,excepted_endpoints,1169
skd_eco,exceptions,10
skd_eco,hold_slack_ns,0.011214
skd_eco,max_delays_ns,31.6628
skd_eco,period_ns,0.7407
skd_eco,power_mw,71.6328
skd_eco,setup_slack_ns,0.020616
skd_eco,synth_cells,64786
skd_eco,timed_endpoints,59865
skd_eco,wire_length_um,418279
