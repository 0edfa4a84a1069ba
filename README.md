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

![base revision, final GDS](runs/layout_base_final.png)

![cut revision, final GDS](runs/layout_cut_final.png)

*Base (top) and cut revision (bottom) of the release run r25, drawn by
scripts/layout_picture.py from their final GDS: delay macros west, banks
east. The cut's outline loses 13 rows along the south edge.*

The specification is [doc/plan.rst](doc/plan.rst) (structure, arithmetic,
floorplan) with [doc/interface.rst](doc/interface.rst) (ports, registers,
record and packet formats, resets). [doc/design_review.rst](doc/design_review.rst)
keeps the review findings and what covers them, and
[doc/verification.rst](doc/verification.rst) the testbench and its results.

## Status

The block is **not signed off**. Both revisions have a routed database, a
final GDS and a full sign-off report from the release run r25: `make
signoff` in a fresh clone with an empty build folder, begun at e8a220e and
moved forward to 6b90a15, and for the pending list to 34e2132, while it ran (how and why:
[runs/r25_release.rst](runs/r25_release.rst)). The flow scripts have
changed since (7108a48 to 8781ba2): the ECO round repairs on extracted
parasitics with estimates for the nets it changes (r27), the clock-tree
stage moves leaf buffers beside their sinks and far port registers to a
nearer leaf, the global-route repair splits long nets with margins (r28),
and the floorplan check counts delay buffers in the scan-enable tree. The
release run r29 (`make signoff` of 8781ba2 in a fresh clone with an empty
build folder) routed both revisions. Its ECO round took the routed slew
misses from r25's 1,184 (base) and 1,247 (cut) to 146 and 125 before the
repair. The cut's ECO round then stopped in legalisation (DPL-0036), so
`make signoff` ended without a final database. 38e6d07 adds a fallback,
and the cut's round was restarted. Both ECO rounds were still routing when
r29 was stopped at landing, so r29 has no final database and no sign-off
report (runs/r29_release.rst). The last sign-off of both levels, and every
figure below, is r25's. Sign-off gives SIGNOFF FAIL on both levels in that run, for misses that the pending list did not yet hold (the base's setup, the cut's one antenna net); with the list brought up to the run's misses, `signoff run` on the same final databases gives SIGNOFF OPEN for `xcor` (27 passed; open: slack, clocks, electrical) and for `xcor_cut` (27 passed; open: antenna, clocks, electrical). The cut's floorplan check in `make signoff` misses one rule (below); every
miss stands in `signoff/pending` with its figure. RTL freeze is declared at
0b1ca52 (below). Every run and its figures are listed in
[runs/README.rst](runs/README.rst).

Closed:

- every unit of the plan at full size, with LAGS = 24 set from the first
  synthesis count (no legal lag count reaches the planned 36,000, see the
  plan's Sizes section);
- the testbench on the RTL under `signoff` (12 of 12 runs, the records run
  followed by the clipping case), line and branch coverage (99.7% and
  98.9%), mutants (30 of 30, and 18 of 20 in control logic);
- global routing without a congested edge in both revisions (r23, r25),
  with the repair on global-route parasitics and the antenna repair at
  global route;
- both revisions routed, antenna-repaired, through the ECO round and
  streamed to GDS in the release run (r25), with DRC (236 rules), LVS, routing, IR drop, power, gate-level simulation, equivalence, the RTL-to-netlist comparison, crossings, the frozen netlist, placement, macros, the grid, constraints and exceptions passing on both levels, setup and hold on the cut (+0.179 and +0.094 ns), hold on the base (+0.049 ns) and antenna on the base;
- the project's own checks in `make signoff` (r25): the kept-edge comparison between the final databases (6 of 6), the scan-shift and four-state checks on both final netlists, and the floorplan check on the base (42.91%);
- a clean-clone `.ci/run` with an empty home folder (10 passed, 0 failed at
  c3d8557 and at 0a6d78a).

Open (the sign-off items stand in `signoff/pending` with their figures):

- setup on the base: -4.700 ns at ss at 68 endpoints. The routed base was
  at -0.180 ns before the ECO round; the round's repair_design judges the
  nets it rebuffers without routed parasitics (`EST-0027`) and put
  clkbuf_1 buffers on long nets (one drives 583.5 fF against 81 fF), so a
  reader of the tracker sees 10.96 ns of slew. The ECO round must judge
  with routed or global-route parasitics before it can help;
- slew and capacitance (electrical) on both levels: 616 and 525 pins over
  the 0.75 ns slew limit at ss, 46 and 45 over their capacitance limit, on
  long nets round the banks, many carrying antenna diodes, and on those
  ECO buffers;
- clocks: at tt, 95 clock pins of the base over 150 ps (worst 633.67 ps),
  where the tree builder legalised branch buffers on the far side of a
  bank (r26); port skew at ss of the cut 0.556 ns against 0.5;
- the floorplan check on the cut's final database missed in r25's `make
  signoff`: 5 scan flops take their scan enable through a hold-repair delay
  cell (dlygate4sd3_1), which the rule then did not count as a buffer.
  7108a48 counts the kit's delay buffers, and the check of 7108a48, run by
  hand on r25's cut final database, passes (47.99%); `make signoff` has not
  run it since;
- the ECO round of r29 needs over an hour to route 1,500 to 1,900 changed
  nets, and as long again for its antenna rounds: too long for a release
  run, so the round should resize fewer cells;
- one antenna net in the cut, at the north-east bank's addr0[5] (ratio
  5,568 against 5,038.64);
- the cut's routed database keeps 8 router markers on one net that the
  ECO round's reroute took over the north-east bank on met2; sign-off's
  routing, DRC and LVS checks pass on the GDS; the markers are shorts
  with the bank's abstract obstruction;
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

## Targets and measured results

Figures name the run in [runs/README.rst](runs/README.rst) that produced them.

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at ss 1.60 V 100 C with 5% OCV, 0.4 ns uncertainty | 75 MHz (13.333 ns) | sign-off: base -4.700 ns (68 endpoints, after the ECO round's buffers), cut +0.179 ns; routed before the ECO round: base -0.180 ns, cut +0.149 ns; global route after repair: base +0.074 ns, cut +0.06 ns | r25 |
| hold at ff, 50 ps uncertainty | met | sign-off: base +0.049 ns, cut +0.094 ns | r25 |
| register-ring clock | 12.5 MHz, asynchronous | sign-off: met in both revisions (crossings and slack on ring_clk) | r25 |
| clock slew at tt | 150 ps | base 633.67 ps, 95 of 6,763 pins over; cut 148.2 ps, none over; port skew at ss: base 0.491 ns, cut 0.556 ns against 0.5 | r25 |
| scan shift | 25 MHz, 9 chains | 9 chains (8 on clk of 802 flops each, 1 on ring_clk of 347); shift simulation passes on both final netlists (9 of 9 chains each) | r25 |
| throughput | 1 pair per cycle | 1.0 | bench workload |
| west-to-east latency | at most 6 cycles | 6 | bench workload |
| outline | about 2.5:1 | 2,502.40 x 1,082.56 um core, 2.31:1 | r25 |
| utilization, base | 43% at most | 42.91% | r25 |
| utilization, cut | 48% at most | 47.99%, strip of 13 rows (35.36 um) | r25 |
| kept edges in the cut | unchanged coordinates | 6 of 6 checks pass on the final databases: 97 west, 34 north and 129 east pin shapes unchanged, the outline kept but for the south edge, and its 40 pins raised by exactly the strip (35.36 um) in the same order | r25 |
| signal layers | met1 to met4 | met1 to met4 | r25 |
| global route | no overflow | 0 congested edges in both revisions | r23, r25 |
| DRC, LVS, antenna | clean | base: 0 DRC markers (236 rules), LVS matches (0 opens, 0 shorts), 0 antenna nets; cut 0 DRC markers, LVS matches, 1 net over the antenna ratio (5,568 against 5,038.64); the router keeps 8 markers over a bank on one net (see Open) | r25 |
| static IR drop per rail, SRAMs at 4 mW | 3% | base 0.346% (6.23 mV); cut 0.374% (6.73 mV) | r25 |
| power, workload at tt | - | base 92.73 mW | r25 |
| cell count | about 36,000 (lag count 24 to 40 sets it) | 50,840 at 24 lags (0b1ca52); 60,030 placed in the final base with taps, diodes, tree and repair | r25 |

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
