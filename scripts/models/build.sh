#!/usr/bin/env bash
# usage: scripts/models/build.sh DIR
set -euo pipefail
dir=$1
mkdir -p "$dir"

CHECK_DIR=$dir TMPDIR=/tmp yosys -q -c scripts/models/cells.tcl

# The platform's model ORs a written word into the old one, so the copy stores it instead. Its
# specify block is dropped because Icarus rejects the path to a vector.
sed -e 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' -e '/^ *specify/,/endspecify/d' \
  "$PLATFORM_DIR/verilog/fakeram7_2048x39.v" > "$dir/fakeram7_2048x39.v"
if grep -q '| (mem\[addr_in\])' "$dir/fakeram7_2048x39.v" || ! grep -q 'mem\[addr_in\] <= wd_in;' "$dir/fakeram7_2048x39.v"; then
  echo "models: the write of fakeram7_2048x39.v was not corrected" >&2
  exit 1
fi
