# Avulsion-XCOR

Avulsion-XCOR is the delta-DOR cross-correlator block of a tracking-station
correlator chip. It delays station A's baseband by a residual delay that a
host delay model and an on-block delay-lock tracker set, correlates it
against station B at 24 complex lags on every sample pair, accumulates the
lag sums in four SRAM banks and streams them east as AXI4-Stream packets.
B with its aligned A leaves east six cycles after it arrived. The block is
flat on sky130hd at 75 MHz, with eight SRAM macros, and is laid out twice
from one frozen netlist: a base revision and a cut revision whose outline
loses a strip along the south edge.

![base revision, routed](runs/layout_base_routed.png)

*Base revision after detailed routing and three rounds of antenna repair
(r19), drawn by scripts/layout_picture.py from its routed DEF with the cell
and SRAM LEFs: delay macros west, banks east. The cut has no routed database
on disk yet.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**, and no sign-off run has been made on a
routed database yet. The RTL, specification, model and testbench are
complete, and RTL freeze is declared at 0b1ca52 (below). The netlist of
0b1ca52 has been taken from an empty build folder through scan, both
floorplans, placement, the clock trees and global routing of both
revisions, and both revisions have been routed in detail without a marker
(the base in r19, the cut in r22). The base's routed database, after three
rounds of antenna repair, has no router violation and two nets over the
antenna ratio. Its ECO round, the final views and GDS of both revisions,
the cut's second antenna round and `make signoff` had not finished when the
runs were stopped at landing. The figures below come from commits 053eaca
to d8f5315 and the runs r17 to r22; the base of r19 ran at d5fded8 with the
global-route script of 053eaca, which gives the same database as the
committed one. Every run and its figures are listed
in [runs/README.rst](runs/README.rst), with this pass in
[runs/r17_r22_first_pass.rst](runs/r17_r22_first_pass.rst).

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs, the records run
  followed by the clipping case), line and branch coverage (99.7% and 98.9%),
  mutants (30 of 30, and 18 of 20 in control logic), and gate-level
  simulation of the synthesized netlist of 0b1ca52 (12 of 12 runs from three
  random starts and from all ones);
- both revisions placed within the pre-route timing target, utilization
  42.91% (base) and 47.99% (cut), with the scan, floorplan and kept-edge
  checks passing on the placed databases (r17, r20);
- detailed routing of both revisions to zero violations before the antenna
  repair (the base at pass 14, the cut at pass 16), and the base's routed
  database after three antenna rounds, with no router violation (r19);
- the scan-shift, four-state and floorplan checks, each shown to fail on a
  planted fault, and a clean-clone `.ci/run` with an empty home folder
  (10 passed, 0 failed at c3d8557 and at 0a6d78a).

Open (the sign-off items stand in `signoff/pending` with their figures):

- global routing without overflow. The base leaves 95 congested edges
  (r17), and the cut 34 (r21), after four cut placements had left 8,027 to
  2,054 (r17 to r20). Both were routed in detail from there;
- antennas. With congested edges left, the repair at global route reroutes
  on one thread and did not finish in 90 minutes (r18), so it runs after
  detailed routing, where the first round places over 2,000 diodes and the
  reroute starts again from about 40,000 violations. The base took three
  rounds (651, 59 and 13 nets) and about two hours, and two nets are still
  over the ratio. The cut's first round (548 nets, 2,163 diodes) rerouted
  clean in 31 passes, and its second (65 nets, 381 diodes) had just begun
  at landing;
- timing. On the base's routed parasitics, before the ECO round, setup was
  -0.758 ns and hold -0.020 ns, with 1,587 slew and 39 capacitance misses
  counted by OpenSTA. The ECO round's repair reached +0.042 ns of setup and
  +0.056 ns of hold on its estimate (239 cells resized, 45 buffers and 35
  hold buffers added, 883 nets rerouted), but its detailed route was at 205
  violations after nine passes at landing, so no routed figure is final. The cut's setup at
  global route was estimated at -0.10 ns;
- the final views and GDS of both revisions, and a `signoff run` of both
  levels on them;
- the edge comparison on the final databases (it passes on the placed cut,
  300 pins, and 6 of 6 on the power-grid databases, r09);
- two control mutants: the tracker's window bound, which is equivalent, and
  the status snapshot, which no port-level test can catch (reasons in
  doc/verification.rst).

RTL freeze is declared at 0b1ca52, the commit that registers the NCO's step
of the next pair. No report of this pass calls for another RTL change: the
routed setup miss of -0.758 ns is one that the ECO round's resizing
already closes on its own estimate. From here on an RTL change needs a
reason from a report, a review finding or a failing test, recorded with the
change, and coverage stays in the landing checks.

## Targets and measured results

Figures name the run in [runs/README.rst](runs/README.rst) that produced them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | placed: base +0.234 ns, cut +1.074 ns; global-route estimate: base -0.86 ns, cut -0.10 ns; routed base before the ECO round -0.758 ns, ECO estimate +0.042 ns; final: open | r17, r20, r21, r19 |
| hold at ff, 50 ps uncertainty | met | routed base before the ECO round -0.020 ns, ECO estimate +0.056 ns; final: open | r19 |
| register-ring clock | 12.5 MHz, asynchronous | constrained and bounded; routed timing open | r14 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of 802 flops each, 1 on ring_clk of 347), shift simulation passes | ci, r17 |
| throughput | 1 pair per cycle | 1.0 | bench workload |
| west-to-east latency | at most 6 cycles | 6 | bench workload |
| outline | about 2.5:1 | 2,502.40 x 1,082.56 um core, 2.31:1 | r17 |
| utilization, base | 43% at most | 42.91% | r17 |
| utilization, cut | 48% at most | 47.99%, strip of 13 rows (35.36 um) | r20 |
| kept edges in the cut | unchanged coordinates | 300 pins match the base on the placed cut; west, north and east unchanged and south raised in order on the power-grid databases; final databases open | r20, r09 |
| signal layers | met1 to met4 | met1 to met4 (checked on the placed design) | r17, r20 |
| static IR drop per rail, SRAMs at 4 mW | 3% | not yet measured | - |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,840 at 24 lags (0b1ca52) | r17 |

## Building and testing

The project needs the installed tools OpenROAD, OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
Python 3 and the `signoff` command, which is the project's sign-off, and the
sky130A PDK with its SRAM macros under `PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks and the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis, scan and placement of the base revision through global placement with its constraint and supply checks, `signoff run --early` on both levels, and the floorplan, scan and four-state checks with their bad inputs |
| `make place` | synthesis, scan, floorplan, power grid and placement of both revisions |
| `make grt` | clock tree and global routing of both revisions, where routing ideas are judged |
| `make final` | clock tree, global and detailed routing, the ECO round and the final views of both revisions |
| `make signoff` | everything from a clean checkout to GDS for both revisions, then `signoff run` on `xcor` and `xcor_cut` and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

Results of long runs live under `build/`, which is meant to be a link to a
cache folder. Every stage restarts when the content of its inputs changes.
