name,figure,value
crsic,bench_cycles,641002
crsic,bench_sample_cycles,32
crsic,bench_update_cycles,90937
crsic,cell_area_um2,18625.3
crsic,core_area_um2,82170.8
crsic,die_area_um2,84682.1
crsic,excepted_endpoints,426
crsic,exceptions,14
crsic,hold_slack_ns,0.001073
crsic,max_delays_ns,0.8
crsic,period_ns,0.941176
crsic,power_mw,79.0471
crsic,setup_slack_ns,0.006536
crsic,synth_cells,118735
crsic,timed_endpoints,75696
crsic,wire_length_um,729398
