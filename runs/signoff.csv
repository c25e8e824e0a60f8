name,figure,value
imb,bench_field_cycles,32
imb,bench_field_updates,32
imb,bench_update_latency_cycles,60
imb,cell_area_um2,14702.5
imb,core_area_um2,49279.4
imb,die_area_um2,51271.3
imb,excepted_endpoints,1470
imb,exceptions,12
imb,hold_slack_ns,0.008059
imb,max_delays_ns,1.305
imb,period_ns,0.68
imb,power_mw,167.649
imb,setup_slack_ns,0.050003
imb,synth_cells,74475
imb,timed_endpoints,93886
imb,wire_length_um,1.07339e+06
imb_1600,bench_field_cycles,32
imb_1600,bench_field_updates,32
imb_1600,bench_update_latency_cycles,60
imb_1600,cell_area_um2,14702.5
imb_1600,core_area_um2,49279.4
imb_1600,die_area_um2,51271.3
imb_1600,excepted_endpoints,1470
imb_1600,exceptions,12
imb_1600,hold_slack_ns,0.008059
imb_1600,max_delays_ns,0.625
imb_1600,period_ns,0.625
imb_1600,power_mw,182.508
imb_1600,setup_slack_ns,0.017173
imb_1600,synth_cells,74475
imb_1600,timed_endpoints,93886
imb_1600,wire_length_um,1.07339e+06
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
