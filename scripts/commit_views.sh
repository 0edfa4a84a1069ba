#!/usr/bin/env bash
# Copies the built Liberty, LEF and SDC views of both revisions into views/: commit_views.sh RUN FILE...
set -euo pipefail
cd "$(dirname "$0")/.."

run=${1:-}
shift || true
if [ -z "$run" ] || [ $# -eq 0 ]; then
    echo "usage: commit_views.sh RUN FILE... (make views-commit RUN=<run of record>)"
    exit 1
fi

# every view present before anything is replaced
for revision in base cut; do
    for file in "$@"; do
        if [ ! -s "build/flow/$revision/views/$file" ]; then
            echo "missing view build/flow/$revision/views/$file: run make views first"
            exit 1
        fi
    done
done

for revision in base cut; do
    rm -rf "views/$revision"
    mkdir -p "views/$revision"
    for file in "$@"; do
        cp "build/flow/$revision/views/$file" "views/$revision/$file"
    done
done

# the cut's origin and size, as its abstract gives them
origin=$(sed -n 's/^  ORIGIN 0 \(-[0-9.]*\) ;$/\1/p' views/cut/xcor.lef)
size=$(sed -n 's/^  SIZE \([0-9.]*\) BY \([0-9.]*\) ;$/\1 by \2/p' views/cut/xcor.lef)
if [ -z "$origin" ] || [ -z "$size" ]; then
    echo "no ORIGIN or SIZE line in views/cut/xcor.lef"
    exit 1
fi

cat > views/README.md <<END
# Hand-off views

This folder and this file are written by \`make views-commit\` (scripts/commit_views.sh) from the
views of run $run. Every file in \`base/\` (base revision) and \`cut/\` (cut revision) is written by
flow/final.tcl from that revision's final database and opens with a line saying so. Sign-off's
\`rebuilt\` check compares them with the views of the current build under
\`build/flow/<revision>/views/\`, so they are never edited by hand. GDS, netlists and SPEF are built
by \`make views\` and not committed. The SRAM macros have a typical Liberty view only, which every
corner uses with a 10% derate, so the ss and ff arcs through them, and the setup and hold that
they give at the top, are estimates.

Both abstracts give their pins in die coordinates, so the west, north and east pins have the same
coordinates in both revisions, and the cut's south pins lie ${origin#-} um higher. The cut's LEF has
\`ORIGIN 0 $origin\` and \`FOREIGN xcor 0 $origin\`, so its macro origin is the die's lower-left
corner and its SIZE ($size um) leaves the strip out.

| file | view |
|---|---|
| \`xcor.lef\` | abstract, with pins at die coordinates |
| \`xcor_ss_100C_1v60.lib\` | timing model, ss cells at 1.60 V and 100 C, OpenRCX max parasitics |
| \`xcor_tt_025C_1v80.lib\` | timing model, tt cells at 1.80 V and 25 C, OpenRCX nom parasitics |
| \`xcor_ff_n40C_1v95.lib\` | timing model, ff cells at 1.95 V and -40 C, OpenRCX min parasitics |
| \`xcor_func.sdc\` | functional mode constraints |
| \`xcor_shift.sdc\` | scan shift constraints |
END
echo "views of run $run copied into views/base and views/cut"
