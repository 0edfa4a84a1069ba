Run r28: clock leaves beside their sinks, port registers, and repair margins at global route
==========================================================================================

r25's sign-off left the base's clock-pin slew at tt (95 of 6,763 pins over
150 ps, worst 633.67 ps) and the cut's port skew at ss (0.556 ns against
0.5) open. r26 found the cause of the first (bank 3's engine-clock leaves
legalised north of the bank with their flops south of it) and put far-sink
buffers on a branch. r28 reads the port skew of that branch, tries two
changes to the clock-tree stage and one to the global-route stage, each on
r25's placed databases (the 0b1ca52 netlist), in scratch folders with three
or four threads.

Measures
--------

Clock-pin slew: the tt Liberty, the database and the SDC, placement
parasitics, and the register clock pins over 150 ps (as in r26).

Port skew: the slow and fast corners, the SDC (which sources signoff's
``sdc.tcl``), and each register's clock latency from
``::clock_arrival::latencies``; the mean over all registers of ``clk``, and
the largest distance from it among the 150 registers that the ``sta_``,
``pair_``, ``ro_`` and ``dm_`` ports reach. On r25's routed cut with its
extracted SPEF it gives 0.558 ns at 4 registers, where sign-off gave 0.556
ns at 4 of 166. On r25's base it gives 0.615 ns at the clock tree, where
sign-off passed the routed base at 0.491 ns.

Far-sink buffers (r26, branch cts-far-sinks)
--------------------------------------------

=========  ======================  ======================
revision   r25's tree              far-sink buffers
=========  ======================  ======================
base       0.615 ns, 7 over 0.5    1.210 ns, 43 over 0.5
cut        0.553 ns, 4 over        0.559 ns, 25 over
=========  ======================  ======================

The far-sink buffers add a level to a third of the sinks and move the mean
arrival by 0.7 ns, which the port registers at the edges don't follow. The
branch is not taken.

Leaf buffers beside their sinks
-------------------------------

After the tree, each leaf buffer whose register clock pins' centre lies over
100 um from it moves to the sink nearest that centre; the detailed placement
after the tree legalises it. 22 leaves moved in the base and 17 in the cut
(13 in the base once only buffers whose every load is a register clock pin
count). Clock pins over 150 ps at tt, on placement parasitics:

=========  ===========  ============
revision   r25's tree   leaves moved
=========  ===========  ============
base       80           10
cut        9            9
=========  ===========  ============

The ten left in the base hang on four leaves whose sinks spread 430 to 650
um (three ``clk_regs`` leaves that also carry an SRAM clock pin, and lag
group 1's dump clock) and on one bank 3 leaf. Port skew and latency were
nearly unchanged (base 3.154 to 4.633 ns at ss, mean 4.008 against 4.005).

Port registers onto a leaf nearer the mean
------------------------------------------

A port register more than 0.3 ns from its clock's mean at ss moves to the
leaf net of the same tree (the same source, with no gate between it and the
root) within 150 um whose registers come nearest the mean, where that gains
over 0.1 ns. The cut's one late leaf (``clknet_leaf_154_clk_regs``, all
eight sinks +0.556 ns) gave up its four pair-output registers to
``clknet_leaf_153_clk_regs`` (-0.033 ns). In the base two west input
registers moved; the other five stay (+0.531 ns), with no nearer leaf.

=========  ===============================  ===============================
revision   r25's tree                       registers moved
=========  ===============================  ===============================
base       0.615 ns, 7 over 0.5             0.521 ns, 5 over 0.5
cut        0.553 ns, 4 over                 0.442 ns, none over
=========  ===============================  ===============================

Repair margins at global route
------------------------------

r27 found the extracted slews of r25's routed databases far over the
estimates (1,184 against 10 pins in the base), many on long nets with tens
of antenna diodes. The global-route stage's ``repair_design`` was tried with
nets split over 600 um and margins:

- ``-slew_margin 50 -cap_margin 50`` on r25's trees: neither revision left
  the resizer's first iteration in 13 minutes; stopped.
- ``-slew_margin 30 -cap_margin 30`` on the trees with the two changes above:

=====================================  ==================  ==================
figure                                 base                cut
=====================================  ==================  ==================
congested edges                        0                   0
setup before the repair (TNS)          -0.74 ns (-4.47)    -0.40 ns (-18.21)
violations found (slew, cap, long)     1,637, 97, 373      1,598, 119, 237
resized, buffers                       1,464, 701          1,452, 579
setup and hold after the repair        +0.02, +0.04 ns     +0.08, +0.05 ns
diodes in the five antenna rounds      1,612 312 94 56 41  1,783 276 80 52 60
=====================================  ==================  ==================

against about 2,230 diodes in the first round of r23's settings.

What follows
------------

28fb1ec commits the two clock-tree changes and 8781ba2 the margins at
global route. They are judged on routed databases by the release run r29.
