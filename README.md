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

![final placement of the base and cut revisions, r55](runs/placement_r55.png)

*Final placement of r55, base revision above and cut revision below, drawn
by scripts/placement_picture.py (`make placement-picture RUN=r55`) from the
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

The block is **not signed off**, and release 1.0 has not been made. The
run of record is r55, `make signoff` begun empty of e77830e
([runs/r54_r55_new_outline.rst](runs/r54_r55_new_outline.rst)). It is the
first complete run of the current outline, which is sized on the stitched
netlist, and of the lag array whose dump no longer waits for later pairs.
The views are committed from it. Every run is listed in
[runs/README.rst](runs/README.rst).

- `xcor_cut`: every design check passed in r55 (30 checks passed, 2 not applicable). `rebuilt` was
  open, since the committed views were then of the previous outline, and
  `record` failed on a pending row that should not have been listed (the
  run records its figures and compares none). Setup +0.541 ns, hold
  +0.036 ns, port skew 0.398 ns at ss, clock slew at tt 148.85 ps.
- `xcor`: every design check but `clocks` passed in r55 (29 checks passed), with
  `rebuilt` open and `record` failed as for the cut. Setup +1.072 ns, hold
  +0.050 ns. `clocks` misses twice:
  - port skew at ss 0.638 ns against 0.5 (2 of 166 port registers), the
    worst a[7] of lag group 0's cell 1 A register, which starts scan chain 2
    (`scan_in[2]`), while its neighbour a[6] ends chain 1 (`scan_out[1]`).
    Function mode times the scan ports, but the tree stage's port-register
    step leaves them out, and the group's gated `pair_clk` tree stands late
    as a whole;
  - clock slew at tt 154.77 ps against 150 on 15 pins of lag group 3's
    `product_clk` tree, one of the trees that the lag-array change added.

Setup and hold figures are estimates throughout, because the SRAM arcs come
from the macros' typical view with a 10% derate. The integration notes give
the paths through the macros apart (Timing margins).

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- a finished sub-integration is dumped once LAGS/2 + 1 pairs of the next
  one have arrived, as the interface specifies: the bench's `tail` run
  stops the station streams there and requires the packet (it failed on the
  previous lag array, and passed at 24 and, in a scratch copy, 40 lags);
- the testbench under `signoff` (16 of 16 items of its 12 runs on the RTL,
  24 of 24 items of the gate-level runs), line and branch coverage (99.7% and 98.9%),
  mutants (all, and 90% of those in control logic), the workload's
  lag-product rate of 24.000 per cycle (r55);
- utilization on the stitched netlist, the cells that the floorplan starts
  from: 42.90% in the base and 47.95% in the cut, in the floorplan's sizing,
  the plan's definition and the CI check;
- global routing with no overflow and no congested edge in both
  revisions, and detailed routing with 0 router markers (r55: base 27 min,
  cut 37 min);
- the cut at sign-off (r55): every design check, among them setup and
  hold, clocks, electrical (0 slew, capacitance or fanout pins over), DRC,
  LVS, antenna, IR drop (0.378%), power, gate-level simulation,
  equivalence, crossings and the frozen netlist;
- the base at sign-off (r55): every design check but `clocks`;
- the project's own checks on r55's final databases: both ECO verdicts
  (clean at the fourth and third pass), the final-database checks, scan
  shift and four-state with their bad inputs, the kept-edge comparison
  (6 of 6) and the LEF pin comparison with its bad case;
- the hand-off views of both revisions, built in r55 and committed
  (`make views-commit RUN=r55`);
- the formal checks of the status snapshot's crossing and of the tracker's
  window-bound mutant (`make check-formal`), each failing on its bad input.

Open (`signoff/pending`):

- the base's `clocks` (above). Lag group 0's whole gated `pair_clk` tree
  stands about 0.6 ns after the group's `dump_clk` leaves, so moving the
  flops to another leaf of it cannot help: the tree's insertion delay must
  come down, and the tree stage should count the scan ports' registers
  among the port registers. Lag group 3's `product_clk` tree must meet
  150 ps at tt. A fix changes the base's tree, and so its views;
- `rebuilt` in both levels: the views are r55's, and no `make signoff`
  begun empty of a commit that holds them has rebuilt them;
- two control mutants that `signoff`'s port-level run cannot catch.
  `make check-formal` proves the status snapshot stable across the
  crossing, and the tracker's window-bound mutant equivalent while `cfg_lo`
  holds through each update. That no sub-integration starts during an
  update is the plan's tracker budget and is not proved
  (doc/verification.rst).

RTL freeze is declared at a1dfbb9, the lag-array change. An RTL change
needs a reason from a report, a review finding or a failing test, recorded
with the change. No script or patch of an ECO or metal change lies outside
the flow: the ECO round (`flow/eco.tcl`) is a stage of every run.

## Known items

The frozen RTL keeps these. Each goes with an RTL change that has a reason
of its own ([doc/plan.rst](doc/plan.rst), Known items).

- `xcor_delay_nco`'s inputs `record_at_high` and `record_at_low` are unused
  since 6526f69 and carry a Verilator lint waiver. They carry no logic.
- The sub-integration table takes about 7,500 cells of flops, while at 24
  lags each bank has 64 spare words. It is the first area-recovery
  candidate.

## Targets and measured results

Figures name the run in [runs/README.rst](runs/README.rst) that produced
them. Setup and hold rest on the SRAMs' typical view with a 10% derate, so
they are estimates.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off, estimate: base +1.072 ns, cut +0.541 ns; through the SRAMs +1.618 and +2.085 ns (flow's extraction) | r55 |
| hold at ff, 50 ps uncertainty | met | sign-off, estimate (worst corner): base +0.050 ns, cut +0.036 ns; through the SRAMs +0.060 and +0.081 ns (flow's extraction) | r55 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r55 |
| clock slew at tt | 150 ps | base **154.77 ps, 15 of 6,771 pins over (miss)**; cut 148.85 ps, 0 over | r55 |
| port skew at ss | 0.5 ns (with macros) | base **0.638 ns, 2 of 166 port registers over (miss)**; cut 0.398 ns | r55 |
| slew at ss | 0.75 ns (the SDC's) | base 0 over, worst 0.613 ns; cut 0 over, worst 0.566 ns; 0 capacitance pins in each | r55 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of 803 flops each, 1 on ring_clk of 347); shift simulation passes on both final netlists (9 of 9 chains each) | r55 |
| throughput | 1 pair per cycle | 1.0 | bench workload, r55 |
| lag products | at least 24 per cycle | 24.000 over the sustained window | bench workload, r55 |
| west-to-east latency | at most 6 cycles | 6 | bench workload, r55 |
| sub-integration finished | LAGS/2 + 1 pairs of the next one | packet streamed with the valids low from there on | bench run `tail`, r55 |
| outline | about 2.5:1 | 2,589.80 x 1,085.28 um core, 2.39:1 | r55 |
| die area | at most 2,849,000 um2 (base), 2,750,000 um2 (cut) | 2,848,920 um2 (2,599.00 x 1,096.16 um) and 2,749,950 um2 (2,599.00 x 1,058.08 um) | r55 |
| utilization, base | 43% at most, stitched netlist | 42.90% (402,102 um2 of cells over 937,269 um2 free) | r55 |
| utilization, cut | 48% at most, stitched netlist | 47.95% (838,649 um2 free), strip of 14 rows (38.08 um) | r55 |
| kept edges in the cut | unchanged coordinates | 6 of 6 checks pass on the final databases: 97 west, 34 north and 129 east pin shapes unchanged, the outline kept but for the south edge, and its 40 pins raised by exactly the strip (38.08 um) in the same order | r55 |
| signal layers | met1 to met4 | met1 to met4 | r55 |
| global route | no overflow | overflow 0 and 0 congested edges in both revisions | r55 |
| DRC, LVS, antenna | clean | both revisions: DRC (0 markers), LVS, antenna (0 nets) and routing pass | r55 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.367% (6.60 mV), cut 0.378% (6.80 mV) | r55 |
| power, workload at tt | - | base 94.32 mW, cut 93.96 mW | r55 |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,901 at 24 lags (a1dfbb9); 59,490 placed in the final base and 58,818 in the cut, with taps, diodes, tree and repair | r55 |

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
| `make sram-figures RUN=r30` | rewrites the integration notes' table of setup and hold slack through the SRAM macros beside the worst of all paths (`doc/figures_sram.rst`), from the final databases, one openroad session for each revision, mode and corner |
| `python3 model/gen_cases.py` | regenerates the test cases under `tests/cases/` |

Results of long runs live under `build/`, which is meant to be a link to a
cache folder. Every stage restarts when the content of its inputs changes.
