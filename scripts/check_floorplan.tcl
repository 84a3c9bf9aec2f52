set database [expr {[info exists env(CHECK_DATABASE)] ? $env(CHECK_DATABASE) : ""}]
set settings_file [expr {[info exists env(CHECK_SETTINGS)] ? $env(CHECK_SETTINGS) : "flow/config.mk"}]
set passed 0
set failed 0

proc result {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "setting $name is missing from the flow settings"
  }
  return [dict get $settings $name]
}

proc microns {value} {
  return [expr {$value / $::units}]
}

# TARGETS
set target_utilization 56.0
set target_aspect 1.25
set target_chains 8
set top_signal_layer 7
set slvt_limit 35.0

# TOLERANCES
# Utilization: the die grows in whole steps, which round it by up to 0.3 points either way. Placement
# repair then adds buffers, 1.4 points on the first RTL (7% of the cell area, cells being a fifth of
# the core), so the placed figure may stand up to 2 points above the target.
set utilization_below 0.5
set utilization_above 2.0
set aspect_tolerance 0.002
set channel_range {12.0 16.0}
set lane_quarter_slack 2.0

if {[catch {
  # SETTINGS
  set settings {}
  set channel [open $settings_file]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^\s*([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name $value
    }
  }
  close $channel
  set platform_dir $env(FLOW_HOME)/platforms/asap7
  result "utilization setting" [expr {abs(100.0 * [setting UTILIZATION] - $target_utilization) < 0.01}] "UTILIZATION [setting UTILIZATION]"
  result "aspect setting" [expr {abs([setting DIE_ASPECT] - $target_aspect) < 0.001}] "DIE_ASPECT [setting DIE_ASPECT]"
  result "scan setting" [expr {[setting SCAN_CHAINS] == $target_chains}] "SCAN_CHAINS [setting SCAN_CHAINS]"

  # DATABASE
  if {[file extension $database] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/fakeram7_2048x39.lef
    read_lef $platform_dir/lef/fakeram7_64x256.lef
    read_def $database
  } else {
    read_db $database
  }
  set block [ord::get_db_block]
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  set die_width [microns [$die dx]]
  set die_height [microns [$die dy]]

  # OUTLINE AND UTILIZATION
  set aspect [expr {$die_width / $die_height}]
  result outline [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "die %.3f x %.3f um, aspect %.4f against %s" $die_width $die_height $aspect $target_aspect]

  set used 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    # Fillers and decaps only fill the rows left empty, so they are no part of the used area
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    if {[$master isBlock]} {
      lappend macros $inst
    } else {
      lappend cells $inst
    }
  }
  set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]
  result utilization [expr {$utilization >= $target_utilization - $utilization_below && $utilization <= $target_utilization + $utilization_above}] \
    [format "%.2f%% of the core, target %.0f%% (-%.1f/+%.1f)" $utilization $target_utilization $utilization_below $utilization_above]

  # THRESHOLD VOLTAGE
  set slvt 0
  foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  set share [expr {100.0 * $slvt / max(1, [llength $cells])}]
  result "slvt share" [expr {$share <= $slvt_limit}] [format "%d of %d cells, %.1f%%, limit %.0f%%" $slvt [llength $cells] $share $slvt_limit]

  # MACROS
  set halo [expr {[setting MACRO_HALO] * $units}]
  set track_ys [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set roles {}
  foreach inst $macros {
    set name [string map {\\ ""} [$inst getName]]
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    result "macro inside core" $inside $name
    result "macro placed" [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] "$name [$inst getPlacementStatus]"
    set grid [expr {max(1, [[[ord::get_db] getTech] getManufacturingGrid])}]
    result "macro grid" [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}] "$name on the [microns $grid] um grid"
    # A macro stands flush with a core edge or leaves rows of at least 14 um, the least that gets taps
    set gaps [list [microns [expr {[$box xMin] - [$core xMin]}]] [microns [expr {[$core xMax] - [$box xMax]}]] \
      [microns [expr {[$box yMin] - [$core yMin]}]] [microns [expr {[$core yMax] - [$box yMax]}]]]
    set narrow [lmap gap $gaps { expr {$gap > 0.1 && $gap < 14.0 ? $gap : [continue]} }]
    result "macro edge gaps" [expr {![llength $narrow]}] "$name gaps to the core edges [lmap gap $gaps {format %.2f $gap}]"
    set off_track {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[[$geometry getTechLayer] getName] ne "M4"} continue
          set y [expr {([$geometry yMin] + [$geometry yMax]) / 2}]
          set placed_y [expr {[$box yMin] + $y}]
          if {[lsearch -exact -integer $track_ys $placed_y] < 0} {
            lappend off_track [[$iterm getMTerm] getName]
          }
        }
      }
    }
    result "macro pins on M4 tracks" [expr {![llength $off_track]}] "$name [llength $off_track] pins off track"
    foreach other $macros {
      if {$other eq $inst} continue
      set ob [$other getBBox]
      if {[$box xMin] < [$ob xMax] && [$ob xMin] < [$box xMax] && [$box yMin] < [$ob yMax] && [$ob yMin] < [$box yMax]} {
        result "macro overlap" 0 "$name overlaps [$other getName]"
      }
    }
    if {[regexp {^u_capture\.gen_antenna\[(\d+)\]\.u_sample_buffer\.u_macro$} $name -> index]} {
      dict set roles sample $index $inst
    } elseif {[regexp {^gen_stream\[(\d+)\]\.u_regenerator\.u_wave_buffer\.u_macro$} $name -> index]} {
      dict set roles wave $index $inst
    } elseif {$name eq "u_tracker.u_tap_store.u_macro"} {
      dict set roles tap 0 $inst
    } else {
      result "macro role" 0 "$name is no sample, waveform or tap-store buffer"
    }
  }
  foreach role {sample wave tap} expected [list 4 [setting STREAMS] 1] {
    set count [expr {[dict exists $roles $role] ? [dict size [dict get $roles $role]] : 0}]
    result "macro count" [expr {$count == $expected}] "$count $role buffers, expected $expected"
  }

  # Keep-out: no cell within the halo of a macro
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set mb [$macro getBBox]
      if {[$box xMin] < [$mb xMax] + $halo && [$mb xMin] - $halo < [$box xMax] && [$box yMin] < [$mb yMax] + $halo && [$mb yMin] - $halo < [$box yMax]} {
        incr intruders
        if {$intruders <= 5} {
          puts "  [$inst getName] lies within the halo of [$macro getName]"
        }
      }
    }
  }
  result "macro keep-out" [expr {$intruders == 0}] "$intruders cells within [setting MACRO_HALO] um of a macro"

  # Orientation and halves: pins face a channel of 12 to 16 um shared with the facing buffer
  set middle [expr {([$core xMin] + [$core xMax]) / 2.0}]
  foreach role {sample wave} half {west east} {
    if {![dict exists $roles $role]} continue
    set count [dict size [dict get $roles $role]]
    dict for {index inst} [dict get $roles $role] {
      set box [$inst getBBox]
      set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
      result "macro half" [expr {$half eq "west" ? $center < $middle : $center > $middle}] "$role $index in the $half half"
      set expected [expr {$index % 2 ? "R0" : "MY"}]
      result "macro orientation" [expr {[$inst getOrient] eq $expected}] "$role $index [$inst getOrient], expected $expected"
      if {$index % 2 == 0 && [dict exists $roles $role [expr {$index + 1}]]} {
        set partner [dict get $roles $role [expr {$index + 1}]]
        set gap [microns [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
        lassign $channel_range low high
        result "pin channel" [expr {$gap >= $low && $gap <= $high}] [format "%s %d and %d face a %.2f um channel" $role $index [expr {$index + 1}] $gap]
      }
    }
  }
  if {[dict exists $roles tap 0]} {
    set tap [dict get $roles tap 0]
    set box [$tap getBBox]
    set west_end 0
    set east_start [$core xMax]
    dict for {index inst} [dict get $roles sample] { set west_end [expr {max($west_end, [[$inst getBBox] xMax])}] }
    dict for {index inst} [dict get $roles wave] { set east_start [expr {min($east_start, [[$inst getBBox] xMin])}] }
    result "tap store" [expr {[$box xMin] >= $west_end && [$box xMax] <= $east_start && [$tap getOrient] eq "MY"}] \
      "between the groups with its pins east toward the regenerators ([$tap getOrient])"
  }

  # PINS
  set lane_spans {}
  set misplaced {}
  set high_pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
      result "pin side" 0 "$name has no pin"
      continue
    }
    set box [[lindex $pins 0] getBBox]
    set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set side [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" : [$box yMin] <= [$die yMin] ? "south" : [$box yMax] >= [$die yMax] ? "north" : "inside"}]
    switch -glob $name {
      lane_* { set expected west }
      smp_*  { set expected east }
      wave_* { set expected north }
      default { set expected south }
    }
    if {$side ne $expected} {
      lappend misplaced "$name ($side)"
    }
    if {[scan [string range $layer 1 end] %d] > $top_signal_layer} {
      lappend high_pins "$name ($layer)"
    }
    if {[regexp {^lane_\D+(\d)} $name -> lane]} {
      dict lappend lane_spans $lane $y
    }
    if {$name eq "core_clk"} {
      set offset [microns [expr {abs($x - ([$die xMin] + [$die xMax]) / 2.0)}]]
      result "core_clk entry" [expr {$offset <= 2.0}] [format "%.2f um from the middle of the south edge" $offset]
    }
  }
  result "pin sides" [expr {![llength $misplaced]}] "[llength $misplaced] of [llength [$block getBTerms]] pins off their edge [lrange $misplaced 0 9]"
  result "pin layers" [expr {![llength $high_pins]}] "[llength $high_pins] pins above M7 [lrange $high_pins 0 9]"
  set quarter [expr {$die_height / 4.0}]
  foreach lane {0 1 2 3} {
    if {![dict exists $lane_spans $lane]} {
      result "lane order" 0 "lane $lane has no pins"
      continue
    }
    set top [expr {$die_height - $lane * $quarter}]
    set bottom [expr {$top - $quarter}]
    set low [microns [tcl::mathfunc::min {*}[dict get $lane_spans $lane]]]
    set high [microns [tcl::mathfunc::max {*}[dict get $lane_spans $lane]]]
    result "lane order" [expr {$low >= $bottom - $lane_quarter_slack && $high <= $top + $lane_quarter_slack}] \
      [format "lane %d pins from %.1f to %.1f um, quarter %.1f to %.1f" $lane $low $high $bottom $top]
  }

  # ROUTING LAYERS
  foreach name {ROUTING_LAYERS CLOCK_LAYERS} {
    regexp {M(\d+)$} [setting $name] -> top
    result "routing layers" [expr {$top <= $top_signal_layer}] "$name [setting $name]"
  }
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL" || [llength [$net getSWires]]} {
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[scan [string range [[$wire getTechLayer] getName] 1 end] %d] > $top_signal_layer} {
            incr high_wires
          }
        }
      }
    }
  }
  result "routing layers" [expr {$high_wires == 0}] "$high_wires signal shapes above M7"

  # SCAN CHAINS
  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return ""
  }
  # Loads on a pin of that name, through the buffers that repair may have put on the net
  proc loads_of {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} {
          lappend found {*}[loads_of $output $pin]
        }
      } elseif {[[$iterm getMTerm] getName] eq $pin} {
        lappend found $inst
      }
    }
    return $found
  }
  proc reaches_port {net port} {
    if {[$port getNet] eq $net} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL" && [reaches_port $output $port]} {
          return 1
        }
      }
    }
    return 0
  }
  proc clock_ports {net {depth 0}} {
    set ports {}
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver ne "" && $depth < 40} {
      set inst [$driver getInst]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
        lappend ports {*}[clock_ports [$iterm getNet] [expr {$depth + 1}]]
      }
    }
    return [lsort -unique [lsearch -all -inline -glob $ports *clk*]]
  }
  proc domain {inst} {
    global domain_cache
    set net [[$inst findITerm CLK] getNet]
    set key [$net getName]
    if {![info exists domain_cache($key)]} {
      set ports [clock_ports $net]
      set functional [lsearch -all -inline -not -exact $ports core_clk]
      set domain_cache($key) [expr {[llength $functional] ? [lindex $functional 0] : [lindex $ports 0]}]
    }
    return $domain_cache($key)
  }

  set scan_flops 0
  foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr scan_flops
    }
  }
  set lengths {}
  set visited 0
  set chain_count $target_chains
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      result "scan chain" 0 "scan_in\[$chain\] is missing"
      continue
    }
    set net [$port getNet]
    set length 0
    set previous ""
    set mixed 0
    set ended 0
    while {1} {
      set next [loads_of $net SI]
      foreach inst [loads_of $net D] {
        if {[string match DLL* [[$inst getMaster] getName]]} {
          lappend next $inst
        }
      }
      set out [$block findBTerm "scan_out\[$chain\]"]
      if {$out ne "NULL" && [reaches_port $net $out] && ![llength [loads_of $net SI]]} {
        set ended 1
        break
      }
      if {[llength $next] != 1} break
      set inst [lindex $next 0]
      if {[string match DLL* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Q] getNet]
        set previous ""
        continue
      }
      if {$previous ne "" && [domain $previous] ne [domain $inst]} {
        incr mixed
      }
      incr length
      set previous $inst
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL" || $length > $scan_flops} break
    }
    lappend lengths $length
    incr visited $length
    result "scan chain" [expr {$ended && $length > 0}] "chain $chain from scan_in to scan_out through $length flops"
    result "scan lockup" [expr {$mixed == 0}] "chain $chain has $mixed clock changes without a lockup latch"
    if {$previous ne ""} {
      set source [driver_of [[$previous findITerm D] getNet]]
      while {$source ne "" && [regexp {^(BUF|INV|HB)} [[[$source getInst] getMaster] getName]]} {
        set source [driver_of [[[$source getInst] getFirstInput] getNet]]
      }
      set first_stage [expr {$source ne "" && [regexp {^(DFF|SDF)} [[[$source getInst] getMaster] getName]] && [domain [$source getInst]] ne [domain $previous]}]
      result "scan chain end" [expr {!$first_stage}] "chain $chain ends on [$previous getName]"
    }
  }
  if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result "scan balance" [expr {$spread <= 1}] "chains of $lengths flops"
  }
  result "scan coverage" [expr {$visited == $scan_flops && $scan_flops > 0}] "$visited of $scan_flops scan flops on the chains"
} message]} {
  puts "FAIL check: $message"
  incr failed
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
