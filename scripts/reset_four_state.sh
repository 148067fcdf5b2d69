#!/bin/sh
# ============================================================================
# reset_four_state.sh: four-state reset simulation of the RTL in Icarus
# ============================================================================

cd "$(dirname "$0")/.." || exit 1
design=${1:-designs/hoya_sct.json}
work=${2:-build/checks/reset_four_state}

fail() {
  echo "reset_four_state: $*"
  echo "RESET FOUR STATE FAIL"
  exit 1
}

for tool in iverilog vvp jq; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
[ -f "$design" ] || fail "$design does not exist"
mkdir -p "$work" || fail "cannot create $work"

# ---------------------------------------------------------------- sources
files=$(jq -r '.files[]' "$design") || fail "cannot read the file list of $design"
for file in $files; do
  [ -f "$file" ] || fail "$file does not exist"
done

# Icarus cannot parse the SRAM models' edge-sensitive full path, and no
# timing is simulated, so the specify blocks are dropped from the copy.
sh scripts/sim_models.sh "$work/models" || fail "scripts/sim_models.sh failed"
for model in "$work"/models/fakeram7_256x256.v "$work"/models/fakeram7_256x32.v; do
  perl -0pi -e 's/\bspecify\b.*?\bendspecify\b//s' "$model" || fail "cannot edit $model"
  ! grep -q specify "$model" || fail "specify block left in $model"
done

# ---------------------------------------------------------------- compile
iverilog -V 2>&1 | head -1
iverilog -g2012 -o "$work/reset_four_state.vvp" -s reset_four_state_tb \
  $files tb/reset_four_state_tb.sv "$work"/models/*.v sim/models/ICGx1_ASAP7_75t_L.v \
  > "$work/compile.log" 2>&1
status=$?
grep -E 'sorry|: error|syntax' "$work/compile.log" | sed 's/^/iverilog: /'
[ $status -eq 0 ] || fail "iverilog stopped with status $status, see $work/compile.log"

# ---------------------------------------------------------------- run
timeout 300 vvp -n "$work/reset_four_state.vvp" > "$work/sim.log" 2>&1
status=$?
grep -v -e 'finish called' -e '^RESET FOUR STATE' "$work/sim.log"
[ $status -eq 0 ] || fail "vvp stopped with status $status"
! grep -qE '^(ERROR|FATAL)' "$work/sim.log" || fail "an RTL assertion fired"
verdict=$(grep '^RESET FOUR STATE' "$work/sim.log")
[ -n "$verdict" ] || fail "no verdict in $work/sim.log"
echo "$verdict"
[ "$verdict" = "RESET FOUR STATE PASS" ]
