name,figure,value
imb,bench_field_cycles,32
imb,bench_field_updates,32
imb,bench_update_latency_cycles,59
imb,cell_area_um2,14652
imb,core_area_um2,49318
imb,die_area_um2,51307.4
imb,excepted_endpoints,1480
imb,exceptions,12
imb,hold_slack_ns,0.008495
imb,max_delays_ns,0.68
imb,period_ns,0.68
imb,power_mw,166.791
imb,setup_slack_ns,0.012193
imb,synth_cells,75826
imb,timed_endpoints,94052
imb,wire_length_um,1.02589e+06
