#!/usr/bin/env bash
# usage: scripts/scan_shift.sh DATABASE_OR_NETLIST [WORK_DIR]
# Run from make, which exports the flow settings. A netlist is linked against the kit's LEFs.
set -euo pipefail
input=$1
work=${2:-build/checks/scan}
mkdir -p "$work"

# TRACE AND NETLIST
CHECK_DATABASE=$input CHECK_DIR=$work openroad -no_init -no_splash -threads 1 -exit scripts/scan_shift.tcl

# MODELS
scripts/models/build.sh "$work"

# SIMULATION
iverilog -g2012 -o "$work/sim" -s scan_shift_tb scripts/scan_shift_tb.sv "$work/netlist.v" "$work/cells.v" \
  scripts/models/asap7_icg.v "$work/fakeram7_2048x39.v" rtl/crsic_sram_64x256_model.sv

# The macro models print a warning at each access with an unknown address or write enable. The log keeps them.
timeout 7200 vvp -n "$work/sim" +chains="$work/chains.txt" | tee "$work/sim.log" | grep -v '^warning: ce_in='
grep -qx 'SCAN SHIFT PASS' "$work/sim.log"
