name,figure,value
kanab_fec,bench_frame_cycles,39189
kanab_fec,bench_reset_to_first_beat_cycles,4
kanab_fec,cell_area_um2,1.63655e+06
kanab_fec,core_area_um2,6.74881e+06
kanab_fec,die_area_um2,6.96742e+06
kanab_fec,excepted_endpoints,402
kanab_fec,exceptions,16
kanab_fec,hold_slack_ns,0.124695
kanab_fec,max_delays_ns,10
kanab_fec,period_ns,10
kanab_fec,power_mw,420.683
kanab_fec,setup_slack_ns,0.381831
kanab_fec,synth_cells,89261
kanab_fec,timed_endpoints,131871
kanab_fec,wire_length_um,7.28801e+06
kanab_fec_eco,bench_frame_cycles,39189
kanab_fec_eco,bench_reset_to_first_beat_cycles,4
kanab_fec_eco,cell_area_um2,1.69403e+06
kanab_fec_eco,core_area_um2,6.74881e+06
kanab_fec_eco,die_area_um2,6.96742e+06
kanab_fec_eco,excepted_endpoints,402
kanab_fec_eco,exceptions,16
kanab_fec_eco,hold_slack_ns,0.122276
kanab_fec_eco,max_delays_ns,10
kanab_fec_eco,period_ns,10
kanab_fec_eco,power_mw,421.965
kanab_fec_eco,setup_slack_ns,0.363374
kanab_fec_eco,synth_cells,88484
kanab_fec_eco,timed_endpoints,131856
kanab_fec_eco,wire_length_um,7.45101e+06
