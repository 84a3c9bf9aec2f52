source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(RESULTS)/5_1_grt.odb

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS)/5_2_route_drc.rpt -drc_report_iter_step 5 -verbose 1 \
  -droute_end_iter $::env(ROUTE_ITERATIONS)
check_antennas -report_file $::env(REPORTS)/5_2_antenna.rpt
save_stage 5_2_route
