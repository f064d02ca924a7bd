name,figure,value
skd,bench_latency_over_three_lines,51
skd,bench_pixels_per_cycle,1
skd,cell_area_um2,11445.8
skd,core_area_um2,44497.1
skd,die_area_um2,46770.7
skd,excepted_endpoints,1227
skd,exceptions,10
skd,hold_slack_ns,0.011359
skd,max_delays_ns,31.6628
skd,period_ns,0.7407
skd,power_mw,63.9027
skd,setup_slack_ns,0.093365
skd,standard_cell_power_mw,44.1487
skd,synth_cells,64730
skd,timed_endpoints,59125
skd,wire_length_um,449419
skd5,bench_latency_over_three_lines,51
skd5,bench_pixels_per_cycle,1
skd5,cell_area_um2,9148.76
skd5,core_area_um2,41078.7
skd5,die_area_um2,43125.9
skd5,excepted_endpoints,1227
skd5,exceptions,10
skd5,hold_slack_ns,0.01124
skd5,max_delays_ns,31.6628
skd5,period_ns,0.7407
skd5,power_mw,54.5716
skd5,setup_slack_ns,0.024698
skd5,synth_cells,49653
skd5,timed_endpoints,49759
skd5,wire_length_um,350303
skd_1500,bench_latency_over_three_lines,51
skd_1500,bench_pixels_per_cycle,1
skd_1500,cell_area_um2,11445.8
skd_1500,core_area_um2,44497.1
skd_1500,die_area_um2,46770.7
skd_1500,excepted_endpoints,1227
skd_1500,exceptions,10
skd_1500,hold_slack_ns,0.011359
skd_1500,max_delays_ns,31.3664
skd_1500,period_ns,0.6666
skd_1500,power_mw,68.5843
skd_1500,setup_slack_ns,0.019265
skd_1500,standard_cell_energy_pj,32.3036
skd_1500,synth_cells,64730
skd_1500,timed_endpoints,59125
skd_1500,wire_length_um,449419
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
skd_highlight,bench_latency_over_three_lines,51
skd_highlight,bench_pixels_per_cycle,1
skd_highlight,cell_area_um2,11569.6
skd_highlight,core_area_um2,44497.1
skd_highlight,die_area_um2,46770.7
skd_highlight,excepted_endpoints,1227
skd_highlight,exceptions,10
skd_highlight,hold_slack_ns,0.01116
skd_highlight,max_delays_ns,31.6628
skd_highlight,period_ns,0.7407
skd_highlight,power_mw,64.3808
skd_highlight,setup_slack_ns,0.09448
skd_highlight,standard_cell_power_mw,44.6052
skd_highlight,synth_cells,65017
skd_highlight,timed_endpoints,59157
skd_highlight,wire_length_um,494581
skd_highlight_1500,bench_latency_over_three_lines,51
skd_highlight_1500,bench_pixels_per_cycle,1
skd_highlight_1500,cell_area_um2,11569.6
skd_highlight_1500,core_area_um2,44497.1
skd_highlight_1500,die_area_um2,46770.7
skd_highlight_1500,excepted_endpoints,1227
skd_highlight_1500,exceptions,10
skd_highlight_1500,hold_slack_ns,0.01116
skd_highlight_1500,max_delays_ns,31.3664
skd_highlight_1500,period_ns,0.6666
skd_highlight_1500,power_mw,69.1127
skd_highlight_1500,setup_slack_ns,0.02038
skd_highlight_1500,standard_cell_energy_pj,32.6401
skd_highlight_1500,synth_cells,65017
skd_highlight_1500,timed_endpoints,59157
skd_highlight_1500,wire_length_um,494581
skd_trial,bench_latency_over_three_lines,51
skd_trial,bench_pixels_per_cycle,1
skd_trial,cell_area_um2,11491.5
skd_trial,core_area_um2,44497.1
skd_trial,die_area_um2,46770.7
skd_trial,excepted_endpoints,1227
skd_trial,exceptions,10
skd_trial,hold_slack_ns,0.011439
skd_trial,max_delays_ns,31.6628
skd_trial,period_ns,0.7407
skd_trial,power_mw,64.0302
skd_trial,setup_slack_ns,0.098898
skd_trial,standard_cell_power_mw,44.2764
skd_trial,synth_cells,64847
skd_trial,timed_endpoints,59121
skd_trial,wire_length_um,447682
skd_trial_1500,bench_latency_over_three_lines,51
skd_trial_1500,bench_pixels_per_cycle,1
skd_trial_1500,cell_area_um2,11491.5
skd_trial_1500,core_area_um2,44497.1
skd_trial_1500,die_area_um2,46770.7
skd_trial_1500,excepted_endpoints,1227
skd_trial_1500,exceptions,10
skd_trial_1500,hold_slack_ns,0.011439
skd_trial_1500,max_delays_ns,31.3664
skd_trial_1500,period_ns,0.6666
skd_trial_1500,power_mw,68.7282
skd_trial_1500,setup_slack_ns,0.024798
skd_trial_1500,standard_cell_energy_pj,32.3997
skd_trial_1500,synth_cells,64847
skd_trial_1500,timed_endpoints,59121
skd_trial_1500,wire_length_um,447681
