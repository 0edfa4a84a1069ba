#!/usr/bin/env bash
# Runs a check on its bad case under tests/cases and passes only if the check rejects it:
# expect_failure.sh scan_bad | four_state_bad | lef_pins_bad | status_snapshot_bad | tracker_window_bad
set -euo pipefail

name=$1
root=$(cd "$(dirname "$0")/.." && pwd)
cases=$root/tests/cases
work=build/checks/$name
rm -rf "$work"
mkdir -p "$work"

case $name in
  scan_bad)
    scan_db=${XCOR_SCAN_DB:-build/flow/scan/xcor_scan.odb}
    chain_list=${XCOR_SCAN_CHAINS:-${scan_db%.odb}.chains}
    XCOR_GOOD_DB=$scan_db XCOR_BAD_NETLIST=$work/xcor_scan.v \
      openroad -no_init -exit "$cases/scan_bad/skip_flop.tcl" > "$work/edit.log" 2>&1
    grep 'chain 3 now runs' "$work/edit.log"
    if "$root/scripts/scan_shift.sh" "$work/xcor_scan.v" "$chain_list" "$work" > "$work/check.log" 2>&1; then
      echo "scan_shift passed a netlist with a broken chain"
      exit 1
    fi
    # Only chain 3 may fail, or the check is failing for some other reason.
    grep '^scan chain 3:.*FAIL$' "$work/check.log"
    grep '^scan: 8 passed, 1 failed$' "$work/check.log"
    ;;
  four_state_bad)
    cp -r "$root/rtl" "$work/rtl"
    patch -s -p1 -d "$work" < "$cases/four_state_bad/pending_without_reset.patch"
    mapfile -t sources < <(cd "$root" && python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
    if FOUR_STATE_WORK=$work "$root/scripts/four_state.sh" "${sources[@]/#/$work/}" > "$work/check.log" 2>&1; then
      echo "four_state passed RTL with an unreset control flop"
      exit 1
    fi
    grep '^four-state: dm_ready unknown at [1-9].*FAIL$' "$work/check.log"
    grep '^four-state: [0-9]* passed, [1-9][0-9]* failed$' "$work/check.log"
    ;;
  lef_pins_bad)
    base_lef=${XCOR_BASE_LEF:-build/flow/base/views/xcor.lef}
    cut_lef=${XCOR_CUT_LEF:-build/flow/cut/views/xcor.lef}
    python3 "$cases/lef_pins_bad/move_pin.py" "$cut_lef" "$work/xcor.lef"
    if python3 "$root/scripts/compare_lef_pins.py" "$base_lef" "$work/xcor.lef" --strip "$XCOR_STRIP" > "$work/check.log" 2>&1; then
      echo "compare_lef_pins passed a cut LEF with a north pin moved"
      exit 1
    fi
    # Only the north edge may fail, or the check is failing for some other reason.
    grep '^FAIL north edge:' "$work/check.log"
    grep '^LEF pins: 6 passed, 1 failed$' "$work/check.log"
    ;;
  status_snapshot_bad)
    if FORMAL_WORK=$work/proof "$root/scripts/formal.sh" config_cdc prove \
        "$cases/status_snapshot_bad/status_load_inverted.patch" > "$work/check.log" 2>&1; then
      echo "the status snapshot proof passed RTL that loads status_hold during a request"
      exit 1
    fi
    # A trace from reset (FAIL, not UNKNOWN) that breaks the hold window and nothing else.
    grep '^formal: config_cdc prove FAIL in' "$work/check.log"
    grep 'failed assertion config_cdc_check.status_window at' "$work/check.log"
    if grep 'failed assertion' "$work/check.log" | grep -v 'config_cdc_check.status_window at'; then
      echo "the status snapshot proof failed on more than status_window"
      exit 1
    fi
    ;;
  tracker_window_bad)
    if FORMAL_WORK=$work/proof "$root/scripts/formal.sh" tracker_window free_window > "$work/check.log" 2>&1; then
      echo "the tracker miter passed with cfg_lo free to change during an update"
      exit 1
    fi
    # A trace from reset in which the two copies hold different windows during an update.
    grep '^formal: tracker_window free_window FAIL in' "$work/check.log"
    grep 'failed assertion tracker_window_check.same_window at' "$work/check.log"
    if grep 'failed assertion' "$work/check.log" | grep -v 'tracker_window_check.same_window at'; then
      echo "the tracker miter failed on more than same_window"
      exit 1
    fi
    ;;
  *)
    echo "no bad case named $name"
    exit 1
    ;;
esac
echo "$name: the check rejected the bad input as expected"
