name,figure,value
imb,bench_field_cycles,32
imb,bench_field_updates,32
imb,bench_update_latency_cycles,59
imb,cell_area_um2,14197.9
imb,core_area_um2,49080.3
imb,die_area_um2,51063.9
imb,excepted_endpoints,1088
imb,exceptions,12
imb,hold_slack_ns,0.010155
imb,max_delays_ns,0.68
imb,period_ns,0.68
imb,power_mw,163.796
imb,setup_slack_ns,0.017277
imb,synth_cells,74974
imb,timed_endpoints,93210
imb,wire_length_um,992717
