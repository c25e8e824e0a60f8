name,figure,value
imb,bench_field_cycles,32
imb,bench_field_updates,32
imb,bench_update_latency_cycles,59
imb,cell_area_um2,14729.6
imb,core_area_um2,49279.4
imb,die_area_um2,51271.3
imb,excepted_endpoints,1480
imb,exceptions,12
imb,hold_slack_ns,0.010114
imb,max_delays_ns,0.68
imb,period_ns,0.68
imb,power_mw,166.781
imb,setup_slack_ns,0.006633
imb,synth_cells,75969
imb,timed_endpoints,94100
imb,wire_length_um,965485
imb_eco,bench_field_cycles,32
imb_eco,bench_field_updates,32
imb_eco,bench_update_latency_cycles,59
imb_eco,cell_area_um2,14729.6
imb_eco,core_area_um2,49279.4
imb_eco,die_area_um2,51271.3
imb_eco,excepted_endpoints,1482
imb_eco,exceptions,12
imb_eco,hold_slack_ns,0.010115
imb_eco,max_delays_ns,0.68
imb_eco,period_ns,0.68
imb_eco,power_mw,166.788
imb_eco,setup_slack_ns,0.002649
imb_eco,synth_cells,76156
imb_eco,timed_endpoints,94108
imb_eco,wire_length_um,966056
