#!/usr/bin/env bash
# One task of a proof in tests/formal, on a copy of the RTL: formal.sh config_cdc TASK [PATCH]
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

cp "$root/tests/formal/$name.sby" "$root/tests/formal/$name.sv" "$work/"

# sby stops a task at the timeout of the .sby file; the outer limit covers a hang in sby itself.
start=$(date +%s)
rc=0
(cd "$work" && timeout 600 sby -j 1 -f -d run "$name.sby" "$task") > "$work/sby.log" 2>&1 || rc=$?
seconds=$(( $(date +%s) - start ))

status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$work/sby.log" | tail -n 1)
if [ "$rc" -eq 124 ]; then
  status=TIMEOUT
fi
grep -E 'failed assertion|reached cover|unreached cover|induction|basecase' "$work/sby.log" | grep summary | sed 's/^.*summary: */  /' || true
echo "formal: $name $task ${status:-ERROR} in $seconds s"
[ "$status" = PASS ] && [ "$rc" -eq 0 ]
