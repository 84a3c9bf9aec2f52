source $env(FLOW_SCRIPTS)/platform.tcl

foreach lib [cell_libs WC] {
  yosys read_liberty -ignore_miss_func $lib
}
yosys write_verilog -noattr $env(CHECK_DIR)/cells.v
