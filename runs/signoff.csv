name,figure,value
saintes_acq,bench_throughput_mpoints_per_s,57.504
saintes_acq,cell_area_um2,1.26303e+06
saintes_acq,core_area_um2,4.7965e+06
saintes_acq,die_area_um2,4.8947e+06
saintes_acq,excepted_endpoints,13188
saintes_acq,exceptions,10
saintes_acq,hold_slack_ns,0.04947
saintes_acq,max_delays_ns,8
saintes_acq,period_ns,8.695
saintes_acq,power_mw,143.153
saintes_acq,setup_slack_ns,0.036155
saintes_acq,synth_cells,50627
saintes_acq,timed_endpoints,51240
saintes_acq,wire_length_um,4.80026e+06
saintes_acq_eco,bench_throughput_mpoints_per_s,57.504
saintes_acq_eco,cell_area_um2,1.26741e+06
saintes_acq_eco,cells_changed,232
saintes_acq_eco,core_area_um2,4.7965e+06
saintes_acq_eco,die_area_um2,4.8947e+06
saintes_acq_eco,excepted_endpoints,13272
saintes_acq_eco,exceptions,10
saintes_acq_eco,hold_slack_ns,0.049422
saintes_acq_eco,max_delays_ns,8
saintes_acq_eco,period_ns,8.695
saintes_acq_eco,power_mw,143.315
saintes_acq_eco,setup_slack_ns,-0.020884
saintes_acq_eco,synth_cells,50962
saintes_acq_eco,timed_endpoints,51420
saintes_acq_eco,wire_length_um,4.83513e+06
saintes_acq_metal,bench_throughput_mpoints_per_s,57.504
saintes_acq_metal,cell_area_um2,1.26303e+06
saintes_acq_metal,core_area_um2,4.7965e+06
saintes_acq_metal,die_area_um2,4.8947e+06
saintes_acq_metal,excepted_endpoints,13196
saintes_acq_metal,exceptions,10
saintes_acq_metal,hold_slack_ns,0.0495
saintes_acq_metal,max_delays_ns,8
saintes_acq_metal,period_ns,8.695
saintes_acq_metal,power_mw,143.144
saintes_acq_metal,setup_slack_ns,0.034942
saintes_acq_metal,synth_cells,50611
saintes_acq_metal,timed_endpoints,51256
saintes_acq_metal,wire_length_um,4.80535e+06
