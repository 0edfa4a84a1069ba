# Hand-off views

This folder and this file are written by `make views-commit` (scripts/commit_views.sh) from the
views of run r56. Every file in `base/` (base revision) and `cut/` (cut revision) is written by
flow/final.tcl from that revision's final database and opens with a line saying so. Sign-off's
`rebuilt` check compares them with the views of the current build under
`build/flow/<revision>/views/`, so they are never edited by hand. GDS, netlists and SPEF are built
by `make views` and not committed. The SRAM macros have a typical Liberty view only, which every
corner uses with a 10% derate, so the ss and ff arcs through them, and the setup and hold that
they give at the top, are estimates.

Both abstracts give their pins in die coordinates, so the west, north and east pins have the same
coordinates in both revisions, and the cut's south pins lie 38.08 um higher. The cut's LEF has
`ORIGIN 0 -38.08` and `FOREIGN xcor 0 -38.08`, so its macro origin is the die's lower-left
corner and its SIZE (2599 by 1058.08 um) leaves the strip out.

| file | view |
|---|---|
| `xcor.lef` | abstract, with pins at die coordinates |
| `xcor_ss_100C_1v60.lib` | timing model, ss cells at 1.60 V and 100 C, OpenRCX max parasitics |
| `xcor_tt_025C_1v80.lib` | timing model, tt cells at 1.80 V and 25 C, OpenRCX nom parasitics |
| `xcor_ff_n40C_1v95.lib` | timing model, ff cells at 1.95 V and -40 C, OpenRCX min parasitics |
| `xcor_func.sdc` | functional mode constraints |
| `xcor_shift.sdc` | scan shift constraints |
