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

![base revision layout](runs/layout_base.png)

*Base revision, delay macros west and banks east, from a trial GDS stream
of an unrouted database of the r07 trial. The routed picture of each
revision follows with the first routed databases.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**. The RTL, specification, model and testbench
are complete, both revisions are placed and globally routed on the designed
floorplan, and detailed routing of both is under way but has not finished,
so no routed database, GDS or sign-off report exists yet. RTL freeze is not
declared. Every run and its figures are listed in [runs/README.rst](runs/README.rst),
with the routability work of this stage in
[runs/r10_r16_routability.rst](runs/r10_r16_routability.rst).

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs, the records run
  followed by the clipping case), line and branch coverage (99.7% and 98.9%),
  mutants (30 of 30, and 18 of 20 in control logic), and gate-level
  simulation of the synthesized netlist of 6526f69;
- both revisions placed within the pre-route timing target under density
  screens that keep the rows around the macro clusters light, utilization
  42.77% (base) and 47.82% (cut) for the netlist of 6526f69;
- the scan-shift, four-state and floorplan checks, each shown to fail on a
  planted fault, and a clean-clone `.ci/run` (10 passed, 0 failed at
  05b454e and at 0b1ca52, the last RTL commit).

Open (the sign-off items stand in `signoff/pending` with their figures):

- detailed routing, the ECO round, the GDS and `make signoff` of both
  revisions. Global routing now leaves 19 congested edges in the base and
  735 in the cut (r14, r15), against 3,399 and 14,341 overflows in r10. In
  r16 the base routed in detail without a marker after nine passes, but the
  antenna repair that followed (506 nets, 2,137 diodes) brought back 25,532
  violations, and its reroute was at 234 when the runs were stopped at
  landing. The cut was at 105 after 49 passes, all in the rows north of the
  north banks. Antenna repair
  must move to global route, which needs a global route with no congested
  edge;
- the edge comparison on the final databases (it passes 6 of 6 on the
  power-grid databases, r09);
- RTL freeze. The last RTL change (0b1ca52) registers the NCO's step of the
  next pair, because the global-route timing of r14 showed -1.148 ns on the
  clamp flag and -1.102 ns on the table's held flag, all from the apply
  decision through the 32-bit rate add. In a synthesis estimate those paths
  fell from about 9.2 ns to 3.3 to 6.1 ns. Every layout figure above is of
  the netlist before that change (6526f69), so the next run starts again
  from synthesis;
- two control mutants: the tracker's window bound, which is equivalent, and
  the status snapshot, which no port-level test can catch (reasons in
  doc/verification.rst).

## Targets and measured results

Figures name the run in [runs/README.rst](runs/README.rst) that produced them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | placed: base +0.180 ns, cut +0.190 ns; after the tree +0.200 and +0.230; global-route estimate of the base -1.148 ns (before 0b1ca52); routed: open | r14, r15 |
| hold at ff, 50 ps uncertainty | met | after the tree +0.10 ns in both revisions | r14, r15 |
| register-ring clock | 12.5 MHz, asynchronous | constrained and bounded; routed timing open | r14 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of about 798 flops, 1 on ring_clk of 347), shift simulation passes | ci |
| throughput | 1 pair per cycle | 1.0 | bench workload |
| west-to-east latency | at most 6 cycles | 6 | bench workload |
| outline | about 2.5:1 | 2,507.00 x 1,082.56 um core, 2.32:1 | r14 |
| utilization, base | 43% at most | 42.77% | r14 |
| utilization, cut | 48% at most | 47.82%, strip of 13 rows (35.36 um) | r15 |
| kept edges in the cut | unchanged coordinates | west, north and east unchanged and south raised in order (power-grid databases); final databases open | r09 |
| signal layers | met1 to met4 | met1 to met4 (checked on the placed design) | r14, r15 |
| static IR drop per rail, SRAMs at 4 mW | 3% | not yet measured | - |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,367 at 24 lags (6526f69) | r10 |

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
