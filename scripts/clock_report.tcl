set failures {}

if {[catch {
  source [file join [file dirname [info script]] report_session.tcl]

  # SPECIFICATION LIMITS
  # Insertion delay and skew in ps for every clock of the functional mode. ring_clk has no insertion cap.
  set limits {
    core_clk  {350 80}
    lane_clk0 {350 80}
    lane_clk1 {350 80}
    lane_clk2 {350 80}
    lane_clk3 {350 80}
    ring_clk  {none 80}
  }

  set domains {}
  foreach clock [all_clocks] {
    dict set domains [get_name $clock] {}
  }
  foreach name [dict keys $limits] {
    if {![dict exists $domains $name]} {
      lappend failures "$name is not defined in $sdc"
    }
  }
  foreach name [dict keys $domains] {
    if {![dict exists $limits $name]} {
      lappend failures "$name has no target in the specification"
    }
  }

  # SINKS
  # Flops, latches and the SRAM macros. The timer's register list leaves out the clock gates, and the
  # registers behind them are sinks like any other.
  set latches {}
  foreach cell [all_registers -cells -level_sensitive] {
    dict set latches [get_full_name $cell] 1
  }
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set macros [string map {\\ ""} [$inst getName]] 1
    }
  }
  set unclocked 0
  foreach cell [all_registers -cells] {
    set name [get_full_name $cell]
    if {[dict exists $latches $name]} {
      set kind latch
    } elseif {[dict exists $macros $name]} {
      set kind macro
    } else {
      set kind flop
    }
    set pin [clock_pin $cell]
    set clocks [clock_names $pin]
    if {[llength $clocks] == 0} {
      incr unclocked
      continue
    }
    if {[llength $clocks] > 1} {
      lappend failures "[get_full_name $pin] is reached by $clocks"
      continue
    }
    dict lappend domains [lindex $clocks 0] [list [clock_arrival $pin] $kind [get_full_name $pin]]
  }
  if {$unclocked} {
    lappend failures "$unclocked register clock pins are reached by no clock"
  }

  # REFERENCE SKEW
  # report_clock_skew gives the worst launch-capture pair, with uncertainty, and fails with -clock in
  # this build, so its report for all clocks is read.
  sta::redirect_string_begin
  report_clock_skew -setup
  set skew_report [sta::redirect_string_end]
  set reference {}
  set current ""
  foreach text [split $skew_report "\n"] {
    if {[regexp {^Clock (\S+)} $text -> current]} continue
    if {$current ne "" && [regexp {^\s*(-?[0-9.]+) setup skew} $text -> value]} {
      dict set reference $current $value
    }
  }

  # TABLE
  line "Clock tree insertion delay and skew"
  line "Corner $corner, parasitics $parasitics"
  line "Database $database, constraints $sdc"
  line "Latency is the late arrival of the rising clock edge at a sink, from the clock port, with the constraints'"
  line "derates. Skew is the spread of latency over every sink of a domain, which is stricter than the"
  line "launch-capture skew that report_clock_skew gives (its figure, with uncertainty, is shown for reference)."
  line "Times in ps."
  line
  line [format "%-10s %6s %6s %7s %6s %8s %8s %6s %7s %6s %10s  %s" Domain Sinks Flops Latches Macros \
    Min Max Limit Skew Limit Reference Result]
  set missed 0
  foreach name [dict keys $domains] {
    set sinks [lsort -real -index 0 [dict get $domains $name]]
    set counts {flop 0 latch 0 macro 0}
    foreach sink $sinks {
      dict incr counts [lindex $sink 1]
    }
    lassign [expr {[dict exists $limits $name] ? [dict get $limits $name] : {none none}}] insertion_limit skew_limit
    set reference_skew [expr {[dict exists $reference $name] ? [format %.1f [dict get $reference $name]] : "-"}]
    if {[llength $sinks] == 0} {
      lappend failures "$name has no sinks"
      incr missed
      line [format "%-10s %6d %6s %7s %6s %8s %8s %6s %7s %6s %10s  %s" $name 0 - - - - - $insertion_limit - $skew_limit $reference_skew FAIL]
      continue
    }
    if {$reference_skew eq "-"} {
      lappend failures "report_clock_skew gave no figure for $name"
    }
    set earliest [lindex $sinks 0 0]
    set latest [lindex $sinks end 0]
    set skew [expr {$latest - $earliest}]
    set pass [expr {$skew_limit ne "none" && $skew <= $skew_limit && ($insertion_limit eq "none" || $latest <= $insertion_limit)}]
    if {!$pass} {
      incr missed
    }
    line [format "%-10s %6d %6d %7d %6d %8.1f %8.1f %6s %7.1f %6s %10s  %s" $name [llength $sinks] \
      [dict get $counts flop] [dict get $counts latch] [dict get $counts macro] $earliest $latest \
      $insertion_limit $skew $skew_limit $reference_skew [expr {$pass ? "PASS" : "FAIL"}]]
  }

  # EARLIEST AND LATEST SINKS
  set listed 5
  foreach name [dict keys $domains] {
    set sinks [lsort -real -index 0 [dict get $domains $name]]
    if {[llength $sinks] == 0} continue
    set count [expr {min($listed, [llength $sinks])}]
    line
    line "$name, $count earliest and $count latest sinks"
    foreach sink [lrange $sinks 0 [expr {$count - 1}]] {
      line [format "  early %8.1f  %-5s  %s" {*}$sink]
    }
    foreach sink [lrange $sinks end-[expr {$count - 1}] end] {
      line [format "  late  %8.1f  %-5s  %s" {*}$sink]
    }
  }

  set result [expr {$missed == 0 && [llength $failures] == 0}]
  line
  foreach failure $failures {
    line "ERROR $failure"
  }
  line "CLOCK REPORT $corner: [dict size $domains] domains, $missed missed: [expr {$result ? "PASS" : "FAIL"}]"
} message]} {
  if {[info commands line] eq ""} {
    proc line {text} { puts $text }
    proc close_report {} {}
  }
  line "ERROR $message"
  line "CLOCK REPORT: FAIL"
  set result 0
}
close_report

exit [expr {$result ? 0 : 1}]
