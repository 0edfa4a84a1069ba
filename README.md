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
of an unrouted database of the r07 trial.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**. The RTL, specification, model and testbench
are complete, and the flow scripts run from synthesis to GDS for both
revisions, but no routed database has been completed yet. Every run and its
figures are listed in [runs/README.rst](runs/README.rst).

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (50,754 cells; no legal lag count reaches the planned
  36,000, see the plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs), line and branch
  coverage (98.8% and 98.0%), mutants (30 of 30, and 16 of 20 in control
  logic) and gate-level simulation of the synthesized netlist (12 runs from
  random and all-ones starts);
- both revisions placed on the designed floorplan within the pre-route
  timing target, utilization 42.84% (base) and 47.88% (cut);
- the scan-shift, four-state and floorplan checks, each shown to fail on a
  planted fault.

Open (the sign-off items stand in `signoff/pending` with their figures):

- sign-off of the routed revisions (`make signoff`), which has not yet
  completed a whole run;
- the edge comparison on the final databases. It first failed on two base
  supply pins inside the cut strip; the grid script now gives those straps
  no pins, and the comparison passes on the power-grid databases, but the
  routed databases of the corrected flow are not built yet;
- RTL freeze, which waits for the first whole sign-off run. The last RTL
  change (6526f69) took the delay load off the worst placed path; the
  placement and routing figures below predate it;
- routability: detailed routing of r08 had not converged (32,519 violations
  after three passes in the base, mostly met1 shorts in the dense middle
  region);
- one control mutant (clipping of a loaded delay above 4,080 samples) that
  no case exercises yet.

## Targets and measured results

Figures name the run in [runs/README.rst](runs/README.rst) that produced them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | placed: base +0.030 ns, cut -0.070 ns WNS (pre-route target -0.67 ns); routed: open | r06 |
| hold at ff, 50 ps uncertainty | met | after the tree +0.10 ns (trial) | r07 |
| register-ring clock | 12.5 MHz, asynchronous | constrained and bounded; routed timing open | r06 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of about 798 flops, 1 on ring_clk of 347), shift simulation passes | ci |
| throughput | 1 pair per cycle | 1.0 | bench workload |
| west-to-east latency | at most 6 cycles | 6 | bench workload |
| outline | about 2.5:1 | 2,507.00 x 1,082.56 um core, 2.32:1 | r06 |
| utilization, base | 43% at most | 42.84% | r06 |
| utilization, cut | 48% at most | 47.88%, strip of 13 rows (35.36 um) | r06 |
| kept edges in the cut | unchanged coordinates | after the grid fix, west, north and east unchanged and south raised in order (power-grid databases); final databases open | r09 |
| signal layers | met1 to met4 | met1 to met4 (checked on the placed design) | r06 |
| static IR drop per rail, SRAMs at 4 mW | 3% | not yet measured | - |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,754 at 24 lags | r03 |

## Building and testing

The project needs the installed tools OpenROAD, OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys, Verilator, Icarus Verilog, KLayout, Magic, Netgen,
Python 3 and the `signoff` command, which is the project's sign-off, and the
sky130A PDK with its SRAM macros under `PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks and the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis, scan and placement of the base revision through global placement with its constraint and supply checks, `signoff run --early` on both levels, and the floorplan, scan and four-state checks with their bad inputs |
| `make place` | synthesis, scan, floorplan, power grid and placement of both revisions |
| `make final` | clock tree, routing, the ECO round and the final views of both revisions |
| `make signoff` | everything from a clean checkout to GDS for both revisions, then `signoff run` on `xcor` and `xcor_cut` and the project's own checks |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

Results of long runs live under `build/`, which is meant to be a link to a
cache folder. Every stage restarts when the content of its inputs changes.
