source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(RESULTS)/4_cts.odb $::env(SDC)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# GLOBAL ROUTE
# M2 and M3 carry the cells' pin access, so they keep more of their tracks in reserve than the upper layers.
set_global_routing_layer_adjustment M2 $::env(ROUTE_ADJUST_M2)
set_global_routing_layer_adjustment M3 $::env(ROUTE_ADJUST_M3)
set_global_routing_layer_adjustment M4-M7 $::env(ROUTE_ADJUST_UPPER)
pin_access
global_route -congestion_report_file $::env(REPORTS)/5_1_congestion.rpt -congestion_iterations 100
save_stage 5_1_grt_first

# REPAIR ON ROUTED ESTIMATES
# Electrical repair leaves a net unbuffered while its slew passes, and in run 8 one such M4 net ran
# 186 um from the combiner to the sample registers at the east edge, 81 ps of wire on a failing path.
# The repair works to a slew limit of its own, under the library's 320 ps, to cover the estimate's error
# on wide nets. In run 10 a BUFx24 drove the test enables of 92 clock gate copies over a 52 um square,
# which sign-off read at 359.7 ps. On run 9's tree, a slew margin of 20% left such pins at 320 ps in the
# estimate, a fanout bound of 32 at 378.6 ps, and this limit at 256 ps.
estimate_parasitics -global_routing
set_max_transition $::env(GRT_MAX_TRANSITION) [current_design]
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -skip_last_gasp -max_passes 10

# LONG SCAN LINKS
# Most scan links join neighbours a few microns apart; about a hundred run further, up to 220 um where a
# chain crosses from one stream's region to the next. After the repair with the common margin, such
# links missed hold by up to 27 ps in sign-off's timing of the routed block, whose extracted wires and
# derated clock branches the global-route estimate does not match. The registers they feed take a larger
# hold uncertainty for this repair only. A link's length is taken from its source register or latch to
# the scan input, through any buffers on it.
set block [ord::get_db_block]
set span [expr {$::env(SCAN_LINK_SPAN) * [$block getDefUnits]}]
set link_clocks {}
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
  # The link's source is found back through the hold buffers already on it.
  set driver [[$si getNet] getFirstOutput]
  while {$driver ne "NULL" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    if {[$input getNet] eq "NULL"} break
    set driver [[$input getNet] getFirstOutput]
  }
  if {$driver eq "NULL"} continue
  lassign [$driver getAvgXY] found x0 y0
  lassign [$si getAvgXY] found x1 y1
  if {abs($x1 - $x0) + abs($y1 - $y0) > $span} {
    lappend link_clocks [string map {\\ {}} [$inst getName]]/CLK
  }
}
puts "Long scan links: [llength $link_clocks] registers fed over more than $::env(SCAN_LINK_SPAN) um take $::env(SCAN_LINK_UNCERTAINTY) ps of hold uncertainty"
set_clock_uncertainty -hold $::env(SCAN_LINK_UNCERTAINTY) [get_pins $link_clocks]
repair_timing -hold -hold_margin $::env(GRT_HOLD_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_1_congestion_timing.rpt

# BUFFER SIZES FROM ROUTED ESTIMATES
# Placement sized its repair buffers on placement wires and ideal clocks, and they hold about 1,100 um2.
# In each round every one of them whose paths have the margin steps down a size at once. A buffer whose
# paths then fall below the margin, or with a pin over the repair's slew limit, takes its size back and
# stays. Each flavor keeps its threshold voltage. A swapped cell's nets lose their parasitics until they
# are routed and estimated again, and timed without wire they put the worst path at -23 ps where it was
# -143 ps. Each batch of swaps is therefore routed incrementally and estimated before timing is read. The
# swaps leave the parasitics in a state that any later resizer command refuses (EST-0104), so this step comes
# after the last repair of the stage.
set block [ord::get_db_block]
set sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
set margin $::env(GIVE_BACK_MARGIN)
set slew_limit $::env(GRT_MAX_TRANSITION)
proc repair_buffers_width {names} {
  set width 0
  foreach name $names {
    incr width [[[$::block findInst $name] getMaster] getWidth]
  }
  return $width
}

# The tree stage's repeaters on the clock trunks (repair_clock_nets) carry the same names as placement's
# repair buffers. A clock pin has no setup slack of its own, so in run 13 the step took three of them down
# (wire5974 BUFx4f to BUFx2, wire5984 BUFx12f to BUFx6f, wire5986 BUFx6f to BUFx2). They drive the lane and
# ring clock trunks (758 sinks), which shift mode hangs on core_clk. Buffers in the clock network keep their size.
set repair_buffers {}
set open {}
set clock_buffers 0
foreach inst [$block getInsts] {
  if {![regexp {^(load_slew|wire|rebuffer|split)[0-9]+$} [$inst getName]] || [$inst isDoNotTouch]} continue
  if {![regexp {^(BUFx[0-9]+f?)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> size]} continue
  if {[sta::is_clock [get_pins [string map {\\ {}} [$inst getName]]/Y]]} {
    incr clock_buffers
    continue
  }
  lappend repair_buffers [$inst getName]
  if {[lsearch $sizes $size] > 0} {
    lappend open [$inst getName]
  }
}
set width_before [repair_buffers_width $repair_buffers]
puts "Buffer sizes: $clock_buffers repair buffers in the clock network keep their size"

proc worst_slew {name} {
  set output [get_pins $name/Y]
  set worst 0.0
  foreach pin [concat [list $output] [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

proc step_down {name} {
  regexp {^(BUFx[0-9]+f?)_ASAP7_75t_([A-Z]+)$} [get_property [get_cells $name] ref_name] -> size flavor
  replace_cell $name [lindex $::sizes [expr {[lsearch $::sizes $size] - 1}]]_ASAP7_75t_$flavor
  return ${size}_ASAP7_75t_$flavor
}

set candidates [llength $open]
for {set round 1} {$round <= 4 && [llength $open]} {incr round} {
  # Timing is read for the whole list before any change, since each change makes the next read time again.
  set roomy [lmap name $open {expr {[get_property [get_pins $name/Y] slack_max] >= $margin ? $name : [continue]}}]
  global_route -start_incremental
  set stepped [lmap name $roomy {list $name [step_down $name]}]
  global_route -end_incremental
  estimate_parasitics -global_routing
  set failed [lmap item $stepped {
    set name [lindex $item 0]
    expr {[get_property [get_pins $name/Y] slack_max] < $margin || [worst_slew $name] > $slew_limit ? $item : [continue]}
  }]
  global_route -start_incremental
  foreach item $failed {
    replace_cell {*}$item
  }
  global_route -end_incremental
  estimate_parasitics -global_routing
  set open {}
  foreach item $stepped {
    set name [lindex $item 0]
    regexp {^(BUFx[0-9]+f?)_} [get_property [get_cells $name] ref_name] -> size
    if {$item ni $failed && [lsearch $sizes $size] > 0} {
      lappend open $name
    }
  }
  puts "Buffer sizes: round $round, [llength $stepped] stepped down, [llength $failed] taken back"
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
puts [format "Buffer sizes: %d of %d repair buffers could step down, %.1f um2 given back" $candidates \
  [llength $repair_buffers] [expr {double($width_before - [repair_buffers_width $repair_buffers]) * $row_height \
  / [$block getDefUnits] ** 2}]]
report_worst_slack -max
check_placement -verbose
save_stage 5_1_grt_repair

# ANTENNAS
# The ASAP7 technology LEF states no antenna rules, so the check is run for the record and finds nothing to repair.
check_antennas -report_file $::env(REPORTS)/5_1_antenna.rpt

# FILL
# Fillers and decaps go in before detailed routing, so that the router sees their rails.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
set report $::env(REPORTS)/5_1_grt_timing.txt
report_tns > $report
report_wns >> $report
report_worst_slack -max >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_design_area >> $report
puts [exec head -12 $report]
save_stage 5_1_grt
