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

![final placement of the base and cut revisions, r30](runs/placement_r30.png)

*Final placement of r30, base revision above and cut revision below, drawn
by scripts/placement_picture.py (`make placement-picture RUN=r30`) from the
final databases. Cells are coloured by top-level unit. The delay macros
stand west and the banks east, with the lag array, tracker and
sub-integration table in the middle region. The cut loses a strip of 13 rows
(35.36 um) along its south edge.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
latest sign-off of both levels is still r30 (`make signoff` of ce3938d over
r29's stages, not a run begun empty;
[runs/r30_release_eco.rst](runs/r30_release_eco.rst)). Every run and its
figures are listed in [runs/README.rst](runs/README.rst).

r33 is `SIGNOFF_RECORD=1 THREADS=7 make signoff` begun from a clean clone
of 658b794 with an empty build folder and an empty home folder
([runs/r33_closure.rst](runs/r33_closure.rst)). Before its ECO stage
began, the clone was moved forward to 52307bd, whose changes touch no input
of the stages already run. Both revisions were placed, given their trees
and globally routed with no overflow, and routed in detail with 0 router
markers (the base in 3 h 16 min). The cut's ECO round stopped on DRT-1231
in an antenna round of its second pass, so `make signoff` ended with the
flow failed, without final views or sign-off. With 6624138 both ECO
stages were started again in the same clone from the routed databases
(outside `make signoff`). Their antenna rounds ran without DRT-1231, but
the passes did not converge: the cut's second and third passes each found
about 20 slew misses on data nets round bank 2 again. Both were stopped at
landing, before a verdict.

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs), line and branch
  coverage (99.7% and 98.9%), mutants (30 of 30, and 18 of 20 in control
  logic), and the workload's lag-product rate of 24.000 per cycle over the
  sustained window (bench run of branch bench-window);
- global routing with no overflow and no congested edge in both revisions
  (r23 to r33); the stage now stops on any;
- setup and hold at sign-off on both levels in r30: base +0.351 and
  +0.045 ns, cut +0.381 and +0.096 ns;
- both revisions routed and through the ECO round to GDS in r30, with DRC
  (236 rules, 0 markers), LVS, antenna (0 nets), routing (0 router
  markers), IR drop, power, gate-level simulation, equivalence, the
  RTL-to-netlist comparison, crossings, the frozen netlist, placement,
  macros, the grid, constraints and exceptions passing on both levels;
  port skew on both (0.427 and 0.415 ns at ss) and the cut's clock slew at
  tt (141.31 ps);
- the project's own checks in `make signoff` (r30): the kept-edge
  comparison between the final databases (6 of 6), the floorplan check on
  both final databases, and the scan-shift and four-state checks on both
  final netlists with their bad inputs;
- the hand-off views of both revisions (`make views`: GDS, abstract LEF,
  Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode),
  byte-identical when rebuilt from the same database, and the LEF pin
  comparison (7 of 7 on r30's databases, with its bad case);
- a clean-clone `.ci/run` with an empty home folder (10 passed, 0 failed at
  91f7047).

Open (the sign-off items stand in `signoff/pending` with their figures):

- clock slew at tt on the base: 19 of 6,763 clock pins over 150 ps in r30,
  the worst 493.4 ps on a lag group 1 register. Three different attempts
  have missed it: far-sink buffers (r26, not taken, port registers 1.21 ns
  from the mean), leaf buffers beside their sinks (r28, on main, 80 to 10
  pins on the tree stage's estimate and 19 at sign-off), and gates beside
  their sinks (r31, which the tree builder undid, r35). The tree-stage judge
  of r35 puts a split of the leaves that span a macro at 2 pins, with the
  cut's port skew at risk, and it has not been routed;
- slew and capacitance (electrical) on both levels: 54 (base) and 91 (cut)
  pins over the 0.75 ns slew limit at ss in r30, on 7 and 10 nets, and 3
  SRAM read-data outputs over their capacitance limit on each. The ECO
  round now buffers macro outputs (b06bfb9), repairs in passes on its own
  extraction and buffers any data net that still extracts over its limit
  halfway (r36 took r30's cut to 0 data-net misses on the round's own
  timer). The clock nets among them (bank 3's engine net, the `clk` trunk,
  lag group leaves) are the tree's, and only the trunk has had a fix (the
  spine repeater, not yet through sign-off);
- the ECO round's passes do not yet converge: in r33 the cut's second and
  third passes each found about 20 data-net slew misses round bank 2 again,
  some on the nets of earlier halfway buffers, and the stage fails if they
  remain after the third pass. The DRT-1231 stop in its antenna rounds is
  fixed (6624138), and the rounds ran without it in three passes;
- a `make signoff` begun empty has not reached sign-off since r25. In r33
  the base's detailed route alone took 3 h 16 min, about an hour of it in
  iterations that held 5 to 15 markers, which the ECO round's own route
  would clear. Capping the detailed route's iterations is the next cut in
  run time, so that a whole run fits in a session;
- release 1.0 and its views: the Liberty, LEF and SDC views are committed
  from a run's own build and then rebuilt by the release commit's own
  `make signoff`, so a complete run has to come first (`rebuilt` stands in
  `signoff/pending` until then);
- two control mutants: the tracker's window bound, which is equivalent, and
  the status snapshot, which no port-level test can catch (reasons in
  doc/verification.rst).

The branch `cts-far-sinks` (r26) is not taken: its far-sink buffers took
the base's port registers to 1.21 ns from the mean arrival (r28).

RTL freeze is declared at 0b1ca52, the commit that registers the NCO's step
of the next pair. No report of these runs calls for an RTL change: the
misses are in the clock tree and in the repair of long nets. From here on
an RTL change needs a reason from a report, a review finding or a failing
test, recorded with the change, and coverage stays in the landing checks.

## Known items

The frozen RTL keeps these, and release 1.0 ships with them. Each goes with
the next RTL change, which needs a reason of its own
([doc/plan.rst](doc/plan.rst), Known items).

- `xcor_delay_nco`'s inputs `record_at_high` and `record_at_low` are unused
  since 6526f69 and carry a Verilator lint waiver. They are to be removed at
  the next RTL change.
- The sub-integration table takes about 7,500 cells of flops, while at 24
  lags each bank has 64 spare words. It is the first area-recovery
  candidate after release 1.0.

## Targets and measured results

Figures name the run in [runs/README.rst](runs/README.rst) that produced them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off: base +0.351 ns, cut +0.381 ns; routed before the ECO round: base -0.272 ns, cut -0.362 ns | r30 |
| hold at ff, 50 ps uncertainty | met | sign-off (worst corner): base +0.045 ns, cut +0.096 ns | r30 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r30 |
| clock slew at tt | 150 ps | base 493.4 ps, 19 of 6,763 pins over; cut 141.31 ps, none over; port skew at ss: base 0.427 ns, cut 0.415 ns against 0.5 | r30 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of 802 flops each, 1 on ring_clk of 347); shift simulation passes on both final netlists (9 of 9 chains each) | r30 |
| throughput | 1 pair per cycle | 1.0 | bench workload |
| lag products | at least 24 per cycle | 24.000 over the sustained window (23.119 over the whole run) | bench run of branch bench-window |
| west-to-east latency | at most 6 cycles | 6 | bench workload |
| outline | about 2.5:1 | 2,502.40 x 1,082.56 um core, 2.31:1 | r30 |
| die area | at most 2,746,300 um2 (base), 2,657,500 um2 (cut) | 2,746,286 um2 (2,511.60 x 1,093.44 um) and 2,657,474 um2 (2,511.60 x 1,058.08 um) | r30 |
| utilization, base | 43% at most | 42.91% | r30 |
| utilization, cut | 48% at most | 47.99%, strip of 13 rows (35.36 um) | r30 |
| kept edges in the cut | unchanged coordinates | 6 of 6 checks pass on the final databases: 97 west, 34 north and 129 east pin shapes unchanged, the outline kept but for the south edge, and its 40 pins raised by exactly the strip (35.36 um) in the same order | r30 |
| signal layers | met1 to met4 | met1 to met4 | r30 |
| global route | no overflow | overflow 0 and 0 congested edges in both revisions, before and after the stage's repair | r23, r25, r29, r33 |
| DRC, LVS, antenna | clean | both revisions: 0 DRC markers (236 rules), LVS matches (0 opens, 0 shorts), 0 nets over the antenna ratio, 0 router markers | r30 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.348% (6.26 mV); cut 0.376% (6.77 mV) | r30 |
| power, workload at tt | - | base 93.27 mW, cut 92.78 mW | r30 |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,840 at 24 lags (0b1ca52); 59,205 placed in the final base with taps, diodes, tree and repair | r30 |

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
| `make views` | the final views of both revisions (GDS, abstract LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode) and the comparison of the two LEFs' pins |
| `make views-commit RUN=<run>` | copies the Liberty, LEF and SDC views of both revisions into `views/`, after the run of record |
| `make signoff` | everything from a clean checkout to GDS for both revisions, then `signoff run` on `xcor` and `xcor_cut` and the project's own checks |
| `make pin-tables RUN=r30` | rewrites the pin tables of the integration notes (`doc/pins_base.rst`, `doc/pins_cut.rst`) from the final databases, naming the run that built them |
| `make placement-picture RUN=r30` | draws the placement picture of both revisions (`runs/placement_r30.png`) from the final databases |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

Results of long runs live under `build/`, which is meant to be a link to a
cache folder. Every stage restarts when the content of its inputs changes.
