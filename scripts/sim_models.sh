#!/bin/sh
# ============================================================================
# sim_models.sh: run-time SRAM models for local simulation
# ============================================================================
# The platform's fakeram models OR each write into the old word. The copy
# written here stores the word as given, as the sign-off simulation does.
set -e
out=${1:-build/sim/models}
mkdir -p "$out"
for ram in fakeram7_256x256 fakeram7_256x32; do
  sed -e 's/<= *(wd_in) *| *(mem\[addr_in\]) *;/<= wd_in;/' \
      -e '/\$display/d' \
      "$FLOW_HOME/platforms/asap7/verilog/$ram.v" > "$out/$ram.v"
  grep -q '<= wd_in;' "$out/$ram.v" || { echo "sim_models: write fix not applied to $ram" >&2; exit 1; }
done
