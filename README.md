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

![final placement of the base and cut revisions, r46](runs/placement_r46.png)

*Final placement of r46, base revision above and cut revision below, drawn
by scripts/placement_picture.py (`make placement-picture RUN=r46`) from the
final databases. Cells are coloured by top-level unit. The delay macros
stand west and the banks east, with the lag array, tracker and
sub-integration table in the middle region. The cut loses a strip of 13 rows
(35.36 um) along its south edge, which the tone-extraction block takes.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
latest sign-off run of one commit is r50, `make signoff` begun empty of
9edc383 ([runs/r50_base_slack_and_clocks_met.rst](runs/r50_base_slack_and_clocks_met.rst)),
and the base's last misses were closed in the trial r52 (below). The views
are committed from r52's base and r50's cut (9b5a1de), and `signoff/pending`
is empty: the next `make signoff` begun empty of main is the release
candidate, and must pass every check on both levels, `rebuilt` included.
Every run and its figures are listed in [runs/README.rst](runs/README.rst).

- `xcor_cut`: SIGNOFF OPEN in r50. All 30 checks that ran passed; only
  `rebuilt` was open, since 9edc383 held no views. Setup +0.364 ns, hold
  +0.077 ns, port skew 0.276 ns at ss, clock slew at tt 115.66 ps. The
  figures equal r47's, since the cut's flow did not change in between.
- `xcor`: SIGNOFF FAIL in r50. Setup (+0.820 ns), hold (+0.060 ns) and
  clocks (port skew 0.312 ns, clock slew at tt 105.52 ps) now pass, so r46's
  hold and clock-slew misses are closed. Electrical misses with 10 pins over
  the 0.75 ns slew limit at ss on two nets, and `rebuilt` is open:
  - `sum_i[2]` of lag group 2's cell 4, 5 pins at 1.192 ns: a flop whose
    route detoured, and which the ECO round sized up twice and put back
    twice after the legalization took it 87.1 um away;
  - lag group 3's dump branch, 5 leaf-buffer inputs at 0.757 to 0.803 ns:
    16 leaves round bank 3 on one branch buffer, which the ECO round's one
    buffer at the leaves' centre (on the bank) could not mend.

d32dc1b addresses both at their causes. The tree stage gives a branch net
that its estimate puts over the slew limit a level of buffers, one for each
group of loads, and the cut's stage is unchanged by it. The ECO round
groups a clock net's far loads, each group on a buffer at one of its own
loads, and buffers a near-load data net beside its driver when a second
pass finds it over the limit again. Two trials of the base alone, from
r50's placement, judge it ([runs/r51_r52_base_electrical.rst](runs/r51_r52_base_electrical.rst)):

- r51, the ECO round's changes alone on r50's routed base: electrical and
  clocks passed at sign-off, and hold missed by 0.55 ps at one scan hop;
- r52, d32dc1b from the tree stage on: every design check of `xcor`
  passed at sign-off (setup +0.928 ns, hold +0.073 ns, port skew 0.367 ns,
  clock slew at tt 110.08 ps, 0 slew pins over at ss, worst 0.631 ns), and
  its ECO round was clean at the fourth extraction. Only `rebuilt` was
  open, and the pending rows of its commit no longer covered a miss.

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs), line and branch
  coverage (99.7% and 98.9%), mutants (30 of 30, and 18 of 20 in control
  logic), and the workload's lag-product rate of 24.000 per cycle over the
  sustained window (r50, and the bench run of branch bench-window);
- global routing with no overflow and no congested edge in both revisions
  (r23 to r33, r38 to r40, r43, r46, r50); the stage stops on any;
- detailed routing of both revisions with 0 router markers (r50: base
  1 h 03, cut 1 h 21);
- the cut at sign-off (r50, as r47): every check but `rebuilt`, among them
  setup +0.364 ns and hold +0.077 ns, port skew 0.276 ns, clock slew at tt
  115.66 ps, electrical (0 slew, capacitance or fanout pins over), DRC,
  LVS, antenna, IR drop (0.384%), power, gate-level simulation,
  equivalence, crossings and the frozen netlist;
- the base at sign-off (r50): every check but electrical and `rebuilt`,
  among them setup +0.820 ns, hold +0.060 ns, port skew 0.312 ns, clock
  slew at tt 105.52 ps (0 of 6,763 pins over), DRC, LVS, antenna, the grid,
  routing and IR drop (0.352%);
- the project's own checks on r50's final databases: the cut's ECO verdict
  (clean at the third pass), the final-database check of both, scan shift
  and four-state with their bad inputs, the kept-edge comparison (6 of 6)
  and the LEF pin comparison with its bad case;
- the hand-off views of both revisions (`make views`: GDS, abstract LEF,
  Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode),
  built in r50, each corner's timing view in a session of its own;
- a clean-clone `.ci/run` with an empty home folder (10 passed, 0 failed at
  9edc383; 12 passed, 0 failed at 119f5c9 with the formal checks);
- the formal checks of the status snapshot's crossing and of the tracker's
  window-bound mutant (`make check-formal`), each failing on its bad input
  (`make check-formal-bad`).

Open (`signoff/pending` is empty, since r52 left no design miss):

- a sign-off run of one commit with d32dc1b: r52 closed the base's
  electrical miss as a trial of the base alone from r50's placement, and
  r51 (the ECO changes alone) missed hold by 0.55 ps at a scan hop whose
  hold repair changed nothing (cause not traced);
- release 1.0: the committed views (r52's base, r50's cut) must equal what
  the release commit's own `make signoff` begun empty builds, which no run
  has shown yet;
- two control mutants that `signoff`'s port-level run cannot catch (18 of
  20). `make check-formal` now proves the status snapshot stable across the
  crossing, and the mutated snapshot fails that proof. It also proves the
  tracker's window-bound mutant equivalent while `cfg_lo` holds through each
  update. That no sub-integration starts during an update is the plan's
  tracker budget and is not proved (doc/verification.rst).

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
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off: base +0.820 ns, cut +0.364 ns | r50 |
| hold at ff, 50 ps uncertainty | met | sign-off (worst corner): base +0.060 ns, cut +0.077 ns | r50 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r50 |
| clock slew at tt | 150 ps | base 105.52 ps, cut 115.66 ps, 0 of 6,763 pins over in either; port skew at ss against 0.5: base 0.312 ns, cut 0.276 ns, 0 port registers over in either | r50 |
| slew at ss | 0.75 ns (the SDC's) | base 10 pins over on two nets, worst 1.192 ns (r50), 0 over, worst 0.631 ns (r52, a trial); cut 0 over, worst 0.592 ns (r50); 0 capacitance pins in each | r50, r52 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of 802 flops each, 1 on ring_clk of 347); shift simulation passes on both final netlists (9 of 9 chains each) | r30 |
| throughput | 1 pair per cycle | 1.0 | bench workload |
| lag products | at least 24 per cycle | 24.000 over the sustained window (23.119 over the whole run) | bench run of branch bench-window, r50 |
| west-to-east latency | at most 6 cycles | 6 | bench workload |
| outline | about 2.5:1 | 2,502.40 x 1,082.56 um core, 2.31:1 | r30 |
| die area | at most 2,746,300 um2 (base), 2,657,500 um2 (cut) | 2,746,286 um2 (2,511.60 x 1,093.44 um) and 2,657,474 um2 (2,511.60 x 1,058.08 um) | r30 |
| utilization, base | 43% at most | 42.91% | r30 |
| utilization, cut | 48% at most | 47.99%, strip of 13 rows (35.36 um) | r30 |
| kept edges in the cut | unchanged coordinates | 6 of 6 checks pass on the final databases: 97 west, 34 north and 129 east pin shapes unchanged, the outline kept but for the south edge, and its 40 pins raised by exactly the strip (35.36 um) in the same order | r30, r46, r50 |
| signal layers | met1 to met4 | met1 to met4 | r30 |
| global route | no overflow | overflow 0 and 0 congested edges in both revisions, before and after the stage's repair | r23, r25, r29, r33, r40, r43, r46, r50 |
| DRC, LVS, antenna | clean | both revisions: DRC (0 markers), LVS, antenna (0 nets) and routing pass | r50 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.352% (6.34 mV), cut 0.384% (6.91 mV) | r50 |
| power, workload at tt | - | base 93.01 mW, cut 93.01 mW | r50 |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,840 at 24 lags (0b1ca52); 59,454 placed in the final base and 58,178 in the cut, with taps, diodes, tree and repair | r50 |

## Building and testing

The project needs the installed tools OpenROAD, OpenROAD-flow-scripts
(`FLOW_HOME`), Yosys with its read_slang frontend, SymbiYosys (`sby`) with yices
and z3, Verilator, Icarus Verilog, KLayout, Magic, Netgen, Python 3 and the
`signoff` command, which is the project's sign-off, and the sky130A PDK with
its SRAM macros under `PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the landing checks and the test command: `signoff run --only lock,design,bench,coverage,mutants`, synthesis, scan and placement of the base revision through global placement with its constraint and supply checks, `signoff run --early` on both levels, the formal proofs, and the floorplan, scan and four-state checks, each with its bad inputs |
| `make check-formal` | the formal proofs on the RTL (`tests/formal`): the status snapshot and configuration timing of the crossing, and the tracker against its window-bound mutant, 2 to 3 min; `make check-formal-bad` shows each failing on its bad input |
| `make place` | synthesis, scan, floorplan, power grid and placement of both revisions |
| `make grt` | clock tree and global routing of both revisions, where routing ideas are judged |
| `make final` | clock tree, global and detailed routing, the ECO round and the final views of both revisions |
| `make views` | the final views of both revisions (GDS, abstract LEF, Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode) and the comparison of the two LEFs' pins |
| `make views-commit RUN=<run>` | copies the Liberty, LEF and SDC views of both revisions into `views/`, after the run of record |
| `make signoff` | everything from a clean checkout to GDS for both revisions, then `signoff run` on `xcor` and `xcor_cut` and the project's own checks |
| `make pin-tables RUN=r30` | rewrites the pin tables of the integration notes (`doc/pins_base.rst`, `doc/pins_cut.rst`) from the final databases, naming the run that built them |
| `make placement-picture RUN=r30` | draws the placement picture of both revisions (`runs/placement_r30.png`) from the final databases |
| `make integration-figures RUN=r30` | rewrites the clock and IR tables of the integration notes (`doc/figures_clocks.rst`, `doc/figures_ir.rst`) from sign-off's reports of both levels, naming the run |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

Results of long runs live under `build/`, which is meant to be a link to a
cache folder. Every stage restarts when the content of its inputs changes.
