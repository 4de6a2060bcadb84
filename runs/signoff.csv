name,figure,value
mdet,bench_cycles,70564
mdet,bench_first_data_wait_cycles,130
mdet,bench_latency_cycles,76
mdet,bench_tone_interval_cycles,12
mdet,bench_training_field_cycles,12279
mdet,cell_area_um2,28324.2
mdet,core_area_um2,84524.6
mdet,die_area_um2,85861
mdet,excepted_endpoints,3596
mdet,exceptions,20
mdet,hold_slack_ns,0.004354
mdet,max_delays_ns,24.1784
mdet,period_ns,0.8928
mdet,power_mw,142.056
mdet,setup_slack_ns,0.025369
mdet,synth_cells,148460
mdet,timed_endpoints,141442
mdet,wire_length_um,1.33637e+06
