name,figure,value
crsic,bench_cycles,636165
crsic,bench_sample_cycles,32
crsic,bench_update_cycles,90936
crsic,cell_area_um2,18629.3
crsic,core_area_um2,82170.8
crsic,die_area_um2,84682.1
crsic,excepted_endpoints,430
crsic,exceptions,14
crsic,hold_slack_ns,0.003751
crsic,max_delays_ns,0.8
crsic,period_ns,0.941176
crsic,power_mw,79.4415
crsic,setup_slack_ns,0.005783
crsic,synth_cells,118328
crsic,timed_endpoints,75624
crsic,wire_length_um,727013
