Run r36: the ECO round's passes on r30's cut
============================================

r36 tried the ECO round of issue EL-2 (passes judged on their own
extraction) on the hardest input we had: r30's cut after its ECO round
(``6_eco.odb``), which sign-off had found with 79 slew misses on data
nets, 12 on clock nets and 3 capacitance misses. Both parts ran at two
threads, beside the release run r33, in a scratch build.

First part: main's round of 658b794
-----------------------------------

The first pass found what sign-off had found, repaired it on its estimate,
and rerouted 41 nets at the first attempt. Its own extraction then showed
the second pass 43 slew misses on data nets, and that pass's repair still
left 18 of them on its own estimate::

    ECO pass 1 on its input:
    setup -0.054 ns, hold 0.098 ns, 79 slew misses on data nets and 12 on clock nets, 3 capacitance misses
    after repair, on extracted and estimated parasitics: setup 0.097 ns, hold 0.098 ns, 0 slew misses on data nets and 12 on clock nets, 0 capacitance misses
    ECO pass 2 on its input:
    setup 0.048 ns, hold 0.096 ns, 43 slew misses on data nets and 12 on clock nets, 0 capacitance misses
    after repair, on extracted and estimated parasitics: setup 0.067 ns, hold 0.096 ns, 18 slew misses on data nets and 12 on clock nets, 0 capacitance misses

The worst was the lag group 3 scan hop ``net8655`` (buf_6 driving one SCD
pin 385 um away and 16 diodes). r29's route gave it 592 um, mostly met3.
After r30's ECO reroute it had 834 um of met1 and 735 um of met2 in a
box reaching 450 um north of both pins, and 0.375 pF of wire. The first
pass upsized its driver and left it at 1.36 ns. repair_design places
buffers on the Steiner tree, on which a 385 um net needs none, so no
number of passes would have mended it. We stopped this part there.

Second part: with 9fcb44c
-------------------------

From the first part's pass-1 database, with each data net still over its
limit as extracted buffered halfway between its driver and its loads'
centre, and with the wires of nets whose pins reach a router tile by a
sliver cleared before the route:

=====================================  ==========  ==========
figure                                 pass 1 in   pass 2 in
=====================================  ==========  ==========
setup at ss (round's own timer, ns)    +0.048      +0.067
hold at ff (ns)                        +0.096      +0.098
data-net slew misses                   43          0
clock-net slew misses                  12          12
capacitance misses                     0           0
verdict                                repaired    clean
=====================================  ==========  ==========

Six nets got a halfway buffer (``net8655`` among them), 19 nets were
rerouted with 25 sliver nets, and the route took one attempt, with no
DRT-1231. Two antenna rounds left 0 nets. The stage ended at pass 2.

What this does not show
-----------------------

The 12 clock-net misses stay, since the round leaves the tree alone
(``clk_root`` and the ``clk_regs`` leaf buffers 145 to 154, and the level-5
net ``clknet_5_25_0_clk_regs``). The round's own timer is not sign-off's,
and no sign-off ran on this database. The sliver clearing was not compared
with a route without it on the same input, and the first part's first
attempt had routed without DRT-1231 too.
