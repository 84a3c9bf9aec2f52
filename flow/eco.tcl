source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(RESULTS)/5_2_route.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# NET NAMES
# The clock tree names each buffer and its output net alike. SPEF keeps cells and nets in one name
# space, so such a net takes a suffix; the wires stay as routed.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
  }
}

# PARASITICS
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(RESULTS)/$name.spef
  read_spef $::env(RESULTS)/$name.spef
}

proc report_stage {report title} {
  set channel [open $report a]
  puts $channel "== $title"
  close $channel
  report_tns >> $report
  report_wns >> $report
  report_worst_slack -max >> $report
  report_worst_slack -min >> $report
  report_check_types -max_slew -max_capacitance -violators >> $report
  report_checks -path_delay max -group_path_count 5 -format end >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
}

extract 5_3_eco_before
set report $::env(REPORTS)/5_3_eco.txt
file delete $report
report_stage $report "routed database"

# REPAIRS
# Threshold voltage, sizing, delay cells ahead of clock leaves, a repeater on a long last net, electrical
# repair and hold buffers: a miss that needs new logic, a new placement or a new tree goes back to its stage.
# A cell that only changed its threshold voltage keeps its footprint, pins and wires.
proc footprint {inst} {
  list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

# INSERTION DELAY
# The core tree brings every leaf up to a common latency with delay cells, three to six ahead of the latest
# leaves. At global route in run 9 the latest core_clk registers stood at 351.5 ps at SS, against the
# specification's 350. Where a leaf's latest sink is later than the limit less the margin, the delay cells
# ahead of it take the SLVT flavor, one at a time, for as long as setup at the leaf's inputs allows, which
# is the time the capture loses. The flavor has the same footprint, so the routing stays.
proc pin_of {iterm} {
  sta::find_pin [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

proc clock_sinks {} {
  set leaves {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    set clock [$inst findITerm [expr {[$master isBlock] ? "clk" : "CLK"}]]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    if {![$master isBlock] && ![regexp {^(SDF|DFF|DLL)} [$master getName]]} continue
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict lappend leaves [[$driver getInst] getName] $clock
    }
  }
  return $leaves
}

proc latest_arrival {sinks} {
  set latest -1e9
  foreach iterm $sinks {
    set arrival [get_property [pin_of $iterm] arrival_max_rise]
    if {$arrival ne "" && $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc trim_insertion {limit margin} {
  set delay_cell [primary_cell $::env(CLOCK_DELAY_CELL)]
  set fast [regsub {_ASAP7_75t_[A-Z]+$} $delay_cell _ASAP7_75t_SL]
  set swapped 0
  set trimmed 0
  dict for {leaf sinks} [clock_sinks] {
    set start [latest_arrival $sinks]
    if {$start <= $limit - $margin} continue
    set inst [$::block findInst $leaf]
    set chain {}
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    while {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set driver [[$input getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $delay_cell} break
      lappend chain [$driver getInst]
      set input [[$driver getInst] findITerm A]
    }
    # Setup slack at the data inputs of the leaf's sinks
    set room 1e9
    foreach iterm $sinks {
      foreach other [[$iterm getInst] getITerms] {
        if {$other eq $iterm || ![$other isInputSignal] || [$other getNet] eq "NULL"} continue
        set slack [get_property [pin_of $other] slack_max]
        if {$slack ne "" && $slack < $room} {
          set room $slack
        }
      }
    }
    set room [expr {$room - $margin}]
    set latest $start
    # A swap leaves the nets on the cell without parasitics until they are read again, so the first cell of
    # the chain, whose input is the branch net that the leaf shares with others, keeps its flavor.
    foreach cell [lrange $chain 0 end-1] {
      if {$latest <= $limit - $margin} break
      set name [string map {\\ {}} [$cell getName]]
      replace_cell $name $fast
      set now [latest_arrival $sinks]
      if {$start - $now > $room} {
        replace_cell $name $delay_cell
        break
      }
      set latest $now
      incr swapped
    }
    incr trimmed
    puts [format "ECO insertion: leaf %s, latest %.1f to %.1f ps, %d delay cells ahead, setup room %.1f ps" \
      $leaf $start $latest [llength $chain] $room]
  }
  puts "ECO insertion: $trimmed leaves over [expr {$limit - $margin}] ps, $swapped delay cells swapped to SLVT"
}
trim_insertion $::env(CLOCK_INSERTION_LIMIT) $::env(ECO_SKEW_MARGIN)

# REGISTERS ON SETUP MISSES
# The registers at both ends of a setup miss take the SLVT flavor of their cell, which has the same
# footprint and pins: the routing stays, and the launch gains clock-to-output and the capture setup time.
# The synthesis list of cells not to use bars scan flops from repair, so the swap is made here.
proc swap_registers {margin} {
  set names {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    foreach pin [list [get_property $end endpoint] [get_property $end startpoint]] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL"} {
        dict set names [[$iterm getInst] getName] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $names] {
    set inst [$::block findInst $name]
    if {[regexp {^(SDF[A-Za-z0-9]+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} {
      replace_cell [string map {\\ {}} $name] ${cell}_ASAP7_75t_SL
      incr swapped
    }
  }
  puts "ECO registers: $swapped of [dict size $names] cells at setup misses below $margin ps swapped to SLVT"
}

swap_registers $::env(ECO_SKEW_MARGIN)
# A swap leaves the nets on the cell without parasitics in the timer; their wires stay as they are, so the
# routed parasitics are read again.
read_spef $::env(RESULTS)/5_3_eco_before.spef

# SLEW BY FLAVOR
# The driver of a pin over the slew limit takes the SLVT flavor, if its output keeps the hold margin.
proc slew_by_flavor {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers {}
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver ne "NULL"} {
      dict set drivers [[$driver getInst] getName] $driver
    }
  }
  set swapped 0
  dict for {name driver} $drivers {
    set inst [$driver getInst]
    if {![regexp {^(.+)_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] -> cell]} continue
    set slack [get_property [pin_of $driver] slack_min]
    if {$slack ne "" && $slack < $margin + 5} continue
    replace_cell [string map {\\ {}} $name] ${cell}_ASAP7_75t_SL
    incr swapped
  }
  puts "ECO slew: $swapped of [dict size $drivers] drivers of pins over the limit swapped to SLVT"
}

# HOLD BY FLAVOR
# Along each path short of the hold margin, the cell nearest the endpoint that has the setup room takes
# the next slower flavor (SLVT to LVT, LVT to RVT). Clock cells are left alone.
proc hold_by_flavor {margin room rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      set pins {}
      foreach point [get_property $end points] {
        lappend pins [get_full_name [get_property $point pin]]
      }
      lappend paths [list [get_property $end slack] $pins]
    }
    if {[llength $paths] == 0} break
    set swapped 0
    set chosen {}
    foreach item $paths {
      lassign $item slack pins
      foreach name [lreverse [lrange $pins 1 end]] {
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL" || [get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        if {[dict exists $chosen [$inst getName]] || [regexp {^(clock_|eco_skew_)} [$inst getName]] ||
            [string match ICG* [[$inst getMaster] getName]]} continue
        if {![regexp {^(.+)_ASAP7_75t_(SL|L)$} [[$inst getMaster] getName] -> cell flavor]} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $room} continue
        replace_cell [string map {\\ {}} [$inst getName]] ${cell}_ASAP7_75t_[dict get {SL L L R} $flavor]
        dict set chosen [$inst getName] 1
        incr swapped
        break
      }
    }
    puts "ECO hold: round $round, [llength $paths] endpoints below $margin ps, $swapped cells to a slower flavor"
    read_spef $::env(RESULTS)/5_3_eco_before.spef
    if {$swapped == 0} break
  }
}

slew_by_flavor $::env(ECO_HOLD_MARGIN)
read_spef $::env(RESULTS)/5_3_eco_before.spef
hold_by_flavor $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_ROOM) 4
report_stage $report "after the flavor swaps"

# NEW CELLS
# Repairs that add cells need the router. On run 9 the detailed route of the ECO took up the whole block
# again (track assignment for every net, 1.35 million violations at 40% of the first pass, 46.7 GB), so
# they are off until incremental routing of a routed block works here.
if {!$::env(ECO_NEW_CELLS)} {
  extract 5_3_eco
  report_stage $report "after the ECO"
  puts [exec grep -A3 "^==\\|^tns\\|^wns\\|^worst" $report]
  save_stage 5_3_eco
  exit
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -max_wire_length $::env(MAX_WIRE_LENGTH)

# CLOCK SKEW FOR SETUP
# At global route in run 9, the worst setup misses ran between leaves whose clock paths part at the root
# buffer, so that the timing derates cost the capture leaf some 45 ps against the launch leaf, while the
# registers on those capture leaves launch paths with slack to spare. A delay cell ahead of such a leaf's
# driver makes the leaf later, by no more than the setup slack of the paths its registers launch, less the
# margin, and no later than the domain's latest register, so that the domain's insertion delay and skew
# stay as they are. Hold at the leaf's inputs loses the same delay and is repaired below.
proc skew_for_setup {margin step limit} {
  global block
  set master [[ord::get_db] findMaster [primary_cell $::env(CLOCK_DELAY_CELL)]]
  # The path ends are read out first: a timing query in between frees them.
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0] {
    lappend ends [list [get_property $end endpoint] [get_property $end startpoint] [get_property $end slack]]
  }
  # The latest sink of each clock
  set latest {}
  dict for {leaf sinks} [clock_sinks] {
    foreach iterm $sinks {
      set pin [pin_of $iterm]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq ""} continue
      foreach domain [get_property $pin clocks] {
        set domain [get_name $domain]
        if {![dict exists $latest $domain] || [dict get $latest $domain] < $arrival} {
          dict set latest $domain $arrival
        }
      }
    }
  }
  set leaves {}
  foreach item $ends {
    lassign $item endpoint startpoint slack
    set endpoint [sta::sta_to_db_pin $endpoint]
    if {$endpoint eq "NULL"} continue
    set capture [[$endpoint getInst] findITerm CLK]
    if {$capture eq "NULL" || [$capture getNet] eq "NULL"} continue
    set driver [[$capture getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(ICG|BUF)} [[[$driver getInst] getMaster] getName]]} continue
    set leaf [[$driver getInst] getName]
    set pin [pin_of $capture]
    set room 1e9
    foreach domain [get_property $pin clocks] {
      set room [expr {min($room, [dict get $latest [get_name $domain]] - [get_property $pin arrival_max_rise])}]
    }
    if {![dict exists $leaves $leaf]} {
      dict set leaves $leaf [list $slack $room]
    } else {
      lassign [dict get $leaves $leaf] worst earlier
      dict set leaves $leaf [list [expr {min($worst, $slack)}] [expr {min($earlier, $room)}]]
    }
  }
  set total 0
  dict for {leaf item} $leaves {
    lassign $item worst lead
    if {$lead <= 0} continue
    set inst [$block findInst $leaf]
    set net [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]
    # Setup slack of every path that the leaf's registers launch
    set out_slack 1e9
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks $iterm
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set slack [get_property [pin_of $output] slack_max]
          if {$slack ne "" && $slack < $out_slack} {
            set out_slack $slack
          }
        }
      }
    }
    set room [expr {min($out_slack - $margin, $lead)}]
    set need [expr {$margin - $worst}]
    set sink [pin_of [lindex $sinks 0]]
    set start [get_property $sink arrival_max_rise]
    set added 0.0
    set count 0
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    while {$added < $need && $added + $step <= $room && $count < $limit} {
      set name eco_skew_[incr total]
      set delay [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      set upstream [$input getNet]
      $input disconnect
      [$delay findITerm A] connect $upstream
      [$delay findITerm Y] connect $output
      $input connect $output
      $delay setLocation {*}[$inst getLocation]
      $delay setPlacementStatus PLACED
      incr count
      set added [expr {[get_property $sink arrival_max_rise] - $start}]
    }
    puts [format "ECO skew: leaf %s, worst setup %.1f ps, %.1f ps before the latest register, launched paths %.1f ps: %d delay cells, %.1f ps" \
      $leaf $worst $lead $out_slack $count $added]
  }
  puts "ECO skew: [dict size $leaves] leaves with setup misses, $total delay cells"
}
skew_for_setup $::env(ECO_SKEW_MARGIN) $::env(CLOCK_DELAY_STEP) 3

# LONG LAST WIRES
# At global route in run 9 the worst sample registers were fed over one net of about 150 um from their last
# repeater, with 169 ps of slew at D and a library setup time of 40 ps. For an endpoint still short of the
# margin whose last net is longer than the span, a repeater half way along the net halves its wire delay
# and its slew.
proc split_last_wires {margin span cell} {
  set ends {}
  foreach end [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
    lappend ends [get_property $end endpoint]
  }
  set units [expr {double([$::block getDefUnits])}]
  set count 0
  foreach pin $ends {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x0 y0
    lassign [$iterm getAvgXY] found x1 y1
    set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $units}]
    if {$length < $span} continue
    incr count
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list [expr {($x0 + $x1) / 2 / $units}] [expr {($y0 + $y1) / 2 / $units}]] \
      -buffer_name eco_repeater_$count -net_name eco_repeater_$count
    puts [format "ECO repeater: %s, last net %.1f um" [get_full_name $pin] $length]
  }
  puts "ECO repeater: $count of [llength $ends] endpoints below $margin ps had a last net over $span um"
}
split_last_wires $::env(ECO_SKEW_MARGIN) $::env(ECO_REPEATER_SPAN) $::env(ECO_REPEATER_CELL)

repair_timing -setup -skip_buffering -skip_gate_cloning -skip_pin_swap -max_passes 10
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Cells that kept their master and place are locked while the new and resized ones are legalized, so that
# the rest of the routed block stays as it is.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" &&
      [dict get $before $name] eq [footprint $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Every net on a new, resized or moved cell loses its wires, so that the router draws it again.
set changed 0
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: $changed cells new, resized or moved, [dict size $nets] nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS)/5_3_eco_congestion.rpt

# ROUTING
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
if {$changed} {
  detailed_route -output_drc $::env(REPORTS)/5_3_eco_drc.rpt -verbose 1 -droute_end_iter $::env(ROUTE_ITERATIONS)
}

extract 5_3_eco
report_stage $report "after the ECO"
puts [exec grep -A3 "^==\\|^tns\\|^wns\\|^worst" $report]
save_stage 5_3_eco
