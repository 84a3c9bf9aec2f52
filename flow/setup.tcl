source $::env(FLOW_SCRIPTS)/platform.tcl

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach lib [concat [cell_libs WC] [macro_libs]] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs BC] [macro_libs]] {
  read_liberty -corner fast $lib
}

proc load_physical {} {
  foreach lef [concat [cell_lefs] [macro_lefs]] {
    read_lef $lef
  }
}

# Settings that live outside the database, set again after every load
proc apply_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # The platform gives M8 and M9 no resistance, which stops power-grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal $::env(ROUTING_LAYERS) -clock $::env(CLOCK_LAYERS)
  foreach pattern $::env(DONT_USE_CELLS) {
    set_dont_use [get_lib_cells */$pattern]
  }
}

# Sign-off holds scan_en by case analysis in each mode, so nothing would buffer its 18,000 loads. The flow
# leaves it free, which also gives the scan paths hold repair. Its delay bound only keeps its endpoints
# constrained, and is loose because it changes only between shift and capture, at 100 MHz.
proc read_constraints {sdc} {
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock core_clk -max 0 [get_ports scan_en]
  set_input_delay -clock core_clk -min 0 [get_ports scan_en]
  set_max_delay 5000 -from [get_ports scan_en]
  set_false_path -hold -from [get_ports scan_en]
}

proc load_stage {odb {sdc ""}} {
  read_db $odb
  apply_settings
  if {$sdc ne ""} {
    read_constraints $sdc
  }
}

proc save_stage {name} {
  write_db $::env(RESULTS)/$name.odb
}
