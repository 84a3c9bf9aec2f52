source $::env(FLOW_SCRIPTS)/setup.tcl
source $::env(FLOW_SCRIPTS)/scan.tcl
source $::env(FLOW_SCRIPTS)/scan_order.tcl
load_stage $::env(RESULTS)/3_place.odb $::env(SDC)

# CLOCK WIRES
# The platform estimates clock wires at 51 ohm/um; the tree is routed on M5 and above at about 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]

proc clock_cell {name} {
  return ${name}_ASAP7_75t_[vt_tag $::env(CLOCK_VT)]
}

# PORT BUFFER
# The port's driver sees only this buffer's pin, so the port itself adds a few picoseconds and not 40.
set port [$block findBTerm core_clk]
set box [$port getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
set y [expr {[$box yMax] / 1000.0 + 1.0}]
insert_buffer -net core_clk -buffer_cell [clock_cell BUFx16f] -location [list $x $y] \
  -buffer_name core_clk_port_buffer -net_name core_clk_root

# NESTED GATES
# A gate behind another gate puts its registers two gate delays down the tree. Such a gate takes the outer
# gate's clock instead, and the AND of both enables. Every gate has scan_en on its test enable, so the
# gated clock is the same. Outer gates are merged first, so that an enable already merged is never used.
proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

proc outer_gate {inst} {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![is_gate [$driver getInst]]} {
    return ""
  }
  return [$driver getInst]
}

# The test enables are compared at their source, since repair has buffered scan_en into a tree.
proc signal_source {net} {
  while 1 {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

set and_master [$db findMaster [primary_cell AND2x2]]
set merged 0
while 1 {
  set pending {}
  foreach inst [$block getInsts] {
    if {![is_gate $inst]} continue
    set outer [outer_gate $inst]
    if {$outer ne "" && [outer_gate $outer] eq ""} {
      lappend pending [list $inst $outer]
    }
  }
  if {![llength $pending]} break
  foreach item $pending {
    lassign $item inst outer
    if {[signal_source [[$inst findITerm SE] getNet]] ne [signal_source [[$outer findITerm SE] getNet]]} {
      error "clock gate [$inst getName] and the gate ahead of it have different test enables"
    }
    set name [$inst getName]_enable
    set gate_and [odb::dbInst_create $block $and_master $name]
    set enable [odb::dbNet_create $block $name]
    [$gate_and findITerm A] connect [[$outer findITerm ENA] getNet]
    [$gate_and findITerm B] connect [[$inst findITerm ENA] getNet]
    [$inst findITerm ENA] disconnect
    [$inst findITerm ENA] connect $enable
    [$gate_and findITerm Y] connect $enable
    $gate_and setLocation {*}[$inst getLocation]
    $gate_and setPlacementStatus PLACED
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [[$outer findITerm CLK] getNet]
    incr merged
  }
}
puts "Clock gates: $merged nested gates merged into the gate ahead"

# CLOCK GATE SPLITTING
# A gate whose registers spread over the die would need a deep tree of its own behind it. Such a gate
# is split by location into copies with the same inputs, each placed among its own sinks.
proc split_sinks {items limit span} {
  set count [llength $items]
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$count < 4 || ($count <= $limit && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {$count / 2}]
  return [concat [split_sinks [lrange $sorted 0 $half-1] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

proc centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 1]
    incr sum_y [lindex $item 2]
  }
  return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

set span [expr {int($::env(CLOCK_GATE_SPAN) * [$block getDefUnits])}]
set gates [lmap inst [$block getInsts] {
  expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}
}]
set copies 0
foreach gate $gates {
  set items {}
  set groups {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set item [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend groups [list $item]
    } else {
      lappend items $item
    }
  }
  if {[llength $items]} {
    set groups [concat $groups [split_sinks $items $::env(CLOCK_GATE_SINKS) $span]]
  }
  if {[llength $groups] == 1} continue

  # The gate keeps the group nearest to it, and each other group gets a copy.
  set location [$gate getLocation]
  set nearest [lindex [lsort -integer -index 1 [lmap group $groups {
    lassign [centre $group] cx cy
    list $group [expr {abs($cx - [lindex $location 0]) + abs($cy - [lindex $location 1])}]
  }]] 0 0]
  set index 0
  foreach group $groups {
    if {$group eq $nearest} {
      $gate setLocation {*}[centre $group]
      continue
    }
    set name [$gate getName]_copy[incr index]
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    foreach term {CLK ENA SE} {
      [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
    }
    [$copy findITerm GCLK] connect $net
    foreach item $group {
      [lindex $item 0] disconnect
      [lindex $item 0] connect $net
    }
    $copy setLocation {*}[centre $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "Clock gates: [llength $gates] in the netlist, $copies copies added"

# CLOCK GATE SIZE
# ICGx1 needs 70 ps to drive its registers; the don't-use list keeps synthesis off the larger gates only.
set gate_master [$db findMaster [clock_cell $::env(CLOCK_GATE_SIZE)]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}
detailed_placement
estimate_parasitics -placement

# LANE AND RING TREES
# The lane and ring trees are small and the tree builder balances their gates well. core_clk is taken
# out of the constraints for this step, so that the builder leaves the core tree to the steps below.
set_propagated_clock [all_clocks]
delete_clock [get_clocks core_clk]
set buffers [lmap cell {BUFx8 BUFx12 BUFx16f} {primary_cell $cell}]
clock_tree_synthesis -buf_list $buffers -root_buf [primary_cell BUFx16f] -sink_clustering_enable \
  -sink_clustering_size $::env(CLOCK_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CLOCK_CLUSTER_DIAMETER) \
  -repair_clock_nets
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# CORE TREE
# The core tree is built from the leaves up. Every register and macro clock pin hangs on a leaf buffer or
# on a gate copy, these hang on branch buffers, and branches hang on the port buffer.
set counter 0
proc add_buffer {cell name input items} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster [clock_cell $cell]] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  foreach item $items {
    [lindex $item 0] disconnect
    [lindex $item 0] connect $net
  }
  $inst setLocation {*}[centre $items]
  $inst setPlacementStatus PLACED
  return $inst
}

proc net_sinks {net} {
  set items {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend items [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  return $items
}

proc is_clock_logic {iterm} {
  expr {[[$iterm getMTerm] getName] ni {CLK clk}}
}

proc is_gate_clock {iterm} {
  expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"}
}

set port_buffer [[lindex [[$block findNet core_clk] getITerms] 0] getInst]
set root [[$port_buffer getFirstOutput] getNet]

# Gate outputs below the root, nested gates included
set gate_nets {}
set frontier [list $root]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![is_gate_clock $iterm]} continue
      set output [[[$iterm getInst] findITerm GCLK] getNet]
      if {$output ne "NULL"} {
        lappend next $output
      }
    }
  }
  set gate_nets [concat $gate_nets $next]
  set frontier $next
}

# LEAVES
# A macro clock pin (25 fF) gets a leaf of its own, a BUFx12. A gate copy whose sinks fit one leaf drives
# them itself, so that a gated register sees as many stages as a free one. The lane and ring clock muxes
# stay off the leaves: in shift mode their trees hang below them, and a core leaf there put the ring
# registers 270 ps after the core registers (run 8).
set clock_logic [lmap item [net_sinks $root] {expr {[is_clock_logic [lindex $item 0]] ? [lindex $item 0] : [continue]}}]
set leaf_span [expr {int($::env(CLOCK_LEAF_SPAN) * [$block getDefUnits])}]
set leaves {}
foreach net [concat $gate_nets [list $root]] {
  set registers {}
  set groups {}
  foreach item [net_sinks $net] {
    set iterm [lindex $item 0]
    if {[is_gate_clock $iterm] || [is_clock_logic $iterm]} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend groups [list $item]
    } else {
      lappend registers $item
    }
  }
  if {[llength $registers]} {
    set groups [concat $groups [split_sinks $registers $::env(CLOCK_LEAF_SINKS) $leaf_span]]
  }
  if {$net ne $root && [llength $groups] == 1} {
    lappend leaves [[$net getFirstOutput] getInst]
    continue
  }
  foreach group $groups {
    set cell [expr {[[[[lindex $group 0 0] getInst] getMaster] isBlock] ? "BUFx12" : "BUFx8"}]
    lappend leaves [add_buffer $cell clock_leaf_[incr counter] $net $group]
  }
}

# BRANCHES
foreach {limit span cell} $::env(CLOCK_BRANCH_LEVELS) {
  set items [lmap item [net_sinks $root] {expr {[lindex $item 0] in $clock_logic ? [continue] : $item}}]
  if {[llength $items] <= $limit} break
  foreach group [split_sinks $items $limit [expr {int($span * [$block getDefUnits])}]] {
    add_buffer $cell clock_branch_[incr counter] $root $group
  }
}

# The clock muxes take a tap of their own beside the port buffer, so that their wires to the west edge
# stay off the trunk.
set muxes [lmap item [net_sinks $root] {expr {[lindex $item 0] in $clock_logic ? $item : [continue]}}]
if {[llength $muxes]} {
  set tap [add_buffer BUFx16f clock_mux_tap $root $muxes]
  $tap setLocation {*}[$port_buffer getLocation]
}
detailed_placement

# REPEATERS
# The resizer's own wire limit comes from the slew limit and leaves 200 um spans of M5, which cost
# 70 ps each. A shorter limit keeps the trunk near its best delay per micron.
estimate_parasitics -placement
repair_clock_nets -max_wire_length $::env(CLOCK_REPEATER_DISTANCE)
detailed_placement

# The repeaters drive nets of the signal type, which the estimate times with the signal wires' RC and not
# the clock's M5. Global routing marks every net of the clock network as a clock net, and the router puts
# them on the clock layers. In run 13 the trunk's three long spans to the far side read 4 to 12 ps faster
# each at global route than here, so its leaves came 29 ps earlier against 12 ps on the near side, and the
# skew that this stage balanced to 45.8 ps (clock report, SS) read 60.7 ps at global route and 86.0 ps in
# the routed block. Every net of the clock network is marked here, before the balance.
set marked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pin [get_pins [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]]
    if {[sta::is_clock $pin]} {
      $net setSigType CLOCK
      incr marked
    }
  }
}
puts "Clock nets: $marked nets of the clock network marked as clock nets"
estimate_parasitics -placement

# BALANCE
# Each leaf is brought to the common arrival by a chain of delay buffers at its input. The target is a
# high quantile of the leaves' mean arrivals, so that a few far leaves do not delay all the others.
proc registers_below {inst} {
  set names {}
  set stack [list [[$inst getFirstOutput] getNet]]
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set cell [[[$iterm getInst] getMaster] getName]
      if {[string match BUF* $cell] || [is_gate_clock $iterm]} {
        lappend stack [[[$iterm getInst] getFirstOutput] getNet]
      } else {
        lappend names [string map {\\ {}} [$iterm getName]]
      }
    }
  }
  return $names
}

proc mean_arrival {inst} {
  set arrivals [lmap name [registers_below $inst] {
    set arrival [get_property [get_pins $name] arrival_max_rise]
    expr {$arrival eq "" ? [continue] : $arrival}
  }]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

proc insert_delay {inst count} {
  global block db counter
  set input [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
  set net [$input getNet]
  for {set i 0} {$i < $count} {incr i} {
    set name clock_delay_[incr counter]
    set delay [odb::dbInst_create $block [$db findMaster [primary_cell $::env(CLOCK_DELAY_CELL)]] $name]
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$delay findITerm A] connect $net
    [$delay findITerm Y] connect $output
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set net $output
  }
  $input disconnect
  $input connect $net
}

set_timing_derate -early 1.0
set_timing_derate -late 1.0
set means [lmap leaf $leaves {list $leaf [mean_arrival $leaf]}]
set sorted [lsort -real -index 1 $means]
set target [lindex $sorted [expr {int([llength $sorted] * $::env(CLOCK_BALANCE_QUANTILE))}] 1]
# A chain that every leaf below a branch would need goes once at the branch's input, so that the early
# side of the die shares its delay high in the tree. The sum of the chains from the root to each leaf is
# the leaf's own count.
proc clock_input {inst} {
  $inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]
}

set needed {}
set parents {}
foreach item $means {
  lassign $item leaf mean
  set count [expr {max(0, int(round(($target - $mean) / $::env(CLOCK_DELAY_STEP))))}]
  dict set needed $leaf $count
  set inst $leaf
  while 1 {
    set driver [[[clock_input $inst] getNet] getFirstOutput]
    if {$driver eq "NULL" || [$driver getInst] eq $port_buffer} break
    set parent [$driver getInst]
    if {![dict exists $parents $inst]} {
      dict set parents $inst $parent
    }
    if {![dict exists $needed $parent] || [dict get $needed $parent] > $count} {
      dict set needed $parent $count
    }
    set inst $parent
  }
}

set children {}
dict for {inst parent} $parents {
  dict lappend children $parent $inst
}
set tops [lmap inst [dict keys $needed] {expr {[dict exists $parents $inst] ? [continue] : $inst}}]
set added 0
set stack [lmap inst $tops {list $inst 0}]
while {[llength $stack]} {
  lassign [lindex $stack end] inst above
  set stack [lrange $stack 0 end-1]
  set count [expr {[dict get $needed $inst] - $above}]
  if {$count > 0} {
    insert_delay $inst $count
    incr added $count
  }
  if {[dict exists $children $inst]} {
    foreach child [dict get $children $inst] {
      lappend stack [list $child [dict get $needed $inst]]
    }
  }
}
set unshared [tcl::mathop::+ {*}[lmap item $means {dict get $needed [lindex $item 0]}]]

# A shared chain drives a branch buffer and not a leaf, so its step differs a little. Each leaf still
# half a step or more from the target takes the rest at its own input.
detailed_placement
estimate_parasitics -placement
set corrected 0
foreach leaf $leaves {
  set count [expr {int(round(($target - [mean_arrival $leaf]) / $::env(CLOCK_DELAY_STEP)))}]
  if {$count > 0} {
    insert_delay $leaf $count
    incr corrected $count
  }
}
puts [format "Core tree: %d leaves from %.1f to %.1f ps, target %.1f ps, %d delay buffers shared, %d at leaves afterwards, %d without sharing" \
  [llength $leaves] [lindex $sorted 0 1] [lindex $sorted end 1] $target $added $corrected $unshared]
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
save_stage 4_1_tree
# TREE REPORT
# Arrival at every register and macro clock pin with derates off, by clock and corner
proc report_tree {file} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set domains {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} continue
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      dict lappend domains "([llength $clocks] clocks)" [list 0 0 [get_full_name $pin]]
      continue
    }
    dict lappend domains [get_name [lindex $clocks 0]] \
      [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] [get_full_name $pin]]
  }
  set channel [open $file w]
  puts $channel [format "%-10s %6s  %8s %8s %8s %6s  %8s %8s %8s %6s" clock sinks \
    "slow min" mean max skew "fast min" mean max skew]
  foreach name [lsort [dict keys $domains]] {
    set rows [dict get $domains $name]
    set slow [lsort -real -index 0 $rows]
    set fast [lsort -real -index 1 $rows]
    set slow_mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 0}]] / [llength $rows]}]
    set fast_mean [expr {[tcl::mathop::+ {*}[lmap row $rows {lindex $row 1}]] / [llength $rows]}]
    set slow_min [lindex $slow 0 0]
    set slow_max [lindex $slow end 0]
    set fast_min [lindex $fast 0 1]
    set fast_max [lindex $fast end 1]
    puts $channel [format "%-10s %6d  %8.1f %8.1f %8.1f %6.1f  %8.1f %8.1f %8.1f %6.1f" $name [llength $rows] \
      $slow_min $slow_mean $slow_max [expr {$slow_max - $slow_min}] \
      $fast_min $fast_mean $fast_max [expr {$fast_max - $fast_min}]]
    puts $channel "  earliest [lindex $slow 0 2], latest [lindex $slow end 2]"
  }
  close $channel
}
report_tree $::env(REPORTS)/4_1_tree.txt
puts [exec cat $::env(REPORTS)/4_1_tree.txt]

# SCAN ORDER
# The chains are stitched by location before the tree exists, so seven links in ten joined registers on
# different clock leaves and needed hold buffers. Each domain run keeps its first and last register,
# which the stitch chose for the lockup latches and synchronizer rules, and visits the others leaf by leaf.
scan_restitch

# PORT BUDGETS FROM THE BUILT TREE
# at_mean_arrival gives reference pins only once the tree exists, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING REPAIR
# Gate copies share their enable nets, which repair_design buffers before timing repair.
detailed_placement
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# The first hold pass stops with the waveform port's input paths still 30 ps short at FF. A second
# pass on the legalized placement closes them with about 300 more buffers.
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose

set report $::env(REPORTS)/4_cts_timing.txt
report_clock_skew > $report
report_clock_latency >> $report
report_tns >> $report
report_wns >> $report
report_worst_slack -min >> $report
report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay min -group_path_count 20 -format end >> $report
foreach scene {slow fast} {
  report_checks -path_delay max -scenes $scene -group_path_count 1 -format end >> $report
  report_checks -path_delay min -scenes $scene -group_path_count 1 -format end >> $report
}
report_tree $::env(REPORTS)/4_cts_tree.txt

save_stage 4_2_func
