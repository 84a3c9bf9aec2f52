# REPORT OUTPUT
set report_channel ""
if {[info exists ::env(REPORT_FILE)] && $::env(REPORT_FILE) ne ""} {
  file mkdir [file dirname $::env(REPORT_FILE)]
  set report_channel [open $::env(REPORT_FILE) w]
}

proc line {{text ""}} {
  puts $text
  if {$::report_channel ne ""} {
    puts $::report_channel $text
  }
}

proc close_report {} {
  if {$::report_channel ne ""} {
    close $::report_channel
    set ::report_channel ""
  }
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

set database [setting REPORT_DATABASE]
set spef [setting REPORT_SPEF none]
set sdc [setting REPORT_SDC constraints/func.sdc]
set corner [setting REPORT_CORNER slow]
if {![dict exists {slow WC fast BC} $corner]} {
  error "REPORT_CORNER is $corner, not slow or fast"
}
foreach file [list $database $sdc] {
  if {![file readable $file]} {
    error "cannot read $file"
  }
}

# LIBRARIES
# Only one corner is loaded, because a session with both mixes the corners in clock latencies.
source $::env(FLOW_SCRIPTS)/platform.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners $corner
foreach lib [concat [cell_libs [dict get {slow WC fast BC} $corner]] [macro_libs]] {
  read_liberty -corner $corner $lib
}

# DESIGN AND CONSTRAINTS
read_db $database
source $::env(PLATFORM_DIR)/setRC.tcl
read_sdc $sdc
set_propagated_clock [all_clocks]

# PARASITICS
# Estimates use the clock wire setting that the tree was built with, so that they match the flow's own reports.
if {$spef ne "none"} {
  if {![file readable $spef]} {
    error "cannot read $spef"
  }
  read_spef $spef
  set parasitics "extracted ($spef)"

  # A net missing from the SPEF would be timed without wire, so every driver with a load must be annotated.
  # The tree's dummy loads drive nothing and are the usual entries of this list.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set unannotated {}
  foreach text [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $text -> name]} continue
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [sta::net_load_pins $net]]} {
      lappend unannotated $name
    }
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers with loads are not fully annotated by $spef, such as [lindex $unannotated 0]"
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement (no SPEF given)"
}

# Arrival of the rising clock edge at a clock pin. The falling edge arrives half a period later, so the
# smaller of the two arrivals is the rising edge's, also behind an inverting stage.
proc clock_arrival {pin} {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {min($rise, $fall)}]
}

proc clock_names {pin} {
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_name $clock]
  }
  return [lsort -unique $names]
}

proc clock_pin {cell} {
  set found {}
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_register_clock]} {
      lappend found $pin
    }
  }
  if {[llength $found] != 1} {
    error "[get_full_name $cell] has [llength $found] clock pins"
  }
  return [lindex $found 0]
}

proc hierarchy_of {name} {
  set end [string last . $name]
  if {$end < 0} {
    return ""
  }
  return [string range $name 0 [expr {$end - 1}]]
}
