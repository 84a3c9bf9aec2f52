# ECO, SHIFT-MODE HOLD: WHICH PINS NEED A HOLD BUFFER
# The ECO's repairs time the block in functional mode. In shift mode every lane and ring root is muxed to
# core_clk, and the port budgets stand at the mean arrival of core_clk, so that an input captured by a lane
# register behind its clock mux has some 40 ps of clock to make up at FF. In run 11 the tree stage's shift
# repair, made on placement estimates, was the last one those paths had, and sign-off found
# lane_data0[1] to gen_lane[0].u_lane_rx.port_word[1]_reg/D at -0.01 ps.
#
# This session times the swapped, routed block in shift mode alone, at the fast corner alone, as sign-off
# does. With both corners loaded, the SDC's reference pin at the mean arrival is chosen against both
# corners at once, and read before the parasitics it is chosen on wireless clock arrivals: on run 11's
# final block those two readings put that endpoint at +5.97 ps, where this one reads -1.81 ps and sign-off
# -0.01 ps. The session adds a hold buffer ahead of every endpoint short of the ECO's hold margin, again
# while any is short, and lists the pins in insertion order. The second session (eco_apply.tcl) inserts the
# same buffers on the routed database and routes them with its own repairs. This one saves no database.
source $::env(FLOW_SCRIPTS)/platform.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners fast
foreach lib [concat [cell_libs BC] [macro_libs]] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS)/5_2_route.odb
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set block [ord::get_db_block]
rename_nets
puts "ECO shift: [apply_swaps $::env(RESULTS)/5_3_eco.swaps] flavor swaps applied"

# The parasitics come first, so that the SDC's reference pins are chosen on the routed clock arrivals.
read_spef $::env(RESULTS)/5_3_eco.spef
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
# scan_en is freed as in every flow session, so that the D pins, which sign-off also times in shift mode,
# keep their hold checks.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock core_clk -max 0 [get_ports scan_en]
set_input_delay -clock core_clk -min 0 [get_ports scan_en]
set_max_delay 5000 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
set_propagated_clock [all_clocks]

set report $::env(REPORTS)/5_3_eco_shift.txt
set channel [open $report w]
puts $channel "== shift mode, fast corner, routed block after the flavor swaps"
close $channel
report_worst_slack -min >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report

set margin $::env(ECO_HOLD_MARGIN)
set cell $::env(ECO_SHIFT_HOLD_CELL)
set limit $::env(ECO_SHIFT_HOLD_LIMIT)
set pins {}
set count {}
for {set round 1} {$round <= $limit} {incr round} {
  set ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [list [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] [get_property $end slack]]
  }
  if {[llength $ends] == 0} break
  foreach item $ends {
    lassign $item name start slack
    set pin [sta::find_pin $name]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set units [expr {double([$block getDefUnits])}]
    set number [expr {[llength $pins] + 1}]
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {$x / $units}] [expr {$y / $units}]] \
      -buffer_name eco_shift_hold_$number -net_name eco_shift_hold_$number
    lappend pins $name
    dict incr count $name
    puts [format "ECO shift: round %d, %s from %s, %.2f ps, hold buffer %d" $round $name $start $slack $number]
  }
}
set short [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]]
puts "ECO shift: [llength $pins] hold buffers ahead of [dict size $count] endpoints; $short endpoints still below $margin ps"

set channel [open $::env(RESULTS)/5_3_eco.shift w]
foreach name $pins {
  puts $channel $name
}
close $channel
set channel [open $report a]
puts $channel "== after [llength $pins] hold buffers ahead of [dict size $count] endpoints (new nets without parasitics)"
close $channel
report_worst_slack -min >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
