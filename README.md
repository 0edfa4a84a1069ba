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

![final placement of the base and cut revisions, r57](runs/placement_r57.png)

*Final placement of r57, base revision above and cut revision below, drawn
by scripts/placement_picture.py (`make placement-picture RUN=r57`) from the
final databases. Cells are coloured by top-level unit. The delay macros
stand west and the banks east, with the lag array, tracker and
sub-integration table in the middle region. The cut loses a strip of 14 rows
(38.08 um) along its south edge, which the tone-extraction block takes.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

Both revisions are **signed off**: r57, `make signoff` begun empty of
fb70452, gave SIGNOFF PASS for `xcor` and `xcor_cut`, with no pending row
([runs/r56_r57_tree_mend.rst](runs/r56_r57_tree_mend.rst)). The committed
views were built by r56 (cd49030) and rebuilt unchanged by r57, and the
figures below are r57's unless a row says otherwise. The release bars
(`signoff run --release`) have not been run. Every run is listed in
[runs/README.rst](runs/README.rst).

- `xcor`: SIGNOFF PASS, 31 checks passed, 3 not applicable (levels,
  faults, and record, which a recording run fills). Setup +0.959 ns, hold
  +0.042 ns, port skew 0.430 ns at ss, clock slew at tt 145.38 ps.
- `xcor_cut`: SIGNOFF PASS, 31 checks passed, 3 not applicable as for the
  base. Setup +0.548 ns, hold +0.067 ns, port skew 0.357 ns at ss, clock
  slew at tt 132.29 ps.

Setup and hold figures are estimates throughout, because the SRAM arcs come
from the macros' typical view with a 10% derate. The integration notes give
the paths through the macros apart (Timing margins).

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- a finished sub-integration is dumped once LAGS/2 + 1 pairs of the next
  one have arrived, as the interface specifies: the bench's `tail` run
  stops the station streams there and requires the packet (it passes at 24
  lags, and at 40 in a copy with the bench's lag count changed);
- the testbench under `signoff` (16 of 16 items of its 12 runs on the RTL,
  24 of 24 items of the gate-level runs), line and branch coverage (99.7%
  and 98.9%), mutants (all, and 90% of those in control logic), the
  workload's lag-product rate of 24.000 per cycle (r57);
- utilization on the stitched netlist, the cells that the floorplan starts
  from: 42.90% in the base and 47.95% in the cut, in the floorplan's sizing,
  the plan's definition and the CI check;
- global routing with no overflow and no congested edge in both
  revisions, and detailed routing with 0 router markers (r57);
- the clock tree: the tree stage brings the lag array's gated trees, and
  any gated tree that clocks a port register, toward the mean arrival,
  counts the scan ports' registers among the port registers, and splits
  long leaf nets, so both revisions meet port skew and clock slew at every
  corner (`flow/cts.tcl`);
- both revisions at sign-off (r57): every design check, among them setup
  and hold, clocks, electrical (0 slew, capacitance or fanout pins over),
  DRC, LVS, antenna, IR drop, power, gate-level simulation, equivalence,
  crossings, the frozen netlist and `rebuilt` (`record` is not applicable
  in a recording run, so r57's figures were recorded and compared with
  nothing);
- the project's own checks on r57's final databases: both ECO verdicts,
  the final-database checks, scan shift and four-state with their bad
  inputs, the kept-edge comparison (6 of 6) and the LEF pin comparison with
  its bad case;
- the formal checks of the status snapshot's crossing and of the tracker's
  window-bound mutant (`make check-formal`), each failing on its bad input.

Open, outside `signoff` (which has no pending row):

- two control mutants that `signoff`'s port-level run cannot catch.
  `make check-formal` proves the status snapshot stable across the
  crossing, and the tracker's window-bound mutant equivalent while `cfg_lo`
  holds through each update. That no sub-integration starts during an
  update is the plan's tracker budget and is not proved
  (doc/verification.rst).

RTL freeze is declared at a1dfbb9, the lag-array change. An RTL change
needs a reason from a report, a review finding or a failing test, recorded
with the change. No script or patch of an ECO or metal change lies outside
the flow: the ECO round (`flow/eco.tcl`) is a stage of every run, and the
scripts that stand outside the build and CI (`scripts/clock_judge.tcl`,
`scripts/clock_nets.tcl` with `scripts/clock_correlation.py`,
`scripts/pin_tile_edges.tcl` and `scripts/channel_density.tcl`) read a
database at any commit and change nothing.

## Known items

The frozen RTL keeps these. Each goes with an RTL change that has a reason
of its own ([doc/plan.rst](doc/plan.rst), Known items).

- `xcor_delay_nco`'s inputs `record_at_high` and `record_at_low` are unused,
  because the NCO reads a loaded delay's limit flags back from D. They carry
  a Verilator lint waiver and no logic.
- The sub-integration table takes about 7,500 cells of flops, while at 24
  lags each bank has 64 spare words. It is the first area-recovery
  candidate.

## Targets and measured results

Figures name the run in [runs/README.rst](runs/README.rst) that produced
them. Setup and hold rest on the SRAMs' typical view with a 10% derate, so
they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off, estimate: base +0.959 ns, cut +0.548 ns; through the SRAMs +1.618 and +2.034 ns (flow's extraction) | r57 |
| hold at ff, 50 ps uncertainty | met | sign-off, estimate (worst corner): base +0.042 ns, cut +0.067 ns; through the SRAMs +0.097 and +0.138 ns (flow's extraction) | r57 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r57 |
| clock slew at tt | 150 ps | base 145.38 ps, cut 132.29 ps, 0 of 6,771 pins over in each | r57 |
| port skew at ss | 0.5 ns (with macros) | base 0.430 ns, cut 0.357 ns, 0 of 166 port registers over in each | r57 |
| slew at ss | 0.75 ns (the SDC's) | base 0 over, worst 0.660 ns; cut 0 over, worst 0.667 ns; 0 capacitance pins in each | r57 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of 803 flops each, 1 on ring_clk of 347); shift simulation passes on both final netlists (9 of 9 chains each) | r57 |
| throughput | 1 pair per cycle | 1.0 | bench workload, r57 |
| lag products | at least 24 per cycle | 24.000 over the sustained window | bench workload, r57 |
| west-to-east latency | at most 6 cycles | 6 | bench workload, r57 |
| sub-integration finished | LAGS/2 + 1 pairs of the next one | packet streamed with the valids low from there on | bench run `tail`, r57 |
| outline | about 2.5:1 | 2,589.80 x 1,085.28 um core, 2.39:1 | r57 |
| die area | at most 2,849,000 um2 (base), 2,750,000 um2 (cut) | 2,848,920 um2 (2,599.00 x 1,096.16 um) and 2,749,950 um2 (2,599.00 x 1,058.08 um) | r57 |
| utilization, base | 43% at most, stitched netlist | 42.90% (402,102 um2 of cells over 937,269 um2 free) | r57 |
| utilization, cut | 48% at most, stitched netlist | 47.95% (838,649 um2 free), strip of 14 rows (38.08 um) | r57 |
| kept edges in the cut | unchanged coordinates | 6 of 6 checks pass on the final databases: 97 west, 34 north and 129 east pin shapes unchanged, the outline kept but for the south edge, and its 40 pins raised by exactly the strip (38.08 um) in the same order | r57 |
| signal layers | met1 to met4 | met1 to met4 | r57 |
| global route | no overflow | overflow 0 and 0 congested edges in both revisions | r57 |
| DRC, LVS, antenna | clean | both revisions: DRC (0 markers), LVS, antenna (0 nets) and routing pass | r57 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.366% (6.59 mV), cut 0.379% (6.82 mV) | r57 |
| power, workload at tt | - | base 94.24 mW, cut 93.79 mW | r57 |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,901 at 24 lags (a1dfbb9); 59,659 placed in the final base and 58,783 in the cut, with taps, diodes, tree and repair | r57 |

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
| `make pin-tables RUN=r57` | rewrites the pin tables of the integration notes (`doc/pins_base.rst`, `doc/pins_cut.rst`) from the final databases, naming the run that built them |
| `make placement-picture RUN=r57` | draws the placement picture of both revisions (`runs/placement_r57.png`) from the final databases |
| `make integration-figures RUN=r57` | rewrites the clock and IR tables of the integration notes (`doc/figures_clocks.rst`, `doc/figures_ir.rst`) from sign-off's reports of both levels, naming the run |
| `make sram-figures RUN=r57` | rewrites the integration notes' table of setup and hold slack through the SRAM macros beside the worst of all paths (`doc/figures_sram.rst`), from the final databases, one openroad session for each revision, mode and corner |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

Results of long runs live under `build/`, which is meant to be a link to a
cache folder. Every stage restarts when the content of its inputs changes.
