source $::env(FLOW_SCRIPTS)/setup.tcl

# SHIFT-MODE HOLD
# In shift mode each lane and ring root is muxed to core_clk, so the lane and ring registers are clocked
# a whole lane or ring tree after the core registers, at whose mean arrival the shift constraints time
# every port. Their input paths (lane data, ring data and the ring reset into its synchronizer) then
# miss hold and removal by up to 290 ps, which the functional repair never sees: in functional mode the
# lane data are timed against their own clock pins and the ring ports against a 10 ns clock. This
# session reads the shift constraints alone, with scan_en held as sign-off holds it, and repairs hold
# there. The functional setup slack of those ports is several nanoseconds.
read_db $::env(RESULTS)/4_cts.odb
apply_settings
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set report $::env(REPORTS)/4_shift_hold.txt
puts "Shift mode before repair:"
report_worst_slack -min
report_worst_slack -min > $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
repair_timing -hold -hold_margin $::env(SHIFT_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Shift mode after repair:"
report_worst_slack -min
report_worst_slack -min >> $report
report_worst_slack -max >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
save_stage 4_cts
