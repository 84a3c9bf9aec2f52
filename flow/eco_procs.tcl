# Procedures that both sessions of the ECO stage use.

# NET NAMES
# The clock tree names each buffer and its output net alike. SPEF keeps cells and nets in one name
# space, so such a net takes a suffix; the wires stay as routed.
proc rename_nets {} {
  foreach net [$::block getNets] {
    if {[$::block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
    }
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

# A cell that only changed its threshold voltage keeps its footprint, pins and wires.
proc footprint {inst} {
  list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] [$inst getLocation]
}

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

# The flavor swaps that the first session lists, applied to the database in memory
proc apply_swaps {file} {
  set channel [open $file]
  set swaps 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq ""} continue
    lassign [split $line " "] name master
    set inst [$::block findInst $name]
    set cell [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $cell eq "NULL" || [lindex [footprint $inst] 0] ne [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]} {
      error "ECO: cannot swap $name to $master"
    }
    if {![$inst swapMaster $cell]} {
      error "ECO: swap of $name to $master refused"
    }
    incr swaps
  }
  close $channel
  return $swaps
}
