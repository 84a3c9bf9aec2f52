# ECO, LAST SESSION: SETUP BY FLAVOR AFTER THE NEW CELLS
# The first session's flavor swaps close setup on the routed block, and the new cells and their route come
# after them. In run 13 the routed block read -6.93 ps, +1.48 ps after the swaps and -14.59 ps after the
# new cells, at the two output registers that took a repeater (smp_data[6], smp_data[41]); sign-off read
# -14.6 and -5.4 ps there. This session times the ECO database on the parasitics that the ECO's own
# extraction wrote after the route (5_3_eco_cells.spef, the same wires), and along every path short of the
# setup margin gives the slowest cells the SLVT flavor, which has the same footprint and pins, so the wires
# stay as the router left them. Nothing is extracted here, so the saved database keeps the router's patches.
source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(RESULTS)/5_3_eco.odb
source $::env(FLOW_SCRIPTS)/eco_procs.tcl
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set spef $::env(RESULTS)/5_3_eco_cells.spef
read_spef $spef

set report $::env(REPORTS)/5_4_eco_setup.txt
file delete $report
report_stage $report "ECO database"

# Along each path below the margin, the cells of the data path whose flavor is LVT or RVT are ranked by
# their own delay (arrival at the output less arrival at the input), and the slowest CELLS_PER_PATH take
# SLVT, where every path through the cell keeps HOLD_ROOM of hold slack. Clock cells and clock gates keep
# their flavor. The parasitics of a swapped cell's nets are read again after each round.
proc setup_by_flavor {margin hold_room cells_per_path rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin]
    if {[llength $ends] == 0} break
    # Every path is read before any other query, which would free the path ends.
    set paths {}
    foreach end $ends {
      set previous ""
      set candidates {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne "" && [get_property $pin direction] eq "output"} {
          lappend candidates [list [expr {$arrival - $previous}] [get_full_name $pin]]
        }
        set previous $arrival
      }
      lappend paths $candidates
    }
    set chosen {}
    foreach candidates $paths {
      set taken 0
      foreach candidate [lsort -real -decreasing -index 0 $candidates] {
        if {$taken >= $cells_per_path} break
        lassign $candidate delay name
        set pin [sta::find_pin $name]
        if {$pin eq "" || $pin eq "NULL"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(clock_|eco_skew_)} [$inst getName]] || [string match ICG* $master] ||
            ![regexp {^(.+)_ASAP7_75t_(L|R)$} $master -> cell]} continue
        if {[dict exists $chosen [$inst getName]]} {
          incr taken
          continue
        }
        set hold [get_property $pin slack_min]
        if {$hold eq "" || $hold < $hold_room} continue
        dict set chosen [$inst getName] ${cell}_ASAP7_75t_SL
        incr taken
      }
    }
    dict for {name master} $chosen {
      replace_cell [string map {\\ {}} $name] $master
    }
    read_spef $::env(RESULTS)/5_3_eco_cells.spef
    incr total [dict size $chosen]
    puts [format "ECO setup: round %d, %d endpoints below %s ps, %d cells to SLVT, worst setup now %.2f ps" \
      $round [llength $ends] $margin [dict size $chosen] [sta::worst_slack -max]]
    if {[dict size $chosen] == 0} break
  }
  return $total
}

set swapped [setup_by_flavor $::env(ECO_SETUP_MARGIN) $::env(ECO_SETUP_HOLD_ROOM) $::env(ECO_SETUP_CELLS) 4]
puts "ECO setup: $swapped cells swapped to SLVT"
report_stage $report "after the setup swaps"

# HOLD BY FLAVOR ON THE ECO DATABASE
# The first session mends hold before the new cells and their route, so an endpoint can still fall short on
# these parasitics (run 17: -3.25 ps). Along each path short of the hold
# margin, the data-path cell nearest the endpoint that is not yet RVT and keeps the setup room takes the next
# slower flavor. The launching register counts as a data-path cell.
proc hold_by_flavor {margin room rounds} {
  set total 0
  for {set round 1} {$round <= $rounds} {incr round} {
    set paths {}
    foreach end [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 -slack_max $margin] {
      lappend paths [lmap point [get_property $end points] {get_property $point pin}]
    }
    if {[llength $paths] == 0} break
    set chosen {}
    foreach pins $paths {
      foreach pin [lreverse $pins] {
        if {[get_property $pin direction] ne "output"} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL"} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $chosen [$inst getName]] || [regexp {^(clock_|eco_skew_)} [$inst getName]] ||
            [string match ICG* $master] || ![regexp {^(.+)_ASAP7_75t_(SL|L)$} $master -> cell flavor]} continue
        set setup [get_property $pin slack_max]
        if {$setup eq "" || $setup < $room} continue
        dict set chosen [$inst getName] ${cell}_ASAP7_75t_[dict get {SL L L R} $flavor]
        break
      }
    }
    dict for {name master} $chosen {
      replace_cell [string map {\\ {}} $name] $master
    }
    read_spef $::env(RESULTS)/5_3_eco_cells.spef
    incr total [dict size $chosen]
    puts [format "ECO hold: round %d, %d endpoints below %s ps, %d cells to a slower flavor, worst hold now %.2f ps" \
      $round [llength $paths] $margin [dict size $chosen] [sta::worst_slack -min]]
    if {[dict size $chosen] == 0} break
  }
  return $total
}

set swapped [hold_by_flavor $::env(ECO_HOLD_MARGIN) $::env(ECO_HOLD_SETUP_ROOM) 4]
puts "ECO hold: $swapped cells to a slower flavor"
report_stage $report "after the hold swaps"
save_stage 5_4_eco_setup
puts [exec grep -A3 "^==\\|^tns\\|^wns\\|^worst" $report]
