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
red band along the bottom edge (r38).*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**, and release 1.0 has not been made. The
latest sign-off of both levels is r37 (`make signoff` of d3eb14b over
r33's routed databases, a resumed run, not one begun empty;
[runs/r37_eco_round.rst](runs/r37_eco_round.rst)). Every run and its
figures are listed in [runs/README.rst](runs/README.rst).

r37 took r33's routed databases (the stages of a `make signoff` begun
empty at 658b794, [runs/r33_closure.rst](runs/r33_closure.rst)) through a
new ECO round (c296981) and `make signoff`. The round's repair now uses an
estimate calibrated on r33's extraction, buffers a net's far loads apart
from its near ones, gives clock nets over their slew limit a buffer of
their own and repairs antennas once, in its last pass. It took the base's
clock-net slew misses from 29 to 0, but in neither revision did its passes
converge: each pass's reroutes detoured other nets in rows that are full
(the cut's rows under banks 2 and 3, at 82% of their row area against the
base's 44%, and the base's bank channel). After r30, r33 and r37 missed
with three different repairs, the round ends with its last finished
database and its verdict, `make signoff` fails its own ECO step on the
verdict, and sign-off judges the database (`xcor` SIGNOFF OPEN, every miss pending; `xcor_cut` SIGNOFF FAIL, on
clock slew at tt, which r30 had passed; `make signoff` ended with 10 steps
passed and 3 failed: both ECO verdicts and `xcor_cut`).

The cause is taken to placement: density screens on the cut's rows under
banks 2 and 3 (r38) and on the base's bank channel (r39), where r33's base
spent the last 90 minutes of its detailed route on markers in one tile,
both with 0 overflow at global route, are on main for the next run begun
empty. A run begun empty of r37's flow would take about 7 hours (r33's
3 h 49 min to the routed base, r37's 1 h 49 min base ECO round and about
35 minutes of final views and sign-off), more than a session allows, so
no views are committed from r37.

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs), line and branch
  coverage (99.7% and 98.9%), mutants (30 of 30, and 18 of 20 in control
  logic), and the workload's lag-product rate of 24.000 per cycle over the
  sustained window (bench run of branch bench-window);
- global routing with no overflow and no congested edge in both revisions
  (r23 to r33, and the screens of r38 and r39); the stage stops on any;
- setup and hold at sign-off on both levels in r37: base +0.381 and
  +0.026 ns, cut +0.341 and +0.055 ns;
- both revisions routed and through the ECO round to GDS in r37, with DRC,
  LVS, antenna (0 nets), routing (0 router markers), IR drop, power,
  gate-level simulation, equivalence, the RTL-to-netlist comparison,
  crossings, the frozen netlist, placement, macros, the grid, constraints
  and exceptions passing on both levels, and port skew on both (0.328 and
  0.405 ns at ss);
- the project's own checks in `make signoff` (r37): the kept-edge comparison
  between the final databases, the LEF pin comparison with its bad case,
  the floorplan check on both final databases, and the scan-shift and
  four-state checks on both final netlists with their bad inputs;
- the hand-off views of both revisions (`make views`: GDS, abstract LEF,
  Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode),
  byte-identical when rebuilt from the same database, and the LEF pin
  comparison (7 of 7 on r30's databases, with its bad case);
- a clean-clone `.ci/run` with an empty home folder (10 passed, 0 failed at
  91f7047).

Open (the sign-off items stand in `signoff/pending` with their figures):

- clock slew at tt on the base: 24 of 6,763 clock pins over 150 ps in
  r37, the worst 732.5 ps on a lag group 1 register (19 and 493.4 ps in
  r30). Three different attempts have missed it: far-sink buffers (r26),
  leaf buffers beside their sinks (r28) and gates beside their sinks (r31,
  which the tree builder undid, r35);
- clock slew at tt on the cut: 9 pins over, the worst 162.66 ps, new in
  r37 (r30 passed at 141.31 ps); its ECO round rerouted and buffered clock
  nets, and the cause is not yet diagnosed;
- slew and capacitance (electrical): base 88 slew and 6 capacitance pins,
  cut 53 and 0, in r37 (r30: 54 and 3, 91 and 3). r30, r33 and r37 missed
  with three different ECO repairs, since each pass's reroutes detour other
  nets in full rows (the cut's rows under banks 2 and 3, the base's bank
  channel). The ECO round's own verdict is a failed step of `make signoff`
  in both revisions;
- the density screens of r38 and r39, on main, are judged at global route
  only: the next run begun empty routes them;
- run time: a run begun empty of r37's flow would take about 7 hours,
  more than a session allows. The base's detailed route spent its last
  90 minutes in one tile of the bank channel (r39), and its ECO round took
  1 h 49 min; the screens aim at both;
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
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off: base +0.381 ns, cut +0.341 ns | r37 |
| hold at ff, 50 ps uncertainty | met | sign-off (worst corner): base +0.026 ns, cut +0.055 ns | r37 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r37 |
| clock slew at tt | 150 ps | base 732.5 ps, 24 of 6,763 pins over; cut 162.66 ps, 9 over; port skew at ss: base 0.328 ns, cut 0.405 ns against 0.5 | r37 |
| slew at ss | 0.75 ns (the SDC's) | base 88 pins over, worst 3.671 ns; cut 53 over, worst 1.632 ns | r37 |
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
| DRC, LVS, antenna | clean | both revisions: DRC, LVS, antenna (0 nets) and routing (0 router markers) pass | r37 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.349% (6.29 mV); cut 0.377% | r37 |
| power, workload at tt | - | base 93.58 mW, cut 93.14 mW | r37 |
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
