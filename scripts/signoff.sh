#!/usr/bin/env bash
# Whole sign-off: both revisions to GDS, the signoff command on each level, then our own checks
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff_runs
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "signoff: $name"
    if "$@" > "build/signoff_runs/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "signoff: $name passed"
    else
        failed=$((failed + 1))
        echo "signoff: $name FAILED, see build/signoff_runs/$name.log"
    fi
    grep -E '^SIGNOFF ' "build/signoff_runs/$name.log" || true
}

# layouts first: nothing below means anything without them
if ! make -j2 final THREADS="${THREADS:-7}" > build/signoff_runs/build.log 2>&1; then
    echo "signoff: the flow failed, see build/signoff_runs/build.log"
    exit 1
fi

# SIGNOFF_RECORD=1 writes this run's figures to runs/signoff.csv, which later runs are held to
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)
step xcor signoff run signoff/xcor.toml "${record[@]}"
step xcor_cut signoff run signoff/xcor_cut.toml "${record[@]}"
step edges make check-edges
step lef_pins make check-lef-pins
step lef_pins_bad make check-lef-pins-bad
step final_base make check-final-base
step final_cut make check-final-cut
step scan make check-scan
step scan_bad make check-scan-bad
step four_state make check-four-state
step four_state_bad make check-four-state-bad

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
