name,figure,value
saintes_acq,bench_throughput_mpoints_per_s,57.504
saintes_acq,cell_area_um2,1.29728e+06
saintes_acq,core_area_um2,4.7965e+06
saintes_acq,die_area_um2,4.8947e+06
saintes_acq,excepted_endpoints,13590
saintes_acq,exceptions,10
saintes_acq,hold_slack_ns,0.052124
saintes_acq,max_delays_ns,8
saintes_acq,period_ns,8.695
saintes_acq,power_mw,140.101
saintes_acq,setup_slack_ns,0.057917
saintes_acq,synth_cells,55975
saintes_acq,timed_endpoints,52649
saintes_acq,wire_length_um,4.95506e+06
saintes_acq_eco,bench_throughput_mpoints_per_s,57.504
saintes_acq_eco,cell_area_um2,1.30182e+06
saintes_acq_eco,cells_changed,241
saintes_acq_eco,core_area_um2,4.7965e+06
saintes_acq_eco,die_area_um2,4.8947e+06
saintes_acq_eco,excepted_endpoints,13662
saintes_acq_eco,exceptions,10
saintes_acq_eco,hold_slack_ns,0.054665
saintes_acq_eco,max_delays_ns,8
saintes_acq_eco,period_ns,8.695
saintes_acq_eco,power_mw,140.426
saintes_acq_eco,setup_slack_ns,0.012539
saintes_acq_eco,synth_cells,56176
saintes_acq_eco,timed_endpoints,52817
saintes_acq_eco,wire_length_um,4.99876e+06
saintes_acq_metal,bench_throughput_mpoints_per_s,57.504
saintes_acq_metal,cell_area_um2,1.29728e+06
saintes_acq_metal,core_area_um2,4.7965e+06
saintes_acq_metal,die_area_um2,4.8947e+06
saintes_acq_metal,excepted_endpoints,13598
saintes_acq_metal,exceptions,10
saintes_acq_metal,hold_slack_ns,0.052118
saintes_acq_metal,max_delays_ns,8
saintes_acq_metal,period_ns,8.695
saintes_acq_metal,power_mw,140.063
saintes_acq_metal,setup_slack_ns,0.057434
saintes_acq_metal,synth_cells,55677
saintes_acq_metal,timed_endpoints,52665
saintes_acq_metal,wire_length_um,4.96235e+06
