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
latest sign-off of the cut revision is r47 and of the base revision r46
([runs/r47_cut_open_base_route_stopped.rst](runs/r47_cut_open_base_route_stopped.rst),
[runs/r46_base_routed_round_resumed.rst](runs/r46_base_routed_round_resumed.rst)).
r47 is `make signoff` begun empty of bdac37a, into whose clone the ECO
and final-view scripts of main up to 95d336c were pulled before either
ECO stage began; r46 is `make signoff` begun empty of 5272433 whose base
ECO round was started again three times with later scripts. Neither is a
run of one commit. Every run and its figures are listed in
[runs/README.rst](runs/README.rst).

- `xcor_cut`: SIGNOFF OPEN in r47. All 30 checks that ran passed; only
  `rebuilt` is open, since no views are committed. Setup +0.364 ns, hold
  +0.077 ns, port skew 0.276 ns at ss, clock slew at tt 115.66 ps.
- `xcor`: SIGNOFF FAIL in r46, 27 checks passed. Three checks miss, each
  by a little, and `rebuilt` is open:
  - slack: hold at ff -0.0007 ns on one input port path (`dm_data[30]`);
  - clocks: clock slew at tt 155.44 ps on one pin (`u_bank_3/done`);
  - electrical: 4 pins at 0.7553 ns on one net, against 0.75.
- In r47 the base's detailed route did not converge: 3 markers on one
  spot from its thirty-ninth iteration, at the east mouth of the delay
  macros' channel, where the placer fills a 50 um square to 93% cells. It
  was stopped in its fifty-third iteration, so the base has no r47
  sign-off. r46's route cleared the same spot at its twentieth iteration.

The changes made for the base's three r46 misses are in main and not yet
judged at sign-off: 85ae0b9 gives `u_bank_3/done` a leaf buffer of its
own (0 pins over 150 ps at the tree stage on r46's placements); 715227a
repairs once more after RSZ-0074 and lets a held cell that the repair
resizes again stand; c5ec546 reads the extraction before the SDC in the
ECO round, so that its port budgets count from sign-off's register (r46's
round read the missed hold path 154 ps too well). For the route, 95d336c
lets the ECO round route again the nets of a route stage's last markers,
and 117ae19 holds that window to 60%: with it the base routed with 0
markers in 14 iterations and 56 min (r49, a trial of the base alone; record
[runs/r48_base_mouth_screen.rst](runs/r48_base_mouth_screen.rst)). r48, the
same screen with the tree and global-route stages reading the SDC after a
wire estimate, routed in 1 h 08, and its ECO round ended clean on its fourth
extraction (setup +0.198 ns, hold +0.080 ns, no slew miss on data or
clock nets). Neither went to sign-off.

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs), line and branch
  coverage (99.7% and 98.9%), mutants (30 of 30, and 18 of 20 in control
  logic), and the workload's lag-product rate of 24.000 per cycle over the
  sustained window (r46, and the bench run of branch bench-window);
- global routing with no overflow and no congested edge in both revisions
  (r23 to r33, r38 to r40, r43, r46); the stage stops on any;
- detailed routing of both revisions with 0 router markers (r46: base
  1 h 23, cut 1 h 26; r47: cut 1 h 07);
- the cut at sign-off (r47): every check but `rebuilt`, among them setup
  +0.364 ns and hold +0.077 ns, port skew 0.276 ns, clock slew at tt
  115.66 ps, electrical (0 slew, capacitance or fanout pins over), DRC,
  LVS, antenna, IR drop (0.384%), power, gate-level simulation,
  equivalence, crossings and the frozen netlist;
- the base at sign-off (r46): every check but slack (hold), clocks,
  electrical and `rebuilt`, among them setup +0.604 ns, port skew
  0.373 ns, DRC, LVS, antenna, the grid, routing and IR drop (0.353%);
- the project's own checks on r46's final databases: the floorplan check
  of both, the cut's ECO verdict, scan shift and four-state with their bad
  inputs, the kept-edge comparison (6 of 6) and the LEF pin comparison with
  its bad case; on r47's cut, its ECO verdict (clean at the third pass),
  its final-database check, and scan shift and four-state with their bad
  inputs;
- the hand-off views of both revisions (`make views`: GDS, abstract LEF,
  Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode),
  built in r46, each corner's timing view in a session of its own;
- a clean-clone `.ci/run` with an empty home folder (10 passed, 0 failed at
  5ad3b5c, a5aa5e6 and the landing commit).

Open (the sign-off items stand in `signoff/pending` with their figures):

- the base's hold at ff: -0.0007 ns at one of 13,865 endpoints, the input
  port path `dm_data[30]` to `u_model_port/word[30]` (r46; r40 +0.062 ns).
  The ECO round read its SDC before its extraction, so the register that
  the port budgets count from was picked on a tree with no wire delay: the
  fast corner's input delays counted from 1.6247 ns of early clock arrival
  instead of 1.4711 ns, and the round read this path at +0.1526 ns and
  left it alone. c5ec546 reads the parasitics first; the same database
  then reads -0.0010 ns. Not yet judged at sign-off;
- the base's clock slew at tt: 155.44 ps at `u_bank_3/done` (r46; r40
  449.92 ps on 2 pins). 85ae0b9 is judged to fix it at the tree stage,
  not yet routed; three different attempts missed this check before (r26,
  r28, r31);
- the base's slew at ss (electrical): 4 pins at 0.7553 ns on the net of
  lag group 0's cell 5 gate `_0914_` (r46). The ECO round resized the gate
  for that slew, the legalization took it 26.8 um away, and it was held at
  its old size; the repair after the legalization stopped on RSZ-0074
  (a short net, `u_delay_nco/_1429_`, whose global route from the routed
  guides misses a load) and went on with repair_timing alone, which
  resized the gate again, and it was put back with no repair after it.
  715227a repairs once more on a fresh estimate after RSZ-0074 and lets
  such a cell stand where the legalization puts it; on r46's third-pass
  input the repair then went through and the gate stands as o21ai_2. Not
  yet judged at sign-off. r30, r33 and r37 missed this check with three
  different ECO repairs;
- the base's detailed route in r47: 3 markers on met1 between
  `u_interpolator/_1296_` and `_1681_` from its thirty-ninth iteration to
  its fifty-third, where it was stopped after 3 h 29 min. 117ae19's screen
  routed the base in 56 min in the trial r49, and 95d336c lets the ECO
  round finish a route that ends with a few markers; neither has been to
  sign-off;
- the base's ECO round is not clean in r46 (its fourth extraction: the
  same 4 pins), so `make signoff`'s own ECO step fails for the base;
- release 1.0 and its views: the Liberty, LEF and SDC views are committed
  from a complete run of main's flow and then rebuilt by the release
  commit's own `make signoff` begun empty (`rebuilt` stands in
  `signoff/pending` until then). r46's views are not committed, since the
  tree stage changed after it;
- the tree-stage changes 85ae0b9 and 5e4f2a5 (a far register's own leaf
  buffer, a branch buffer's loads split by 2-means) are judged at the
  tree stage only;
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
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off: base +0.604 ns (r46), cut +0.364 ns (r47) | r46, r47 |
| hold at ff, 50 ps uncertainty | met | sign-off (worst corner): base -0.0007 ns at 1 of 13,865 endpoints (`dm_data[30]`) (r46), cut +0.077 ns (r47) | r46, r47 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r46, r47 |
| clock slew at tt | 150 ps | base 155.44 ps, 1 of 6,763 pins over (`u_bank_3/done`) (r46); cut 115.66 ps, 0 over (r47); port skew at ss against 0.5: base 0.373 ns (r46), cut 0.276 ns (r47), 0 port registers over in either | r46, r47 |
| slew at ss | 0.75 ns (the SDC's) | base 4 pins over, all 0.7553 ns on one net, 0 capacitance pins (r46); cut 0 over, worst 0.592 ns, 0 capacitance pins (r47) | r46, r47 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of 802 flops each, 1 on ring_clk of 347); shift simulation passes on both final netlists (9 of 9 chains each) | r30 |
| throughput | 1 pair per cycle | 1.0 | bench workload |
| lag products | at least 24 per cycle | 24.000 over the sustained window (23.119 over the whole run) | bench run of branch bench-window |
| west-to-east latency | at most 6 cycles | 6 | bench workload |
| outline | about 2.5:1 | 2,502.40 x 1,082.56 um core, 2.31:1 | r30 |
| die area | at most 2,746,300 um2 (base), 2,657,500 um2 (cut) | 2,746,286 um2 (2,511.60 x 1,093.44 um) and 2,657,474 um2 (2,511.60 x 1,058.08 um) | r30 |
| utilization, base | 43% at most | 42.91% | r30 |
| utilization, cut | 48% at most | 47.99%, strip of 13 rows (35.36 um) | r30 |
| kept edges in the cut | unchanged coordinates | 6 of 6 checks pass on the final databases: 97 west, 34 north and 129 east pin shapes unchanged, the outline kept but for the south edge, and its 40 pins raised by exactly the strip (35.36 um) in the same order | r30, r46 |
| signal layers | met1 to met4 | met1 to met4 | r30 |
| global route | no overflow | overflow 0 and 0 congested edges in both revisions, before and after the stage's repair | r23, r25, r29, r33, r40, r43, r46 |
| DRC, LVS, antenna | clean | both revisions: DRC (0 markers), LVS, antenna (0 nets) and routing pass (base r46, cut r47) | r46, r47 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.353% (6.36 mV) (r46), cut 0.384% (6.91 mV) (r47) | r46, r47 |
| power, workload at tt | - | base 92.66 mW (r46), cut 93.01 mW (r47) | r46, r47 |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,840 at 24 lags (0b1ca52); 59,205 placed in the final base with taps, diodes, tree and repair | r30 |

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
