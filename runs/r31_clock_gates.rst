Run r31: clock gates beside their sinks (branch cts-gates)
==========================================================

r31 is a trial of the branch ``cts-gates``, run in a work tree of its own
from r29's placed databases (``4_place.odb`` of both revisions, 8781ba2).
The stages ran one by one with ``openroad``, not through ``make``: clock
tree and global route with two threads, detailed route, ECO round and final
views with seven, under ``nice``, while r30 ran. Its figures are a trial's.
No release run has built this flow.

What the branch changes
-----------------------

- 35f66ae, clock tree: a clock gate whose sinks' centre lies over 100 um
  from it moves to the sink nearest that centre before the tree is built,
  and is legalised there. The long wire is then the gate's enable, a data
  net that the repairs buffer. 13 gates moved in the base and 16 in the
  cut. Bank 3's engine clock gate, for one, moved from 800 um away to beside
  its flops south of the bank.
- 35f66ae, routing: no antenna rounds after detailed routing. The ECO round
  repairs antennas after its own reroute in any case. The three rounds cost
  85 minutes in r29's base, and the ECO round's reroute then broke the
  ratio on other nets again.
- 4992445, ECO round: a buffer beside each macro output pin over its load
  limit, since ``repair_design`` leaves macro pins alone (the 3 capacitance
  misses of r30 on each level). Old routing-attempt logs are removed.

Stages
------

Clock tree: the same leaf and port-register moves as r29 (13 and 2 in the
base, 12 and 4 in the cut), and the same repair (331 and 115 hold buffers).
On placement parasitics the register latencies hardly moved (base 3.154 to
4.628 ns at ss after repair, as in r29): the estimate does not see the
detours round the banks.

Global route: no congested edge. Before the repair the total negative slack
on global-route parasitics was -25.68 ns (base) and -28.31 ns (cut), against
-22.65 and -34.18 in r29; after it, none. On the base's global-route
database, read back with the global-route estimate (scratch, one thread):

======================================  ============  ============
figure                                  r29           r31
======================================  ============  ============
slew misses                             128           67
clock pins over the slew limit          18            16
worst clock pin slew                    1.04 ns       0.78 ns
setup, hold                             -0.134,       +0.052,
                                        -0.284 ns     -0.016 ns
======================================  ============  ============

The bank 3 engine clock's 1.04 ns is gone. The 16 clock pins left are the
first level of lag group 3's dump clock, whose sinks lie on three sides of
bank 3, so no gate position spares the tree the way round the bank. The
same estimate gave no figures on the cut's global-route databases of
either run (0 misses, setup +2.3 ns: the cut's guides were not read back),
so only the stage's own log compares the cut.

Detailed route: the base reached 0 violations after 20 iterations in 112
minutes, the cut after 12 in 92 minutes (2,466,047 and 2,314,889 um). 87
and 113 nets were then over the antenna ratio, left to the ECO round.

ECO round, on extracted parasitics before its repair:

=====================================  ======================  ======================
figure                                 base (r29 / r31)        cut (r29 / r31)
=====================================  ======================  ======================
setup                                  -0.272 / +0.229 ns      -0.362 / -0.219 ns
hold                                   -0.630 / -0.036 ns      +0.035 / +0.029 ns
slew misses                            146 / 88                125 / 123
capacitance misses                     3 / 5                   5 / 6
macro outputs buffered                 - / 4                   - / 4
=====================================  ======================  ======================

The rest of the round, the final views and the sign-off of r31 follow below
as they are measured.
