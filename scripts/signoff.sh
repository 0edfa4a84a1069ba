#!/usr/bin/env bash
# Whole sign-off: both revisions to GDS, the signoff command on each level, then our own checks
#
# The two revisions are built side by side, each by a make of its own at the pinned thread
# count. The cut's detailed route takes about half as long as the base's, so the cut's level is
# signed off, and the checks that need no final database run, while the base is still being built.
# The checks that need both final databases come last. The two signoff runs never overlap, since
# each writes runs/signoff.csv under SIGNOFF_RECORD=1. A level whose flow fails is a failed step,
# and the other level goes on.
set -uo pipefail
cd "$(dirname "$0")/.."
runs=build/signoff_runs
mkdir -p "$runs"
rm -f "$runs"/*.status
threads="${THREADS:-7}"

step() {
    local name=$1
    shift
    echo "signoff: $name"
    if "$@" > "$runs/$name.log" 2>&1; then
        echo passed > "$runs/$name.status"
        echo "signoff: $name passed"
    else
        echo failed > "$runs/$name.status"
        echo "signoff: $name FAILED, see $runs/$name.log"
    fi
    grep -E '^SIGNOFF ' "$runs/$name.log" || true
}

# a step that cannot run, because the layout it needs was not built, fails
missing() {
    echo failed > "$runs/$1.status"
    echo "signoff: $1 FAILED, the flow of $2 failed"
}

# The inputs that both revisions share (SRAM views, synthesis, scan) are built once first, so
# that the two makes below never write the same stamp.
if ! make scan THREADS="$threads" > "$runs/build.log" 2>&1; then
    echo "signoff: the shared flow failed, see $runs/build.log"
    exit 1
fi
date +"signoff: both revisions started at %H:%M:%S"
make final-cut THREADS="$threads" > "$runs/build_cut.log" 2>&1 &
cut_build=$!
make final-base THREADS="$threads" > "$runs/build_base.log" 2>&1 &
base_build=$!

# SIGNOFF_RECORD=1 writes this run's figures to runs/signoff.csv, which later runs are held to
record=()
[ "${SIGNOFF_RECORD:-0}" = 1 ] && record=(--record)

cut_built=0
if wait "$cut_build"; then
    cut_built=1
    date +"signoff: the cut's layout built at %H:%M:%S"
    step eco_cut make check-eco-cut
    step xcor_cut signoff run signoff/xcor_cut.toml "${record[@]}"
    step final_cut make check-final-cut
else
    echo "signoff: the cut's flow failed, see $runs/build_cut.log"
    missing eco_cut cut
    missing xcor_cut cut
    missing final_cut cut
fi
step scan make check-scan
step scan_bad make check-scan-bad
step four_state make check-four-state
step four_state_bad make check-four-state-bad

base_built=0
if wait "$base_build"; then
    base_built=1
    date +"signoff: the base's layout built at %H:%M:%S"
    step eco_base make check-eco-base
    step xcor signoff run signoff/xcor.toml "${record[@]}"
    step final_base make check-final-base
else
    echo "signoff: the base's flow failed, see $runs/build_base.log"
    missing eco_base base
    missing xcor base
    missing final_base base
fi

if [ "$cut_built" = 1 ] && [ "$base_built" = 1 ]; then
    step edges make check-edges
    step lef_pins make check-lef-pins
    step lef_pins_bad make check-lef-pins-bad
else
    for name in edges lef_pins lef_pins_bad; do
        missing "$name" "a revision"
    done
fi

passed=$(grep -l '^passed$' "$runs"/*.status | wc -l)
failed=$(grep -l '^failed$' "$runs"/*.status | wc -l)
echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
