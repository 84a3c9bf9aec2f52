set input $env(CHECK_DATABASE)
set out_dir $env(CHECK_DIR)

# LOAD
if {[string match *.odb $input]} {
  read_db $input
} else {
  source $env(FLOW_SCRIPTS)/platform.tcl
  foreach lef [concat [cell_lefs] [macro_lefs]] {
    read_lef $lef
  }
  read_verilog $input
  link_design $env(DESIGN)
}

# NETLIST
# Tap, fill and decap cells have no signal pins and no model, so they are left out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/netlist.v
puts "netlist: [llength [[ord::get_db_block] getInsts]] instances, [llength $physical] physical-only masters left out"
