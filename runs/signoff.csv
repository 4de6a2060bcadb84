name,figure,value
mdet,bench_cycles,71235
mdet,bench_first_data_wait_cycles,130
mdet,bench_latency_cycles,76
mdet,bench_tone_interval_cycles,12
mdet,bench_training_field_cycles,12279
mdet,cell_area_um2,28655.6
mdet,core_area_um2,84524.6
mdet,die_area_um2,85861
mdet,excepted_endpoints,3594
mdet,exceptions,20
mdet,hold_slack_ns,0.007132
mdet,max_delays_ns,24.1784
mdet,period_ns,0.8928
mdet,power_mw,143.787
mdet,setup_slack_ns,0.022359
mdet,synth_cells,159838
mdet,timed_endpoints,146726
mdet,wire_length_um,1.51177e+06
mdet_1160,bench_cycles,71235
mdet_1160,bench_first_data_wait_cycles,130
mdet_1160,bench_latency_cycles,76
mdet_1160,bench_tone_interval_cycles,12
mdet_1160,bench_training_field_cycles,12279
mdet_1160,cell_area_um2,29126.2
mdet_1160,core_area_um2,84524.6
mdet_1160,die_area_um2,85861
mdet_1160,excepted_endpoints,3594
mdet_1160,exceptions,20
mdet_1160,hold_slack_ns,0.008048
mdet_1160,max_delays_ns,24.086
mdet_1160,period_ns,0.862
mdet_1160,power_mw,149.078
mdet_1160,setup_slack_ns,0.01763
mdet_1160,synth_cells,159838
mdet_1160,timed_endpoints,146726
mdet_1160,wire_length_um,1.52673e+06
