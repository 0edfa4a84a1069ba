#!/usr/bin/env bash
# Landing checks; one line per step, and a closing count
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0

step() {
    local name=$1
    shift
    echo "ci: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name passed"
    else
        failed=$((failed + 1))
        echo "ci: $name FAILED, last lines of build/ci/$name.log:"
        tail -n 25 "build/ci/$name.log"
    fi
}

# signoff exits 0 on PASS, OPEN and PARTIAL, and 1 or 2 on FAIL and ERROR
step function signoff run signoff/xcor.toml --only lock,design,bench,coverage,mutants
step model python3 model/xcor_model.py --selftest
step formal make check-formal
step formal_bad make check-formal-bad
step place make ci-place
step early_base signoff run signoff/xcor.toml --early build/flow/base/4_1_global.odb
step early_cut signoff run signoff/xcor_cut.toml --early build/flow/orfs/results/sky130hd/xcor/base/1_2_yosys.v
step floorplan_bad make check-floorplan-bad FLOORPLAN_BAD_FROM=4_1_global
step scan make check-scan
step scan_bad make check-scan-bad
step four_state make check-four-state
step four_state_bad make check-four-state-bad

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
