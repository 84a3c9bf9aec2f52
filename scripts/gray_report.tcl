set failures {}

if {[catch {
  source [file join [file dirname [info script]] report_session.tcl]

  # SPECIFICATION LIMITS
  set path_limit 800.0
  set spread_limit 250.0

  # GRAY POINTER REGISTERS
  # Synthesis merges the top Gray bit with the equal binary count bit, so write_gray names only the
  # pointer sources. The launching register of every bit is found by tracing back from the synchronizer.
  set registers [all_registers -cells]
  set register_names {}
  foreach cell $registers {
    dict set register_names [get_full_name $cell] $cell
  }
  set pointer_sources {}
  foreach name [dict keys $register_names] {
    if {[string match *.write_gray* $name]} {
      dict lappend pointer_sources [hierarchy_of $name] [dict get $register_names $name]
    }
  }
  if {[dict size $pointer_sources] == 0} {
    error "no write_gray register in $database"
  }

  # SYNCHRONIZERS FED BY THE POINTERS
  set synchronizers {}
  dict for {source cells} $pointer_sources {
    set fed {}
    foreach cell $cells {
      set launch_clocks [clock_names [clock_pin $cell]]
      foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        foreach endpoint [get_fanout -from $pin -flat -endpoints_only] {
          if {[get_property $endpoint lib_pin_name] ne "D"} continue
          set target [get_cells -of_objects $endpoint]
          set target_name [get_full_name $target]
          if {![dict exists $register_names $target_name]} continue
          if {[clock_names [clock_pin $target]] eq $launch_clocks} continue
          lappend fed [hierarchy_of $target_name]
        }
      }
    }
    set fed [lsort -unique $fed]
    if {[llength $fed] != 1} {
      lappend failures "pointer in $source reaches [llength $fed] synchronizers ($fed), not one"
    }
    foreach instance $fed {
      dict set synchronizers $instance $source
    }
  }

  # FIRST STAGES AND THEIR LAUNCHING REGISTERS
  set members {}
  foreach name [lsort -dictionary [dict keys $register_names]] {
    set parent [hierarchy_of $name]
    if {[dict exists $synchronizers $parent]} {
      dict lappend members $parent $name
    }
  }
  set buses {}
  foreach instance [lsort -dictionary [dict keys $synchronizers]] {
    set width 0
    foreach name [dict get $members $instance] {
      set index 0
      regexp {\[([0-9]+)\]_reg$} $name -> index
      set width [expr {max($width, $index + 1)}]
    }
    set bits {}
    foreach name [dict get $members $instance] {
      set cell [dict get $register_names $name]
      set data_pin [get_pins -of_objects $cell -filter "lib_pin_name==D"]
      if {[llength $data_pin] != 1} {
        lappend failures "$name has no single D pin"
        continue
      }
      set starts [get_fanin -to $data_pin -flat -startpoints_only]
      set outside {}
      foreach start $starts {
        if {[string first $instance. [get_full_name $start]] != 0} {
          lappend outside $start
        }
      }
      if {[llength $outside] == 0} continue
      set index 0
      regexp {\[([0-9]+)\]_reg$} $name -> index
      if {[llength $outside] != 1 || [get_property [lindex $outside 0] is_port]} {
        set names [lmap start $outside {get_full_name $start}]
        lappend failures "$instance bit $index is fed from [llength $outside] points ($names), not one register"
        continue
      }
      dict set bits $index [list $cell $data_pin [lindex $outside 0]]
    }
    dict set buses $instance [list $width $bits]
  }

  # MEASUREMENT
  set header "[format %-4s Bit]  [format %-32s {Launching register}] [format %-36s {Capturing register}] [format %8s Path] [format %8s Launch] [format %8s Capture] [format %9s Adjusted]"
  line "Gray pointer buses at the first synchronizer stage"
  line "Corner $corner, parasitics $parasitics"
  line "Database $database, constraints $sdc"
  line "Limits: each bit's path delay at most [format %.0f $path_limit] ps, spread of the adjusted arrivals at most [format %.0f $spread_limit] ps."
  line "Times in ps, late arrivals with the constraints' derates. Path is the delay from the launch clock edge at the"
  line "launching register to D, Launch and Capture are the clock latencies, Adjusted is Launch + Path - Capture."

  set missed 0
  set bit_count 0
  foreach instance [dict keys $buses] {
    lassign [dict get $buses $instance] width bits
    set source [dict get $synchronizers $instance]
    set rows {}
    set adjusted_values {}
    set worst_path -Inf
    set launch_clocks {}
    set capture_clocks {}
    set bus_ok 1
    for {set index 0} {$index < $width} {incr index} {
      if {![dict exists $bits $index]} {
        lappend failures "$instance bit $index was not found"
        set bus_ok 0
        continue
      }
      lassign [dict get $bits $index] cell data_pin launch_clock_pin
      set capture_clock_pin [clock_pin $cell]
      lappend launch_clocks {*}[clock_names $launch_clock_pin]
      lappend capture_clocks {*}[clock_names $capture_clock_pin]
      set arrival -Inf
      foreach edge {rise fall} {
        set ends [find_timing_paths -from $launch_clock_pin -${edge}_to $data_pin -path_delay max]
        if {[llength $ends] != 1} {
          lappend failures "$instance bit $index: no $edge path from [get_full_name $launch_clock_pin] reported"
          set bus_ok 0
          continue
        }
        if {[$ends is_unconstrained] || ![$ends is_path_delay]} {
          lappend failures "$instance bit $index: the $edge path is not bounded by set_max_delay"
          set bus_ok 0
        }
        set last [lindex [get_property $ends points] end]
        if {[get_full_name [get_property $last pin]] ne [get_full_name $data_pin]} {
          lappend failures "$instance bit $index: the $edge path ends at [get_full_name [get_property $last pin]]"
          set bus_ok 0
          continue
        }
        set arrival [expr {max($arrival, [get_property $last arrival])}]
      }
      if {$arrival == -Inf} continue
      set launch [clock_arrival $launch_clock_pin]
      set capture [clock_arrival $capture_clock_pin]
      set path [expr {$arrival - $launch}]
      set adjusted [expr {$arrival - $capture}]
      set worst_path [expr {max($worst_path, $path)}]
      lappend adjusted_values $adjusted
      incr bit_count
      set launch_name [get_full_name [get_cells -of_objects $launch_clock_pin]]
      set capture_name [get_full_name $cell]
      lappend rows [list $index $launch_name $capture_name $path $launch $capture $adjusted]
    }
    set launch_clocks [lsort -unique $launch_clocks]
    set capture_clocks [lsort -unique $capture_clocks]
    if {[llength $launch_clocks] != 1 || [llength $capture_clocks] != 1 || $launch_clocks eq $capture_clocks} {
      lappend failures "$instance is launched by {$launch_clocks} and captured by {$capture_clocks}"
      set bus_ok 0
    }

    # Register names are printed below the hierarchy that launch and capture share.
    set common $source
    while {$common ne "" && [string first $common. $instance.] != 0} {
      set common [hierarchy_of $common]
    }
    set strip [expr {$common eq "" ? 0 : [string length $common] + 1}]
    set lane [expr {[regexp {([0-9]+)$} $launch_clocks -> number] ? $number : "?"}]
    line
    line "Lane $lane, $launch_clocks to $capture_clocks, in $common"
    line "  $header"
    foreach row $rows {
      lassign $row index launch_name capture_name path launch capture adjusted
      line [format "  %-4s  %-32s %-36s %8.1f %8.1f %8.1f %9.1f" $index [string range $launch_name $strip end] \
        [string range $capture_name $strip end] $path $launch $capture $adjusted]
    }
    if {[llength $adjusted_values]} {
      set spread [expr {[tcl::mathfunc::max {*}$adjusted_values] - [tcl::mathfunc::min {*}$adjusted_values]}]
    } else {
      set spread Inf
    }
    set pass [expr {$bus_ok && [llength $rows] == $width && $worst_path <= $path_limit && $spread <= $spread_limit}]
    if {!$pass} {
      incr missed
    }
    if {[llength $rows]} {
      set figures [format "worst path %.1f ps (limit %.0f), spread %.1f ps (limit %.0f)" $worst_path $path_limit $spread $spread_limit]
    } else {
      set figures "nothing measured"
    }
    line "  Lane $lane: [llength $rows] of $width bits, $figures  [expr {$pass ? "PASS" : "FAIL"}]"
  }

  # COUNTS
  if {[dict size $buses] != [dict size $pointer_sources]} {
    lappend failures "[dict size $pointer_sources] write pointers but [dict size $buses] synchronized buses"
  }
  set result [expr {$missed == 0 && [llength $failures] == 0 && [dict size $buses] > 0}]
  line
  foreach failure $failures {
    line "ERROR $failure"
  }
  line "GRAY REPORT $corner: [dict size $buses] buses, $bit_count bits measured, $missed missed: [expr {$result ? "PASS" : "FAIL"}]"
} message]} {
  if {[info commands line] eq ""} {
    proc line {text} { puts $text }
    proc close_report {} {}
  }
  line "ERROR $message"
  line "GRAY REPORT: FAIL"
  set result 0
}
close_report

exit [expr {$result ? 0 : 1}]
