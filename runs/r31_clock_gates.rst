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

The cut's round buffered four SRAM read-data outputs, repaired to +0.064 and
+0.050 ns on its own estimate (20 slew misses, 0 capacitance), rerouted 99
nets, stopped once on DRT-1231 at ``pending_hi[5]`` as in r29 and r30, and
then repaired the 113 antenna nets in two rounds (330 and 13 diodes) to 0.
The whole round took 52 minutes. For the cut of r29 and r30, the three
antenna rounds after detailed routing took 130 minutes and the ECO round 86.

Sign-off of the cut
-------------------

``signoff run signoff/xcor_cut.toml --out build/signoff_r31/xcor_cut`` in
the work tree, with main's pending list of 97d0128 merged in:
``SIGNOFF FAIL xcor_cut (27 passed; failed: clocks, record; open:
electrical)``.

================================  ===========================  ===========================
figure                            cut, r30                     cut, r31
================================  ===========================  ===========================
setup at ss                       +0.381 ns                    +0.101 ns
hold                              +0.096 ns                    +0.052 ns
port skew at ss                   0.415 ns                     0.525 ns, 44 of 166 over
clock slew at tt                  141.31 ps, 0 over            170.87 ps, 9 over
slew at ss: pins over             91 (worst 1.817 ns)          55 (worst 1.438 ns)
capacitance at ss: pins over      3                            0
antenna nets, DRC, LVS            0, 0, match                  0, 0, match
================================  ===========================  ===========================

The record check fails on setup (+0.101 against r30's +0.381 ns, beyond its
tolerance) and on the excepted endpoints (4,078 against 4,074). The port
skew fails: the mean arrival at ss is 4.168 ns (r30: 4.203), and the
readout's port registers come at up to 4.693 ns (r30's worst port register:
4.619). The gates are sinks of the ``clk`` tree, so moving them changes
that tree too. Neither estimate saw this. On global-route parasitics, from
a fresh global route of each clock-tree database (scratch, four threads),
the port registers' worst distance from the mean at ss was 0.383 ns (r29)
and 0.382 ns (r31), with the mean at 3.922 and 3.924 ns.

Sign-off of the base
--------------------

The base's round buffered four SRAM read-data outputs, added 15 hold
buffers (+0.229 and +0.051 ns on its own estimate, 39 slew misses and 1
capacitance), rerouted 79 nets in one attempt, and repaired the 87 antenna
nets in three rounds (323, 25 and 20 diodes) to 0. The second round's
reroute stalled near 110 violations for about 20 iterations before it
reached 0. The whole round took 94 minutes. ``signoff run
signoff/xcor.toml --out build/signoff_r31/xcor``: ``SIGNOFF FAIL xcor (27
passed; failed: record; open: clocks, electrical)``. The record check fails
only on the excepted endpoints (4,158 against 4,164).

================================  ===========================  ===========================
figure                            base, r30                    base, r31
================================  ===========================  ===========================
setup at ss                       +0.351 ns                    +0.377 ns
hold                              +0.045 ns                    +0.025 ns
port skew at ss                   0.427 ns                     0.471 ns
clock slew at tt                  493.4 ps, 19 over            419.44 ps, 8 over
slew at ss: pins over             54 (worst 1.618 ns)          48 (worst 2.259 ns)
capacitance at ss: pins over      3                            1 (a lag group 3 restart
                                                               flop, 473.3 fF against 365.3)
antenna nets, DRC, LVS            0, 0, match                  0, 0, match
================================  ===========================  ===========================

The bank 3 engine clock's net is no longer among the slew misses (a scratch
STA read of the final database with the sign-off's ss parasitics): 7 nets,
two of them clock nets (lag group 3's dump and pair clocks), and the worst
is lag group 3's ``restart`` net (2.259 ns), whose flop is also the one
capacitance miss. The base's
clock pins over 150 ps at tt fall from 19 to 8, but the port skew moves
toward its bar.

So the gate move does not go to main. The buffers at macro outputs took the
cut's capacitance misses to 0, and the antenna repair inside the ECO round
left no net over the ratio: those two changes go to main in b06bfb9.
