source $::env(FLOW_SCRIPTS)/platform.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

# ONE CORNER
# A timing view is written with one corner loaded, so that no figure of the other corner leaks into it.
set corner $::env(ONE_CORNER)
define_corners $corner
foreach lib [concat [cell_libs [dict get {slow WC fast BC} $corner]] [macro_libs]] {
  read_liberty -corner $corner $lib
}
read_db $::env(RESULTS)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The timing view is written from the constraints without the port driving cell, which the
# integrating level sets itself; a view with it counts the driver into every input arc.
set source [open $::env(SDC)]
set target [open $::env(HANDOFF)/view.sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $::env(HANDOFF)/view.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS)/6_final.spef

# VIEWS
write_timing_model -library_name crsic_$corner $::env(HANDOFF)/crsic_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF)/crsic.lef
}
