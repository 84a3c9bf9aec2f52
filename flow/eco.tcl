# ECO, FIRST SESSION: CELL FLAVORS
# The repairs here change cell flavors only. This session extracts the routed block, and extract_parasitics
# drops the patches that the detailed router adds for minimum area and via enclosure: run 9 saved such a
# database, and sign-off then found 36,111 M2 minimum-area and 8,506 corner-spacing misses, and the deck
# 51,739 V1.M2.EN.2, on a block the router had left at 0 violations. So this session saves no database. It
# writes its swaps to a list, which the second session (eco_apply.tcl) applies to the routed database as
# the router left it.
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(RESULTS)/5_2_route.odb
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
rename_nets
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [[$inst getMaster] getName]
}

extract 5_3_eco_before
set report $::env(REPORTS)/5_3_eco.txt
file delete $report
report_stage $report "routed database"

# REPAIRS
# Threshold voltage first: a miss that needs new logic, a new placement or a new tree goes back to its stage.

# INSERTION DELAY
# The core tree brings every leaf up to a common latency with delay cells, three to six ahead of the latest
# leaves. At global route in run 9 the latest core_clk registers stood at 351.5 ps at SS, against the
# specification's 350. Where a leaf's latest sink is later than the limit less the margin, the delay cells
# ahead of it take the SLVT flavor, one at a time, for as long as setup at the leaf's inputs allows, which
# is the time the capture loses. The flavor has the same footprint, so the routing stays.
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

# THE SWAPS
set channel [open $::env(RESULTS)/5_3_eco.swaps w]
set swaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict get $original [$inst getName]] ne $master} {
    puts $channel "[$inst getName] $master"
    incr swaps
  }
}
close $channel
puts "ECO: $swaps cells change flavor"
extract 5_3_eco
report_stage $report "after the flavor swaps"
puts [exec grep -A3 "^==\\|^tns\\|^wns\\|^worst" $report]
