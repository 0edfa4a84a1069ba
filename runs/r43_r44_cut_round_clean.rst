Runs r43 and r44: tie cells before placement, the cut's round clean, and branch buffers
=======================================================================================

r43 is ``SIGNOFF_RECORD=1 THREADS=7 make signoff``, begun empty from a
clean clone of 1e9cf5a and an empty home folder, from 10:03:11. Nothing in
the clone was changed during the run. Its ``../shared`` is a link to the
project's locked limits, so ``lock`` compared them (2 of 2 items passed).
r44 judged a change of the tree stage (03b7c95) on r43's placements.

What 1e9cf5a adds to main
-------------------------

Every tie load gets a tie cell of its own before global placement
(``repair_tie_fanout`` on conb_1's HI and LO ports in ``flow/place.tcl``).
Before, one conb_1 (``u_delay_buffer/_327_``) tied the write enables of
four delay macros 1,467 um apart; in r40's base it took 121 antenna diodes
at global route and ended over its slew limit at sign-off. Sign-off's
frozen check, run alone on the placed base of the branch, passed (logic
and ports, 0 changes): it takes the cloned tie cells as cloned gates. The
tree stage of fd7f2f5 and the ECO round of 7016421 and 6ebde66 run here
for the first time from an empty build folder.

Stages
------

======================================  ================  ================
stage (clock time)                      base              cut
======================================  ================  ================
synthesis and scan done                 10:04             10:04
placement done                          10:24             10:23
tree done                               10:26             10:25
global route done                       10:32             10:30
setup at detailed placement (ns)        +1.204            +0.443
global-route overflow, congested edges  0, 0              0, 0
global-route wire length (um)           3,161,097         3,058,521
routed (0 router markers)               stopped 15:10     12:39 (2 h 03)
ECO round                               -                 12:39 to 13:37
final database                          -                 13:41
======================================  ================  ================

The cut's detailed route took 19 optimisation iterations, about r40's
course. The base's did not converge in r40's time: 2,010 markers at its
tenth iteration (r40: 441) and 649 at its seventeenth, at about ten
minutes each. At its fifth iteration 2,749 of its 3,426 markers (met1
shorts and spacing, between ``u_bank_0``, ``u_subint_table`` and lag
group 1's nets) lay at ``x`` 1,300 to 1,500 um, ``y`` 900 to 1,100 um, by
the north-west corner of bank 0. The placed cell density there is
within a few per cent of r40's in every 50 um bin, and no tie cell
stands there. On the global-route databases a window of 120 x 140 um at
that corner (``x`` 1,340 to 1,460 um, ``y`` 950 to 1,090 um) holds 67% of
its area in cells against r40's 63%, with 111 antenna diodes against 43
and 291 of bank 0's cells against 224. That is where the fifteenth
iteration's markers lay (737 of 762). r43's 111 diodes there hang on 38
nets, up to 13 on one (lag group 1's ``net9789``, a buf_4 with 19
loads; 10 on ``net9975``, 9 and 7 on two nets of lag group 0); r40's 43
hang on 18 nets, at most 9 on one. Both global routes placed about as
many diodes in all (2,221 and 2,339). Why the cells and diodes gathered
at that corner in r43 and not in r40 is not yet known.

The base's eighteenth iteration went from 649 to 1,836 markers at 14:35,
when its ECO round and sign-off could no longer finish within the
session. The stop given then ended only ``make signoff``'s outer script;
the base's router went on until 15:10, when it was stopped with its
nineteenth iteration unfinished. From 14:40 r45 and two CI runs shared
the machine with it.
The base has no routed database, ECO round, final database or sign-off
in this record.

The cut's ECO round
-------------------

Figures on the round's own timer, at each pass's input:

==========================================  ==============
figure at the pass's input                  cut
==========================================  ==============
pass 1 (the routed database)
setup / hold (ns)                           -0.176/+0.058
data-net / clock-net slew pins              20 / 12
capacitance pins                            1
antenna nets                                94
resized cells put back (legalizations)      4 (2)
nets rerouted by the pass                   114
pass 2
setup / hold (ns)                           +0.106/+0.058
data-net / clock-net slew pins              0 / 0
capacitance pins                            0
antenna nets, rounds (diodes)               96, 3 (346)
pass 3 (the round's end)
setup / hold (ns)                           +0.105/+0.056
data-net / clock-net slew pins              0 / 0
antenna nets                                0
verdict                                     clean
the round's time                            58 min
==========================================  ==============

The routed cut had 20 data-net slew pins at the round's input where r33's
and r40's had 156. It is the first round of either revision to end
clean. Every detailed route of the round took one attempt, without
DRT-1231. The first pass buffered two clock nets over their slew limit
as extracted, among them ``clknet_5_29_0_clk_regs`` (see the port skew
below).

Sign-off of ``xcor_cut``
------------------------

==========================================  ==============
check or figure                             xcor_cut
==========================================  ==============
setup at ss (ns)                            +0.395
hold, worst corner (ns)                     +0.056 (ff)
port skew at ss, clk (ns, at most 0.5)      0.778, 9 of 166
                                            port registers over
port skew at tt and ff, clk (ns)            0.460, 0.297
clock slew at tt (ps, at most 150)          111.67, 0 of 6,763
                                            pins over
slew pins over 0.75 ns at ss                0 (worst 0.595 ns)
capacitance pins over their limit           0
static IR drop, VDD and VSS                 0.383% (6.90 mV),
                                            0.373% (6.71 mV)
power, workload at tt (mW)                  93.02
DRC, LVS, antenna, routing                  pass (0 nets over an
                                            antenna rule)
electrical                                  FAIL [#]_
clocks                                      OPEN (port skew)
rebuilt                                     OPEN (no views)
verdict                                     SIGNOFF FAIL
==========================================  ==============

.. [#] Its items all pass; it fails because ``signoff/pending`` still
   held a row for it, which sign-off asks to remove.

Every other check passed: lock, design, bench, coverage, mutants, gate-level
simulation, size, equivalence, the RTL-to-netlist comparison, structure,
crossings, the frozen netlist, placement, macros, the grid, IR, power,
corners, parasitics, slack, constraints, SDC and exceptions, DRC and LVS.
``make signoff``'s own steps for the cut passed too: the ECO step (its
verdict clean), the floorplan check on the final database, and the scan
and four-state checks with their bad inputs.

Against r37 (the cut's last sign-off): electrical went from 53 slew pins
to 0, clock slew at tt from 9 pins and 162.66 ps to 0 and 111.67 ps, and
setup from +0.341 to +0.395 ns. Port skew at ss went from 0.405 to
0.778 ns.

Cause of the port skew: the readout's leaves
--------------------------------------------

The worst register is ``u_readout/ro_tdata_reg[21]`` at 4.866 ns against
the mean of 4.088 ns at ss. Its clock path in the final database runs
from the leaf ``clkbuf_leaf_152_clk_regs`` at the east edge (2,490,
745 um) through the ECO round's ``eco_slew_buffer_1_312138`` (1,946,
843 um) to ``clkbuf_5_29_0_clk_regs`` at (1,345, 892 um). On the tree
stage's database that level-5 buffer, west of bank 0, drove the four
readout leaves at the east edge (x 2,490 um, 45 registers) and one leaf
north of bank 0 directly, one net of over 1,100 um round the banks. The
tree stage's judge had it at 0.764 ns at ss. The round buffered it
halfway, as it does any clock net over its limit, and the readout's
registers came one buffer later than the mean.

r44: branch buffers between parent and loads (03b7c95)
------------------------------------------------------

The tree builder legalises a branch buffer next to the macro that its
topology point falls in. 03b7c95 moves a branch buffer whose farthest
load is over 600 um away halfway between its parent's output and its
loads' centre, where that shortens the longer of the two nets' reaches
by a fifth. A point inside a macro goes to the macro's side where that
reach is shortest. r44 ran ``make cts-base`` and ``make cts-cut`` of the
branch in a work tree of its own on copies of r43's placed databases,
and ``scripts/clock_judge.tcl`` on each tree. Figures are the judge's, at
the tree stage, against r43's own trees judged the same way:

==========================================  ==========  ==========  ==========  ==========
judged figure                               base r43    base r44    cut r43     cut r44
==========================================  ==========  ==========  ==========  ==========
buffers moved                               -           11          -           12
clock nets over 0.75 ns at ss               1 (0.945)   0 (0.604)   2 (0.864)   0 (0.616)
port registers over 0.3 ns from the mean    30          34          39          4
port registers over 0.5 ns from the mean    1 (+0.585)  1 (+0.558)  0           0 (+0.428)
clock pins over 150 ps at tt                0 (127.8)   0 (127.8)   0 (103.2)   0 (103.6)
==========================================  ==========  ==========  ==========  ==========

Two earlier forms each left two base nets over 0.75 ns (0.779 ns on lag
group 3's ``dump_clk`` leaf net): the first moved every such buffer (17
in the base), the second had the rule for the longer reach but not the
macro-side rule. The base's
one port register over 0.5 ns, ``u_bank_0/busy``, is on bank 0's gated
engine tree, which 03b7c95 does not move.

The global-route stage then ran on both new trees (``make grt-base`` and
``make grt-cut`` in the same work tree): overflow 0 and 0 congested edges
in both, TNS 0 after the stage's repair, wire length 3,159,137 um (base)
and 3,064,310 um (cut), and 2,133 and 1,853 antenna diodes (r43: 2,221
and 1,762). r44 is not routed in detail.

What these runs do not show
---------------------------

- r43 has no base sign-off: the run was stopped in the base's detailed
  route. Nothing here shows the base's clocks, electrical and antenna
  items of r40 fixed or not.
- No views are committed: the views come from a run that reaches both
  final databases.
- 6c00025 (antenna gates upsized after two diode rounds) and 03b7c95 came
  after r43's commit and did not run in it.
