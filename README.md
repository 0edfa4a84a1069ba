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

![final placement of the base and cut revisions, r37](runs/placement_r37.png)

*Final placement of r37, base revision above and cut revision below, drawn
by scripts/placement_picture.py (`make placement-picture RUN=r37`) from the
final databases. Cells are coloured by top-level unit. The delay macros
stand west and the banks east, with the lag array, tracker and
sub-integration table in the middle region. The cut loses a strip of 13 rows
(35.36 um) along its south edge; its rows under banks 2 and 3 are the full
red band along the bottom edge (r38). r43 built only the cut's final
database, so the picture stays r37's.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
latest sign-off of the cut is r43 and of the base r40; r43 is a run of
one commit (1e9cf5a) begun empty, r40 is not. Every run and its figures
are listed in [runs/README.rst](runs/README.rst).

r43 ([runs/r43_r44_cut_round_clean.rst](runs/r43_r44_cut_round_clean.rst))
is `make signoff` begun empty of 1e9cf5a, which gives every tie load a tie
cell of its own before placement and runs the tree stage of fd7f2f5 and
the ECO round of 7016421 from an empty build folder for the first time.
The routed cut had 20 data-net slew pins where r33 and r40 had 156, and
its ECO round ended clean at its third pass, the first clean round of
either revision. `xcor_cut` then passed every check but two: clocks, on
port skew (0.778 ns at ss against 0.5; clock slew at tt passes at
111.67 ps), and the committed views, which do not exist yet. Its
electrical check reports a failure only because its pending row, now
removed, was still listed. The base's detailed route did not converge
(649 router markers at its seventeenth iteration, 1,836 at its
eighteenth), and the run was stopped there, so r43 has no base sign-off.

The cut's port skew came from one level-5 clock buffer that the tree
builder had left west of bank 0 while its loads stood at the east edge:
the ECO round buffered that 1,100 um net for its slew, and the 45
registers on the readout's four leaves came one buffer late. 03b7c95 moves such branch buffers
between their parent and their loads; judged at the tree stage on r43's
placements (r44) it leaves no clock net over 0.75 ns at ss in either
revision (1 and 2 before) and the cut's worst port register at +0.428 ns.
6c00025 upsizes a gate that two antenna diode rounds leave over its
ratio, which cleared r40's one antenna net on its final database. Neither
has been routed in a run.

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs), line and branch
  coverage (99.7% and 98.9%), mutants (30 of 30, and 18 of 20 in control
  logic), and the workload's lag-product rate of 24.000 per cycle over the
  sustained window (r43, and the bench run of branch bench-window);
- global routing with no overflow and no congested edge in both revisions
  (r23 to r33, r38 to r40, r43); the stage stops on any;
- setup and hold at sign-off: cut +0.395 and +0.056 ns (r43), base +0.163
  and +0.062 ns (r40); port skew of the base 0.369 ns at ss (r40);
- the cut from an empty build folder to GDS in one run of one commit
  (r43): its ECO round clean, and electrical (0 slew and 0 capacitance
  pins over), clock slew at tt (111.67 ps), DRC, LVS, antenna, routing,
  IR drop (0.383%), power, gate-level simulation, equivalence, the
  RTL-to-netlist comparison, crossings, the frozen netlist, placement,
  macros, the grid, slack, constraints and exceptions passing; in r40's
  base, all of these but electrical, clocks, grid, routing, DRC, LVS,
  antenna and IR;
- the project's own checks: the ECO step, the floorplan check on the
  final database, and the scan-shift and four-state checks with their bad
  inputs (cut, r43; base, r40); the kept-edge comparison and the LEF pin
  comparison with its bad case on both final databases (r37);
- the hand-off views of both revisions (`make views`: GDS, abstract LEF,
  Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode),
  byte-identical when rebuilt from the same database, and the LEF pin
  comparison (7 of 7 on r30's databases, with its bad case);
- a clean-clone `.ci/run` with an empty home folder (10 passed, 0 failed at
  6ebde66).

Open (the sign-off items stand in `signoff/pending` with their figures):

- port skew of the cut: 0.778 ns at ss against 0.5 in r43, 9 port
  registers over (0.405 ns in r37). Cause: a level-5 clock buffer west of
  bank 0 drove the readout's leaves at the east edge over 1,100 um, and
  the ECO round's buffer on that net made the readout one buffer late.
  03b7c95 moves such buffers at the tree stage (r44, judged only). Earlier
  cut misses of the same limit: r25 (0.556 ns) and r31 (0.525 ns);
- clock slew at tt on the base: 2 of 6,763 clock pins over 150 ps in r40,
  the worst 449.92 ps on `u_bank_1/done` (24 pins and 732.5 ps in r37).
  Three different attempts missed it (r26, r28, r31); fd7f2f5's tree stage
  is in r43, which was stopped in the base's detailed route;
- slew at ss on the base (electrical): 3 pins on one tie net in r40; r30,
  r33 and r37 missed with three different ECO repairs. 1e9cf5a gives each
  tie load a tie cell of its own before placement, and with it the cut's
  routed database had 20 data-net pins instead of 156 and its round ended
  clean (r43); the base is not yet through sign-off with it;
- the base's grid, routing, DRC, LVS and IR failures of r40, from the
  round's flipped cells, fixed in 7016421 (the cut of r43 passed all five
  with it); the base not yet rerun;
- one antenna net in r40's base (`net8517` of lag group 1's cell 3, met1
  side-area ratio 454.73 against 400) kept its violation through the
  round's five diode rounds. 6c00025 upsizes such gates from the third
  round on; on r40's final base it cleared the net, not yet in a run;
- the base's detailed route in r43: 649 markers at its seventeenth
  iteration and 1,836 at its eighteenth, far slower than r40's (441 at
  its tenth), with its markers by the north-west corner of bank 0, where
  the global route had placed 111 antenna diodes (r40: 43); why they
  gathered there is not known. The run was stopped there, and the run of
  record still needs both revisions within six hours. 0c21aa9 holds the
  base's middle rows at that corner to 55%; at global route (r45) the
  corner window then holds 38% cells and 46 diodes (67% and 111 before),
  not yet routed in detail;
- a base port register over the limit at the tree stage: `u_bank_0/busy`,
  on bank 0's gated engine tree, judged +0.585 ns at ss in r43 and
  +0.558 ns with 03b7c95 (r44); sign-off has not measured it yet;
- release 1.0 and its views: the Liberty, LEF and SDC views are committed
  from a complete run of main's flow and then rebuilt by the release
  commit's own `make signoff` begun empty (`rebuilt` stands in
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
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off: base +0.163 ns (r40), cut +0.395 ns (r43) | r40, r43 |
| hold at ff, 50 ps uncertainty | met | sign-off (worst corner): base +0.062 ns (r40), cut +0.056 ns (r43) | r40, r43 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r43 (cut), r40 (base) |
| clock slew at tt | 150 ps | base 449.92 ps, 2 of 6,763 pins over (r40); cut 111.67 ps, 0 over (r43); port skew at ss against 0.5: base 0.369 ns (r40), cut 0.778 ns, 9 port registers over (r43) | r40, r43 |
| slew at ss | 0.75 ns (the SDC's) | base 3 pins over, worst 1.435 ns, 0 capacitance pins (r40); cut 0 over, worst 0.595 ns, 0 capacitance pins (r43) | r40, r43 |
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
| global route | no overflow | overflow 0 and 0 congested edges in both revisions, before and after the stage's repair | r23, r25, r29, r33, r40, r43 |
| DRC, LVS, antenna | clean | cut: DRC, LVS, antenna (0 nets) and routing pass (r43); base: 108 DRC markers, 2 LVS opens and 2 shorts, 1 VDD to VSS short, all at five flipped ECO cells, and 1 antenna net (r40; r37 passed) | r43, r40 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.349% (6.29 mV, r37), not measured in r40 (grid in pieces); cut 0.383% (6.90 mV, r43) | r37, r43 |
| power, workload at tt | - | base 92.50 mW (r40; 93.58 in r37), cut 93.02 mW (r43) | r40, r43 |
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
