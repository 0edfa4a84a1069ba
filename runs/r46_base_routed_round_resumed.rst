Run r46: both revisions routed, the base's round stopped on RSZ-0074 and resumed
================================================================================

r46 is ``SIGNOFF_RECORD=1 THREADS=7 make signoff``, begun empty from a
clean clone of 5272433 and an empty home folder, from 15:25:55. It is the
first run to carry the tie cells before placement (1e9cf5a), the branch
buffers between parent and loads (03b7c95), the antenna gate upsizing
(6c00025) and the base's corner screen (0c21aa9). Its ``../shared`` is a
link to the project's locked limits, so ``lock`` compared them.

The base's ECO round stopped in its third pass on a tool error
(RSZ-0074, below), so this first part of r46 (r46a) ended at 18:03 with
the cut signed off and no base sign-off. The ECO round was then changed
three times and ``make signoff`` started again in the same clone and build
folder, each time with only ``flow/eco.tcl`` taken from main and
``signoff/pending`` edited (below). The stamps redid the ECO round, the
final views and sign-off of both revisions, and nothing before them. So
r46 is not one commit begun empty, and it is no release figure.

Stages
------

======================================  ================  ================
stage (clock time)                      base              cut
======================================  ================  ================
synthesis and scan done                 15:26             15:26
placement done                          15:39             15:39
global route done                       15:43             15:43
setup at detailed placement (ns)        +1.474            +0.443
global-route overflow, congested edges  0, 0              0, 0
global-route wire length (um)           3,154,949         3,064,310
TNS after the stage's repair (ns)       0.000             0.000
detailed route (0 router markers)       17:10 (1 h 23)    17:12 (1 h 26)
router iterations                       20                16
======================================  ================  ================

The base's detailed route converged: 743 markers at its sixth
optimization iteration, 110 at its fifteenth and 0 at its twentieth, where
r43's had 649 at its seventeenth and 1,836 at its eighteenth. The base's
placement and its global-route figures equal r45's, which judged the
corner screen at global route (record: r45_base_corner_screen.rst); r45
placed with eight threads and r46 with seven, and their placed databases
differ.

The cut's round and sign-off (r46a)
-----------------------------------

=====================  ==========  =========  ============================
cut, ECO pass input    setup (ns)  hold (ns)  slew misses (data, clock)
=====================  ==========  =========  ============================
pass 1                 -0.094      +0.058     32, 0 (1 capacitance miss)
pass 2                 +0.058      +0.059     0, 0
pass 3                 +0.006      +0.053     0, 0: clean
=====================  ==========  =========  ============================

``xcor_cut`` (17:50 to 18:03): SIGNOFF FAIL, 29 checks passed. ``rebuilt``
is open, since no views are committed. ``clocks`` failed only because
its pending row was still listed ("nothing fails under the pending row
xcor_cut:clocks: remove the row"). Every item of it passed:

- port skew of ``clk`` at ss 0.312 ns against 0.5, 0 of 166 port registers
  over (r43: 0.778 ns, 9 over); at tt 0.193 ns, at ff 0.116 ns;
- clock slew at tt 120.3 ps, 0 of 6,763 pins over.

Its other figures: setup +0.006 ns at ss, hold +0.051 ns at ff, 0 slew,
capacitance or fanout pins over (worst slew 0.580 ns at ss), IR drop 0.384%
(VDD, 6.92 mV), power 92.97 mW, 0 DRC markers, LVS and antenna clean. The
project's own cut checks passed: ECO verdict, the floorplan check on the
final database, and scan and four-state with their bad inputs.

The base's round: RSZ-0074
--------------------------

=====================  ==========  =========  ============================
base, ECO pass input   setup (ns)  hold (ns)  slew misses (data, clock)
=====================  ==========  =========  ============================
pass 1                 +0.064      +0.061     0, 17 (1 capacitance miss)
pass 2                 -0.189      +0.057     4, 9
pass 3                 -0.049      +0.038     4, 0
=====================  ==========  =========  ============================

The 17 clock pins of pass 1 are the loads of one branch net of lag group
3's gated dump tree, ``clknet_1_1__leaf_u_lag_array/g_group[3].u_group/dump_clk``,
whose sixteen leaf buffers stand both in the rows under bank 3
(``y`` 17 to 42 um) and by the central channel (``y`` 316 to 597 um). The
round put all sixteen behind one buffer, whose net still spanned both
places, and pass 2 buffered that net once more.

In pass 3 the repair resized cells, the legalization took two of them
over 20 um from their places, and they went back to their masters. The
second repair then stopped: ``[ERROR RSZ-0074] Failed to build tree from
global routes for pin 'u_delay_nco/_3702_/Y' and net 'u_delay_nco/_1429_'
... found route to 1 pins, expected 2``. The net is a nand2 driving two
loads within 10 um, and a cell on it had been moved by the legalization.
repair_design builds every driver's net as a tree to check its wire
length, from its wire where it has one and otherwise from its global
route, and this short net's route from the routed database's guides misses
a load.

Each attempt below was tested on a copy of the base's second-pass database
(the third pass alone, in a scratch build) before or while the ECO round
ran again:

=======  ===========================================  ===================================
commit   change                                       third pass
=======  ===========================================  ===================================
144672b  the moved cells' nets lose their wires       stopped at the same net, 18:47
         before the repair runs again                 (make signoff again from 18:08)
c31fadb  on the error, the changed nets routed        stopped at the same net three
         globally again, up to three repairs          times (test); its run, begun 18:49,
                                                      stopped at 18:56
6e5dd22  on the error, the nets without wires set     stopped at the same net (test); its
         dont_touch for one more repair               run, begun 18:56, stopped at 19:02
9107f37  on the error, repair_timing alone            went on (test); make signoff again
                                                      from 19:03
=======  ===========================================  ===================================

The tests ran the third pass of ``flow/eco.tcl`` alone on a copy of the
second pass's database with one or two threads, and were stopped once the
repair had gone on or stopped. 144672b stays: the moved cells' nets would
lose their wires after the last legalization anyway.

The base's tree: two far loads, judged on r46's placements
----------------------------------------------------------

``scripts/clock_judge.tcl`` on r46's tree-stage base (calibrated clock RC)
gave one clock pin over 150 ps at tt, ``u_bank_3/done`` (159.8 ps), and one
clock net over 0.75 ns at ss, the dump tree's branch net above (0.843 ns).
``u_bank_3/done`` stands under bank 3 at ``x`` 1,953 um on a leaf buffer at
``x`` 1,499 um whose three other sinks stand at ``x`` 1,340 um, 471 um away;
the leaf move keeps it, since the sinks' centre lies within 100 um of the
buffer.

The branch ``cts-far-leaf-sink`` changes the tree stage twice: 85ae0b9
gives a register over 300 um from its leaf buffer a buffer of its own on
the leaf's parent net, and 5e4f2a5 splits a branch buffer's loads by
2-means where they lie in two places, the farther group going to a twin on
the same input net (only where a clock buffer drives that net, since a
twin on lag group 3's gate output took that net to 0.909 ns). Its tree
stage ran on copies of r46's placed databases with three threads, and the
judge read:

===========================================  ==============  ==============
figure (tree stage, judge)                   r46 base        branch, base
===========================================  ==============  ==============
clock pins over 150 ps at tt                 1 (159.8 ps)    0 (125.1 ps)
clock nets over 0.75 ns at ss                1 (0.843 ns)    0 (0.668 ns)
port registers over 0.3 ns from the mean     11              2
worst port register at ss (ns)               +0.446          -0.370
===========================================  ==============  ==============

===========================================  ==============  ==============
figure (tree stage, judge)                   r46 cut         branch, cut
===========================================  ==============  ==============
clock pins over 150 ps at tt                 0 (103.6 ps)    0 (105.8 ps)
clock nets over 0.75 ns at ss                0 (0.616 ns)    0 (0.616 ns)
port registers over 0.3 ns from the mean     4               3
worst port register at ss (ns)               +0.428          +0.390
===========================================  ==============  ==============

The branch was merged into main at landing (210b0d1), after the base's
sign-off below missed clock slew on exactly ``u_bank_3/done``. It is
neither globally nor detail routed; the next run is the first to route it.

Sign-off after 9107f37's round
------------------------------

The last start of ``make signoff`` (19:03:45 to 20:11:17) redid both ECO
rounds. The cut's round, final database and sign-off came out as in r46a,
figure for figure. The base's third pass went on after RSZ-0074 with
repair_timing alone, and its fourth extraction left 4 slew pins at 0.76 ns
on the net of ``u_lag_array/g_group[0].u_group/g_cell[5].u_cell/_0914_``:
the o21ai_1 that the third pass had resized for that slew, that the
legalization took 26.8 um away and that went back to its old size. The
round's verdict was "not clean after 3 passes" (setup +0.009 ns, hold
+0.072 ns, 4 data-net slew misses, 0 antenna nets), so ``make signoff``'s
ECO step failed for the base and the flow went on.

=======================================  ======================  ======================
sign-off, r46                            base (``xcor``)         cut (``xcor_cut``)
=======================================  ======================  ======================
verdict                                  FAIL, 27 passed         OPEN, 30 passed
setup at ss (ns)                         +0.604                  +0.006
hold (ns)                                -0.0007 (ff, 1 path)    +0.051 (ff)
port skew of clk at ss (ns)              0.373                   0.312
clock slew at tt (ps)                    155.44 (1 pin over)     120.3
slew pins over 0.75 ns at ss             4 (0.7553 ns)           0 (worst 0.580 ns)
capacitance and fanout pins over         0, 0                    0, 0
IR drop, VDD and VSS                     0.353%, 0.350%          0.384%, 0.372%
power, workload at tt (mW)               92.66                   92.97
DRC, LVS, antenna                        pass                    pass
rebuilt                                  open (no views)         open (no views)
=======================================  ======================  ======================

The base's hold miss is the input port path ``dm_data[30]`` to
``u_model_port/word[30]`` at ff, by 0.7 ps; the base's other 13,864
endpoints pass. The round's timer had read hold +0.072 ns. It loads the
slow and the fast corner in one session, and the port budgets count from
the clock arrival that the SDC's mean-arrival helper sets there. On the
round's last database with its own extraction (``eco/pass_3.odb`` and the
fourth pass's SPEF), this path's input delay at ff counted from 1.6247 ns
with both corners loaded and from 1.5364 ns with the fast corner alone,
and its hold slack read +0.1526 and +0.0643 ns. So the round reads input
hold at ff 88 ps too well and left the path alone. Sign-off, with its own
extraction, read -0.0007 ns. The round is to judge and repair hold in a
session of the fast corner alone; that is not yet done.

The project's own checks that ``make signoff`` ran after this start: the
cut's ECO verdict (passed), the floorplan check on both final databases
(passed), scan and four-state with their bad inputs (passed), the
kept-edge comparison (6 of 6 passed) and the LEF pin comparison with its
bad case (passed); the base's ECO verdict failed, as above.
``runs/signoff.csv`` holds both levels' figures from this start.

What r46 does not show: a run of one commit begun empty that reaches both
sign-offs; the tree-stage changes of 210b0d1 routed; whether a repair that
does not stop on RSZ-0074 would have cleared the base's 4 slew pins; why
the round's fast-corner extraction reads this hold path 65 ps better than
sign-off's even with one corner loaded.
