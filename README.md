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
latest sign-off of the base is r40 and of the cut r37; neither is a run of
one commit begun empty. Every run and its figures are listed in
[runs/README.rst](runs/README.rst).

r40 ([runs/r40_screens_eco.rst](runs/r40_screens_eco.rst)) is
`make signoff` begun empty of a62c5cf, with the density screens of r38 and
r39, whose clone was moved to 926be18 (a new ECO legalization) before its
ECO stages. The screens shortened the base's detailed route from r33's
3 h 16 min to 2 h 00 min (no tail in the bank channel) and took the routed
base's data-net slew pins from 75 to 19; the base's ECO passes then went
19, 0, 0 and 3. The base's sign-off (`xcor` SIGNOFF FAIL) failed grid,
routing, DRC, LVS and IR on five cells that the round had put back on
their rows flipped, and antenna on one net; clocks (2 pins, 449.92 ps) and
electrical (3 pins, all on one tie net) stay open. The cut's round stopped
in its second pass (RSZ-3006), so the cut has no final database in r40.
7016421 fixes two of the round's defects (the orientation of the cells it
puts back, and the hold that stopped the cut), judged on r40's pass inputs
at placement only (r42); the tie net is still open.

Two causes of clock pins over 150 ps at tt were found on r37 and r40 and
fixed in the tree stage (fd7f2f5, r41): registers that share a leaf with
an SRAM clock pin (all nine of the cut's misses in r37), and registers that
the tree builder leaves on branch nets (the base's `u_bank_1/done`, r40's
worst). At the tree stage the judge then counts 0 pins over 150 ps in
both revisions (16 and 6 before); routing has not yet confirmed it.

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs), line and branch
  coverage (99.7% and 98.9%), mutants (30 of 30, and 18 of 20 in control
  logic), and the workload's lag-product rate of 24.000 per cycle over the
  sustained window (bench run of branch bench-window);
- global routing with no overflow and no congested edge in both revisions
  (r23 to r33, r38 to r40); the stage stops on any;
- setup and hold at sign-off: base +0.163 and +0.062 ns (r40), cut +0.341
  and +0.055 ns (r37); port skew 0.369 ns (base, r40) and 0.405 ns (cut,
  r37) at ss;
- the cut through the ECO round to GDS in r37, with DRC, LVS, antenna,
  routing, IR drop, power, gate-level simulation, equivalence, the
  RTL-to-netlist comparison, crossings, the frozen netlist, placement,
  macros, the grid, constraints and exceptions passing; in r40's base, all
  of these but grid, routing, DRC, LVS, antenna and IR;
- the project's own checks: scan shift (9 of 9 chains), four-state and
  the floorplan check on the base's final netlist and database, and the
  scan-shift and four-state checks with their bad inputs (r40); the
  kept-edge comparison and the LEF pin comparison with its bad case on
  both final databases (r37);
- the hand-off views of both revisions (`make views`: GDS, abstract LEF,
  Liberty at ss, tt and ff, netlist, SPEF at each corner, SDC of each mode),
  byte-identical when rebuilt from the same database, and the LEF pin
  comparison (7 of 7 on r30's databases, with its bad case);
- a clean-clone `.ci/run` with an empty home folder (10 passed, 0 failed at
  fd7f2f5).

Open (the sign-off items stand in `signoff/pending` with their figures):

- clock slew at tt on the base: 2 of 6,763 clock pins over 150 ps in r40,
  the worst 449.92 ps on `u_bank_1/done` (24 pins and 732.5 ps in r37).
  Three different attempts missed it (r26, r28, r31); fd7f2f5's tree stage
  (r41) is judged at the tree stage only;
- clock slew at tt on the cut: 9 pins over, the worst 162.66 ps (r37);
  cause found (SRAM clock pins on register leaves), fix in fd7f2f5, not yet
  routed;
- slew at ss (electrical): base 3 pins on one tie net (r40), cut 53 pins
  (r37). r30, r33 and r37 missed with three different ECO repairs; r40's
  round converged on the base's data nets until its antenna rounds loaded
  the tie net, and stopped in the cut. Splitting spread tie nets inside
  the round stopped it (EST-0104); they are to be split before routing;
- the base's grid, routing, DRC, LVS and IR failures of r40, from the
  round's flipped cells, fixed in 7016421 but not yet rerun;
- one antenna net in r40's base (`net8517` of lag group 1's cell 3, met3
  side-area ratio 454.73 against 400) kept its violation through the
  round's five antenna rounds; no fix yet;
- run time: r40 reached the base's final database in 4 h 22 min; the cut's
  round did not finish;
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
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off: base +0.163 ns (r40), cut +0.341 ns (r37) | r40, r37 |
| hold at ff, 50 ps uncertainty | met | sign-off (worst corner): base +0.062 ns (r40), cut +0.055 ns (r37) | r40, r37 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r37, r40 (base) |
| clock slew at tt | 150 ps | base 449.92 ps, 2 of 6,763 pins over (r40); cut 162.66 ps, 9 over (r37); port skew at ss: base 0.369 ns (r40), cut 0.405 ns (r37) against 0.5 | r40, r37 |
| slew at ss | 0.75 ns (the SDC's) | base 3 pins over, worst 1.435 ns, 0 capacitance pins (r40); cut 53 over, worst 1.632 ns (r37) | r40, r37 |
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
| global route | no overflow | overflow 0 and 0 congested edges in both revisions, before and after the stage's repair | r23, r25, r29, r33, r40 |
| DRC, LVS, antenna | clean | cut: DRC, LVS, antenna (0 nets) and routing pass (r37); base: 108 DRC markers, 2 LVS opens and 2 shorts, 1 VDD to VSS short, all at five flipped ECO cells, and 1 antenna net (r40; r37 passed) | r37, r40 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.349% (6.29 mV), not measured in r40 (grid in pieces); cut 0.377% | r37 |
| power, workload at tt | - | base 92.50 mW (r40; 93.58 in r37), cut 93.14 mW (r37) | r40, r37 |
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
