#!/usr/bin/env bash
# Scan shift simulation of a stitched netlist: scan_shift.sh NETLIST CHAIN_LIST [WORK_DIR]
set -euo pipefail

netlist=$1
chain_list=$2
work=${3:-build/checks/scan_shift}
root=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
mkdir -p "$work"

# lengths, one hex line a chain
awk '!/^#/ { count[$1]++ } END { for (chain = 0; chain < 9; chain++) printf "%x\n", count[chain] + 0 }' \
  "$chain_list" > "$work/lengths.hex"

# The cell models' flops get one unit of clock-to-output delay, so a flop behind a clock gate
# never sees its neighbour's new value on the same edge.
iverilog -g2005 -DFUNCTIONAL -DUNIT_DELAY=#1 -s scan_shift_tb -o "$work/scan_shift.vvp" \
  "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$root"/tb/models/*.v \
  "$netlist" "$root/tb/scan_shift_tb.v"
vvp -n "$work/scan_shift.vvp" +lengths="$work/lengths.hex" | tee "$work/scan_shift.log"

grep -q '^scan: [0-9]* passed, 0 failed$' "$work/scan_shift.log"
