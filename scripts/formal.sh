#!/usr/bin/env bash
# One task of a proof in tests/formal, on a copy of the RTL: formal.sh config_cdc|tracker_window TASK [PATCH]
set -euo pipefail

name=$1
task=$2
rtl_patch=${3:-}
root=$(cd "$(dirname "$0")/.." && pwd)
work=${FORMAL_WORK:-build/checks/formal/${name}_$task}
rm -rf "$work"
mkdir -p "$work"

cp -r "$root/rtl" "$work/rtl"
if [ -n "$rtl_patch" ]; then
  patch -s -p1 -d "$work" < "$rtl_patch"
fi

# The tracker miter needs mutant 108 beside the RTL's tracker, under names of
# its own, with its MAC replaced by the mirror that tracker_window.sv defines.
if [ "$name" = tracker_window ]; then
  mkdir -p "$work/mutant/rtl"
  cp "$root/rtl/xcor_tracker.v" "$work/mutant/rtl/"
  patch -s -p1 -d "$work/mutant" < "$root/tests/cases/tracker_window/update_lo_every_cycle.patch"
  sed -e 's/^module xcor_tracker #(/module xcor_tracker_mutant #(/' \
      -e 's/^  xcor_loop_mac #(/  xcor_loop_mac_mirror #(/' \
      "$work/mutant/rtl/xcor_tracker.v" > "$work/mutant/xcor_tracker_mutant.v"
  if [ "$(grep -c -e '^module xcor_tracker_mutant #(' -e '^  xcor_loop_mac_mirror #(' "$work/mutant/xcor_tracker_mutant.v")" != 2 ]; then
    echo "formal: $name $task ERROR, the mutant copy of xcor_tracker was not renamed"
    exit 1
  fi
fi

cp "$root/tests/formal/$name.sby" "$root/tests/formal/$name.sv" "$work/"

# sby stops a task at the timeout of the .sby file; the outer limit covers a hang in sby itself.
start=$(date +%s)
rc=0
(cd "$work" && timeout 1200 sby -j 1 -f -d run "$name.sby" "$task") > "$work/sby.log" 2>&1 || rc=$?
seconds=$(( $(date +%s) - start ))

status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -n 1)
if [ "$rc" -eq 124 ]; then
  status=TIMEOUT
fi
grep -E 'failed assertion|reached cover|unreached cover|induction|basecase' "$work/sby.log" | grep summary | sed 's/^.*summary: */  /' || true
echo "formal: $name $task ${status:-ERROR} in $seconds s"
[ "$status" = PASS ] && [ "$rc" -eq 0 ]
