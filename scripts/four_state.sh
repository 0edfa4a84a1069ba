#!/usr/bin/env bash
# Four-state simulation from power-up: four_state.sh [VERILOG...], the RTL of design.json by default
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${FOUR_STATE_WORK:-build/checks/four_state}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

if [ $# -eq 0 ]; then
  mapfile -t sources < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  sources=("${sources[@]/#/$root/}")
else
  sources=("$@")
fi
includes=()
for source in "${sources[@]}"; do
  includes+=("-I$(dirname "$source")")
done

# Cell models serve the netlists and the RTL's clock-gate wrapper alike.
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s four_state_tb -o "$work/four_state.vvp" \
  $(printf '%s\n' "${includes[@]}" | sort -u) \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.v \
  "${sources[@]}" "$root/tb/four_state_tb.v"
vvp -n "$work/four_state.vvp" | tee "$work/four_state.log"

grep -q '^four-state: [0-9]* passed, 0 failed$' "$work/four_state.log"
