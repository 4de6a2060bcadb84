name,figure,value
mdet,bench_cycles,71235
mdet,bench_first_data_wait_cycles,130
mdet,bench_latency_cycles,76
mdet,bench_tone_interval_cycles,12
mdet,bench_training_field_cycles,12279
mdet,cell_area_um2,30046.4
mdet,core_area_um2,84524.6
mdet,die_area_um2,85861
mdet,excepted_endpoints,3626
mdet,exceptions,20
mdet,hold_slack_ns,0.005471
mdet,max_delays_ns,24.1784
mdet,period_ns,0.8928
mdet,power_mw,145.482
mdet,setup_slack_ns,0.02546
mdet,synth_cells,170941
mdet,timed_endpoints,152824
mdet,wire_length_um,1.58372e+06
mdet_1160,bench_cycles,71235
mdet_1160,bench_first_data_wait_cycles,130
mdet_1160,bench_latency_cycles,76
mdet_1160,bench_tone_interval_cycles,12
mdet_1160,bench_training_field_cycles,12279
mdet_1160,cell_area_um2,30047
mdet_1160,core_area_um2,84524.6
mdet_1160,die_area_um2,85861
mdet_1160,excepted_endpoints,3626
mdet_1160,exceptions,20
mdet_1160,hold_slack_ns,0.006103
mdet_1160,max_delays_ns,24.086
mdet_1160,period_ns,0.862
mdet_1160,power_mw,149.3
mdet_1160,setup_slack_ns,0.015663
mdet_1160,synth_cells,170941
mdet_1160,timed_endpoints,152824
mdet_1160,wire_length_um,1.58364e+06
