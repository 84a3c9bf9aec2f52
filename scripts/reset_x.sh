#!/usr/bin/env bash
# usage: scripts/reset_x.sh NETLIST_OR_DATABASE [WORK_DIR]
# The check judges the built design: the synthesized netlist, or a database that is written out as a netlist first.
# Run from make, which exports the flow settings.
set -euo pipefail
input=$1
work=${2:-build/checks/reset}
mkdir -p "$work"

# NETLIST
netlist=$input
if [[ $input == *.odb ]]; then
  CHECK_DATABASE=$input CHECK_DIR=$work openroad -no_init -no_splash -threads 1 -exit scripts/models/netlist.tcl
  netlist=$work/netlist.v
fi

# MODELS
scripts/models/build.sh "$work"

# FLOP LIST
# Every flop of the kit that the flow uses has QN. A flop with only Q stops the check rather than go uncounted.
awk '
  $1 ~ /^(DFF|SDF)/ {
    if ($1 !~ /^(DFF[A-Z]*QN|SDF)/) { print "reset_x: no QN on " $1 > "/dev/stderr"; bad = 1 }
    print "    unknown_flops += $isunknown(dut." $2 " .QN);"
    count++
  }
  END { print "    flops = " count + 0 ";"; exit bad }
' "$netlist" > "$work/flops.svh"

# SIMULATION
iverilog -g2012 -o "$work/sim" -s reset_x_tb -I "$work" scripts/reset_x_tb.sv tb/crsic_lane_tx.sv "$netlist" \
  "$work/cells.v" scripts/models/asap7_icg.v "$work/fakeram7_2048x39.v" rtl/crsic_sram_64x256_model.sv

# The macro models print a warning at each access with an unknown address or write enable. The log keeps them.
timeout 7200 vvp -n "$work/sim" | tee "$work/sim.log" | grep -v '^warning: ce_in='
grep -qx 'RESET X PASS' "$work/sim.log"
