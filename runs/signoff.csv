name,figure,value
ddc16_band,bench_lane_fs_cycles_per_sample,16
ddc16_band,cell_area_um2,1633.38
ddc16_band,core_area_um2,2617.4
ddc16_band,die_area_um2,2857.68
ddc16_band,excepted_endpoints,313
ddc16_band,exceptions,11
ddc16_band,hold_slack_ns,0.005962
ddc16_band,multicycles,1
ddc16_band,period_ns,0.888889
ddc16_band,power_mw,3.49854
ddc16_band,setup_slack_ns,0.03801
ddc16_band,synth_cells,9461
ddc16_band,timed_endpoints,6944
ddc16_band,wire_length_um,43092.8
ddc16_top,bench_lane_fs_cycles_per_sample,16
ddc16_top,cell_area_um2,1069.71
ddc16_top,core_area_um2,21611.1
ddc16_top,die_area_um2,37880.9
ddc16_top,excepted_endpoints,2288
ddc16_top,exceptions,23
ddc16_top,hold_slack_ns,0.014135
ddc16_top,max_delays_ns,14.4444
ddc16_top,multicycles,7
ddc16_top,period_ns,0.888889
ddc16_top,power_mw,31.513
ddc16_top,setup_slack_ns,0.02605
ddc16_top,synth_cells,5316
ddc16_top,timed_endpoints,7344
ddc16_top,top_cells_power_mw,1.9444
ddc16_top,wire_length_um,171178
ddc_band,bench_lane_fs_cycles_per_sample,16
ddc_band,cell_area_um2,2281.42
ddc_band,core_area_um2,3593.24
ddc_band,die_area_um2,3873.76
ddc_band,excepted_endpoints,322
ddc_band,exceptions,11
ddc_band,hold_slack_ns,0.008174
ddc_band,multicycles,1
ddc_band,period_ns,0.888889
ddc_band,power_mw,4.00501
ddc_band,setup_slack_ns,0.024356
ddc_band,synth_cells,13147
ddc_band,timed_endpoints,8864
ddc_band,wire_length_um,77433.6
ddc_band-power,bench_lane_fs_cycles_per_sample,16
ddc_band-power,cell_area_um2,2249.87
ddc_band-power,core_area_um2,3593.24
ddc_band-power,die_area_um2,3873.76
ddc_band-power,excepted_endpoints,317
ddc_band-power,exceptions,11
ddc_band-power,hold_slack_ns,0.007406
ddc_band-power,leakage_saved_mw,0.0217461
ddc_band-power,multicycles,1
ddc_band-power,period_ns,0.888889
ddc_band-power,power_mw,4.24222
ddc_band-power,setup_slack_ns,0.026072
ddc_band-power,synth_cells,13111
ddc_band-power,timed_endpoints,8814
ddc_band-power,wire_length_um,78045
ddc_band-qinv,bench_lane_fs_cycles_per_sample,16
ddc_band-qinv,cell_area_um2,2250.38
ddc_band-qinv,core_area_um2,3593.24
ddc_band-qinv,die_area_um2,3873.76
ddc_band-qinv,excepted_endpoints,317
ddc_band-qinv,exceptions,11
ddc_band-qinv,hold_slack_ns,0.007398
ddc_band-qinv,multicycles,1
ddc_band-qinv,period_ns,0.888889
ddc_band-qinv,power_mw,4.31786
ddc_band-qinv,setup_slack_ns,0.047024
ddc_band-qinv,synth_cells,13111
ddc_band-qinv,timed_endpoints,8814
ddc_band-qinv,wire_length_um,78043
ddc_band-qrail,bench_lane_fs_cycles_per_sample,16
ddc_band-qrail,cell_area_um2,2281.42
ddc_band-qrail,core_area_um2,3593.24
ddc_band-qrail,die_area_um2,3873.76
ddc_band-qrail,excepted_endpoints,323
ddc_band-qrail,exceptions,11
ddc_band-qrail,hold_slack_ns,0.008175
ddc_band-qrail,multicycles,1
ddc_band-qrail,nets_rerouted_count,43
ddc_band-qrail,period_ns,0.888889
ddc_band-qrail,power_mw,4.00729
ddc_band-qrail,setup_slack_ns,0.018329
ddc_band-qrail,synth_cells,13197
ddc_band-qrail,timed_endpoints,8872
ddc_band-qrail,wire_length_um,77685.8
ddc_top,bench_lane_fs_cycles_per_sample,16
ddc_top,cell_area_um2,1196.81
ddc_top,core_area_um2,36335.7
ddc_top,die_area_um2,57678
ddc_top,excepted_endpoints,3442
ddc_top,exceptions,23
ddc_top,hold_slack_ns,0.011487
ddc_top,max_delays_ns,14.4444
ddc_top,multicycles,7
ddc_top,period_ns,0.888889
ddc_top,power_mw,33.7354
ddc_top,setup_slack_ns,0.029025
ddc_top,synth_cells,5735
ddc_top,timed_endpoints,8650
ddc_top,top_cells_power_mw,2.08245
ddc_top,wire_length_um,266162
ddc_top-power,bench_lane_fs_cycles_per_sample,16
ddc_top-power,cell_area_um2,1202.49
ddc_top-power,core_area_um2,36335.7
ddc_top-power,die_area_um2,57678
ddc_top-power,excepted_endpoints,3390
ddc_top-power,exceptions,23
ddc_top-power,hold_slack_ns,0.006705
ddc_top-power,max_delays_ns,14.4444
ddc_top-power,multicycles,7
ddc_top-power,period_ns,0.888889
ddc_top-power,power_mw,35.2842
ddc_top-power,setup_slack_ns,0.022193
ddc_top-power,synth_cells,5669
ddc_top-power,timed_endpoints,8532
ddc_top-power,top_cells_power_mw,2.68753
ddc_top-power,wire_length_um,254633
ddc_top-qinv,bench_lane_fs_cycles_per_sample,16
ddc_top-qinv,cell_area_um2,1202.49
ddc_top-qinv,core_area_um2,36335.7
ddc_top-qinv,die_area_um2,57678
ddc_top-qinv,excepted_endpoints,3390
ddc_top-qinv,exceptions,23
ddc_top-qinv,hold_slack_ns,0.006705
ddc_top-qinv,max_delays_ns,14.4444
ddc_top-qinv,multicycles,7
ddc_top-qinv,period_ns,0.888889
ddc_top-qinv,power_mw,35.6015
ddc_top-qinv,setup_slack_ns,0.022193
ddc_top-qinv,synth_cells,5669
ddc_top-qinv,timed_endpoints,8532
ddc_top-qinv,wire_length_um,254633
ddc_top-qrail,bench_lane_fs_cycles_per_sample,16
ddc_top-qrail,cell_area_um2,1196.81
ddc_top-qrail,core_area_um2,36335.7
ddc_top-qrail,die_area_um2,57678
ddc_top-qrail,excepted_endpoints,3442
ddc_top-qrail,exceptions,23
ddc_top-qrail,hold_slack_ns,0.011487
ddc_top-qrail,max_delays_ns,14.4444
ddc_top-qrail,multicycles,7
ddc_top-qrail,period_ns,0.888889
ddc_top-qrail,power_mw,33.7446
ddc_top-qrail,setup_slack_ns,0.029025
ddc_top-qrail,synth_cells,5735
ddc_top-qrail,timed_endpoints,8650
ddc_top-qrail,top_cells_power_mw,2.08249
ddc_top-qrail,wire_length_um,266162
