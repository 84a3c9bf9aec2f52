set views $::env(HANDOFF_VIEWS)
set reports $::env(HANDOFF_REPORTS)
set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow ss fast ff} $corner]
set sdc $views/[expr {$corner eq "slow" ? "crsic_$mode.sdc" : "crsic_${mode}_$tag.sdc"}]
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "READBACK FAIL $text"
}

# Messages of a read go to the session's report, so each read of a view is captured and must be silent.
proc read_view {label command} {
  sta::redirect_string_begin
  set code [catch {uplevel #0 $command} message]
  set text [string trim [sta::redirect_string_end]]
  if {$code} {
    fail "$label: $message"
  } elseif {$text ne ""} {
    fail "$label: [lindex [split $text "\n"] 0]"
  }
}

# LIBRARIES
source $::env(FLOW_SCRIPTS)/platform.tcl
suppress_msg 1212
foreach lib [concat [cell_libs [dict get {slow WC fast BC} $corner]] [macro_libs]] {
  read_liberty $lib
}

# NETLIST, CONSTRAINTS AND PARASITICS
read_view crsic.v "read_verilog $views/crsic.v"
read_view "link crsic" "link_design crsic"
read_view [file tail $sdc] "read_sdc $sdc"
read_view crsic.spef "read_spef $views/crsic.spef"
if {[llength $failures]} {
  puts "READBACK TIMING $mode $tag: FAIL"
  exit 1
}

# A driver missing from the SPEF would be timed without wire. The tree's dummy loads drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach text [split $annotation "\n"] {
  if {![regexp {^ (\S+)$} $text -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || ([$pin net] ne "NULL" && [llength [sta::net_load_pins [$pin net]]])} {
    incr unannotated
  }
}
if {$unannotated} {
  fail "$unannotated drivers with loads are not annotated by crsic.spef"
}

# PORT SLACK AGAINST THE ORIGINAL CONSTRAINTS
# The stand-alone budgets must give every port the slack that the original constraints gave on the database.
set original $reports/port_slack_${mode}_${tag}_original.txt
if {![file readable $original]} {
  fail "no $original to compare with"
} else {
  set source [open $original]
  set compared 0
  set differ 0
  set table [open $reports/port_slack_${mode}_${tag}_handoff.txt w]
  foreach text [split [string trim [read $source]] "\n"] {
    lassign $text port max_before min_before
    set ports [get_ports -quiet $port]
    if {[llength $ports] != 1} {
      fail "$port is not a port of crsic.v"
      continue
    }
    set max_after [get_property $ports slack_max]
    set min_after [get_property $ports slack_min]
    puts $table [format "%-20s %s %s" $port $max_after $min_after]
    foreach before [list $max_before $min_before] after [list $max_after $min_after] {
      if {$before eq $after} {
        set same 1
      } elseif {[string is double -strict $before] && [string is double -strict $after]} {
        set same [expr {abs($before - $after) <= 0.1}]
      } else {
        set same 0
      }
      if {!$same} {
        incr differ
        if {$differ <= 5} {
          puts "READBACK $port: slack $before with the original constraints, $after with [file tail $sdc]"
        }
      }
    }
    incr compared
  }
  close $source
  close $table
  if {$compared == 0} {
    fail "$original lists no port"
  }
  if {$differ} {
    fail "$differ port slacks differ from the original constraints by more than 0.1 ps"
  }
  puts "READBACK [file tail $sdc] with crsic.v and crsic.spef: $compared ports, worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, worst hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps, $differ port slacks differ from the original constraints"
}

# PORT ARCS OF THE BLOCK
# The budgets of the compared ports are set to 0, with no uncertainty and no derate, so that a slack gives
# the port's setup, hold or clock-to-output time. The delay of the BUFx4 that the constraints put on each
# input, clock ports included, is taken out, because in the chip the driver of the pin is timed by the chip.
# The model is optimistic where its arc is below the block's, and fails when that exceeds the margin stated
# for the port.

# MODEL MARGINS
# The models are written with no driver on any port, so the block's first stages see a step at each pin where
# the block was closed with the slew of a BUFx4. The models cannot carry a slew at their inputs, so the chip
# adds these margins to the arcs named (first match, ps), which hold while the slew at a pin is no slower than a BUFx4 gives.
set margins {
  func_ss {lane_data0* setup} 6
  func_ss {lane_data* setup} 4
  func_ss {ring_in_* setup} 6
  func_ss {ring_out_* output} 3
  func_ss {scan_in* setup} 4
  func_ss {wave_data* setup} 21
  func_ss {wave_* setup} 4
  func_ss {* output} 5
  func_ff {lane_data0* setup} 5
  func_ff {lane_data* setup} 3
  func_ff {ring_in_* setup} 6
  func_ff {scan_in* setup} 2
  func_ff {wave_data* setup} 8
  func_ff {wave_* setup} 2
  func_ff {* output} 3
  shift_ss {lane_rst_n0 setup} 7
  shift_ss {lane_rst_n3 setup} 6
  shift_ss {lane_data0* setup} 6
  shift_ss {* setup} 4
  shift_ss {* output} 6
  shift_ff {lane_rst_n0 setup} 4
  shift_ff {* setup} 3
  shift_ff {* output} 3
}
if {[llength $failures] == 0} {
  set model $reports/arcs_model_${mode}_$tag.txt
  set rows {}
  if {[file readable $model]} {
    set source [open $model]
    set rows [split [string trim [read $source]] "\n"]
    close $source
  }
  if {[llength $rows] == 0} {
    fail "no port arcs in $model from the model harness"
  }
}
if {[llength $failures] == 0} {
  set_clock_uncertainty 0 [all_clocks]
  unset_timing_derate
  foreach row $rows {
    lassign $row port clock arc
    if {$arc eq "output"} {
      set_output_delay 0 -clock $clock [get_ports $port]
    } else {
      set_input_delay 0 -clock $clock [get_ports $port]
    }
  }

  set compared {}
  set clock_drivers {}
  set optimistic 0
  set worst {}
  set report [open $reports/handoff_arcs_${mode}_$tag.txt w]
  puts $report "Port arcs of crsic_${mode}_$tag.lib against the block's own timing (crsic.v, crsic.spef, [file tail $sdc]), $tag corner, in ps."
  puts $report "Both sides have every compared budget at 0, no uncertainty and no derate, and a 10 fF load on each output."
  puts $report "The block's figures leave out the BUFx4 driver delay at the data and clock ports. Optimism is the block's arc"
  puts $report "less the model's (a shorter clock-to-output, setup or hold in the model), and fails above the margin."
  puts $report ""
  puts $report [format "%-20s %-10s %-8s %9s %9s %11s %7s  %s" Port Clock Arc Model Block "Model-Block" Margin Result]
  foreach row $rows {
    lassign $row port clock arc value

    # In functional mode the constraints bound the reset ports by set_max_delay alone, with no clock, so the
    # block has no recovery figure to set against the model's. Shift mode times them against its clock.
    if {$mode eq "func" && [string match *_rst_n* $port]} continue
    set object [get_ports -quiet $port]
    set clocks [get_clocks -quiet $clock]
    if {[llength $object] != 1 || [llength $clocks] != 1} {
      fail "$port or $clock of the model is not in crsic.v and [file tail $sdc]"
      continue
    }
    set period [get_property $clocks period]
    # The driver's delay at the clock port differs between the late launch of an output, the early capture
    # of a setup check and the late capture of a hold check, so each is read from a path of its own kind.
    if {![dict exists $clock_drivers "$clock $arc"]} {
      set clock_port [get_full_name [lindex [get_property $clocks sources] 0]]
      sta::redirect_string_begin
      if {$arc eq "output"} {
        report_checks -to $object -format full_clock_expanded -digits 3
      } else {
        report_checks -from $object -path_delay [expr {$arc eq "setup" ? "max" : "min"}] -format full_clock_expanded -digits 3
      }
      set text [sta::redirect_string_end]
      if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+\\^\\s+[string map {[ \\[ ] \\]} $clock_port] \\(in\\)\$" $text -> delay]} {
        fail "no driver delay at $clock_port in the path of $port"
        continue
      }
      dict set clock_drivers "$clock $arc" $delay
    }
    set clock_arrival [dict get $clock_drivers "$clock $arc"]
    if {$arc eq "output"} {
      set slack [get_property $object slack_max]
      set block [expr {$period - $slack - $clock_arrival}]
    } else {
      set side [expr {$arc eq "setup" ? "max" : "min"}]
      set paths [find_timing_paths -from $object -path_delay $side]
      if {[llength $paths] == 0} {
        fail "the block has no $arc path from $port"
        continue
      }
      set path [lindex $paths 0]
      set slack [get_property $path slack]
      set driver [get_property [lindex [get_property $path points] 0] arrival]
      if {$arc eq "setup"} {
        set block [expr {$period - $slack - $driver + $clock_arrival}]
      } else {
        set block [expr {-$slack + $driver - $clock_arrival}]
      }
    }
    if {![string is double -strict $block]} {
      fail "no $arc figure of the block at $port"
      continue
    }
    set margin 0.0
    foreach {model_name pattern port_margin} $margins {
      if {$model_name eq "${mode}_$tag" && [string match $pattern "$port $arc"]} {
        set margin $port_margin
        break
      }
    }
    set difference [expr {$value - $block}]
    set result ok
    if {$difference < -$margin} {
      set result FAIL
      incr optimistic
      if {$optimistic <= 5} {
        puts [format "READBACK %s %s: the model's %.1f ps is %.1f ps below the block's %.1f ps, margin %.1f ps" $port $arc $value [expr {-$difference}] $block $margin]
      }
    } elseif {$difference < 0} {
      set result margin
    }
    puts $report [format "%-20s %-10s %-8s %9.1f %9.1f %11.1f %7.1f  %s" $port $clock $arc $value $block $difference $margin $result]
    lappend compared $port
    foreach {key pick} [list "$arc low" min "$arc high" max] {
      if {![dict exists $worst $key] || [::tcl::mathfunc::$pick $difference [lindex [dict get $worst $key] 1]] == $difference} {
        dict set worst $key [list $port $difference]
      }
    }
  }
  set left {}
  foreach object [concat [all_inputs] [all_outputs]] {
    set port [get_full_name $object]
    if {$port ni $compared && [llength [get_clocks -quiet $port]] == 0} {
      lappend left $port
    }
  }
  puts $report ""
  puts $report "Not compared: [expr {[llength $left] ? [join [lsort -dictionary $left] " "] : "none"}]"
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] port difference
    puts $report [format "Model-Block, %-14s %7.1f ps at %s" "[lindex $key 0] [expr {[lindex $key 1] eq "low" ? "lowest" : "highest"}]," $difference $port]
  }
  close $report
  if {$optimistic} {
    fail "$optimistic model arcs of crsic_${mode}_$tag.lib are optimistic against the block by more than their margin"
  }
  foreach key [lsort [dict keys $worst]] {
    lassign [dict get $worst $key] port difference
    puts [format "READBACK crsic_${mode}_$tag.lib %s Model-Block %s %.1f ps at %s" [lindex $key 0] [expr {[lindex $key 1] eq "low" ? "lowest" : "highest"}] $difference $port]
  }
  puts "READBACK crsic_${mode}_$tag.lib against the block: [llength [lsort -unique $compared]] ports, [llength $rows] arcs, $optimistic optimistic beyond their margin, [llength $left] ports not compared"
}

puts "READBACK TIMING $mode $tag: [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
