name,figure,value
crsic,bench_cycles,636165
crsic,bench_sample_cycles,32
crsic,bench_update_cycles,90936
crsic,cell_area_um2,19448.5
crsic,core_area_um2,82170.8
crsic,die_area_um2,84682.1
crsic,excepted_endpoints,430
crsic,exceptions,14
crsic,hold_slack_ns,0.005232
crsic,max_delays_ns,0.8
crsic,period_ns,0.941176
crsic,power_mw,89.4688
crsic,setup_slack_ns,0.006074
crsic,synth_cells,118328
crsic,timed_endpoints,75624
crsic,wire_length_um,732767
