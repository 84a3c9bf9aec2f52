source $::env(FLOW_SCRIPTS)/setup.tcl
load_stage $::env(RESULTS)/5_4_eco_setup.odb

# Reports are made with the constraints as sign-off reads them, scan_en held.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# FINAL DATABASE
# The shift-mode hold buffers are don't-touch so that the later repairs keep them, and global_connect
# skips such cells, which left the 442 of run 9 without supply connections. Repair is over here.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}
global_connect

# NET NAMES
# The clock tree names each buffer and its output net alike. Verilog and SPEF keep cells and nets in one
# name space, so such a net takes a suffix here; the wires stay as routed.
set renamed 0
foreach net [[ord::get_db_block] getNets] {
  set name [$net getName]
  if {[[ord::get_db_block] findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
puts "Renamed $renamed nets that share a cell's name"
save_stage 6_final
write_def $::env(RESULTS)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match {*FILLER*} [$master getName]] || [string match {*DECAP*} [$master getName]] || [$master getType] eq "CORE_WELLTAP"} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $::env(RESULTS)/6_final.v -remove_cells $physical
write_sdc $::env(RESULTS)/6_final.sdc

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(RESULTS)/6_final.spef
read_spef $::env(RESULTS)/6_final.spef

# REPORTS
set report $::env(REPORTS)/6_final_timing.txt
report_wns > $report
report_tns >> $report
report_worst_slack -min >> $report
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -format end >> $report
  report_checks -scenes $corner -path_delay min -group_path_count 10 -format end >> $report
}
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -fields {slew capacitance fanout} -digits 1 >> $report
  report_checks -scenes $corner -path_delay min -fields {slew capacitance fanout} -digits 1 >> $report
}
report_clock_skew >> $report
report_design_area >> $report
puts [exec head -3 $report]
