Run r30: the ECO round of ce3938d on r29's routed databases, to sign-off
========================================================================

r30 continues the release run r29 in its clone. The clone was moved
forward from 38e6d07 to ce3938d at 12:02 UTC on the 26th. The commits in
between change ``flow/eco.tcl`` and docs only, and every stage's stamp up
to the routed database kept its content. ``SIGNOFF_RECORD=1 THREADS=7 make
signoff`` (``scripts/signoff.sh``) then reran the ECO round of both
revisions from r29's routed databases, wrote the final views and ran
``signoff run`` on both levels and the project's own checks. Synthesis
through detailed routing and the antenna rounds are r29's, which began from
an empty build folder at 8781ba2 (runs/r29_release.rst). So r30 is one
``make signoff`` of ce3938d over r29's stages, not a run begun empty.

What ce3938d changes
--------------------

- ``repair_design`` in the ECO round keeps 10% slew and capacitance
  margins instead of 30%. A net the repair has not touched keeps its
  extracted parasitics and needs no margin. On r29's routed databases the
  30% margin had resized 446 (base) and 563 (cut) cells whose extracted nets
  met their limits. The nets of each such cell were then rerouted.
- The round takes every pin that the router names in a DRT-1231 stop, and
  not only the first.

Before the commit, the repair was tried on r29's routed databases with
parasitics as in the round (scratch, one thread):

=========================  ==============  ==============
margin                     base            cut
=========================  ==============  ==============
0%: resized, new cells     12, 49          23, 19
10%: resized, new cells    22, 52          33, 22
10%: setup, hold after     +0.111, +0.052  +0.058, +0.091
repair (ns)
30% (r29's round):         446             563
resized by repair_design
=========================  ==============  ==============

ECO round
---------

=====================================  ======================  ======================
figure                                 base                    cut
=====================================  ======================  ======================
routed: setup, hold                    -0.272, -0.630 ns       -0.362, +0.035 ns
routed: slew, capacitance misses       146, 3                  125, 5
repair_design: resized, buffers        16, 8                   20, 21
repair_timing: resized, buffers,       7, 2, 41 (1 cloned)     13, 0, 1
hold buffers
after repair (estimates for changed    +0.111, +0.052 ns;      +0.058, +0.091 ns;
nets): setup, hold; slew, cap          50, 3                   12, 3
nets rerouted                          159 (r29: 1,560)        104 (r29: 1,883)
routing attempts                       1                       2 (DRT-1231)
antenna rounds: nets, diodes           3, 23                   5, 33; 1, 2
antenna nets left, router markers      0, 0                    0, 0
round's time                           59 min                  86 min
=====================================  ======================  ======================

The cut's first routing attempt stopped on the same two pins as in r29::

    [ERROR DRT-1231] Pin u_config_cdc/pending_hi\[5\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_pair_out/b_q\[6\]$_DFFE_PN0P_/RESET_B does not have access point

Both were taken at once. The second attempt cleared 138 nets round them
and reached 0 violations, but its stubborn-tile iterations at 46 and 2
violations took most of its 59 minutes. The same two pins stopped the
round in r29, with 1,883 nets rerouted, and in r30, with 104, so the stop
does not follow the size of the change.

Most of the 50 slew misses that the base's repair left are on clock nets,
which ``repair_design`` does not touch: the bank 3 engine clock's level-2
net (below) and the first levels of lag group 3's and lag group 1's dump
clocks. The 3 capacitance misses are SRAM read-data outputs, which it does
not buffer either.

Sign-off
--------

``make signoff`` ended ``7 passed, 2 failed``. Both failures were
``signoff run``, and each failed only on pending rows under which nothing
fails any more:

- ``xcor``: ``SIGNOFF FAIL (26 passed; failed: slack; open: clocks,
  electrical)``. The slack check failed only on "nothing fails under the
  pending row xcor:slack: remove the row".
- ``xcor_cut``: ``SIGNOFF FAIL (26 passed; failed: antenna, clocks; open:
  electrical)``. Antenna and clocks failed only on their pending rows
  (xcor_cut:antenna, xcor_cut:clocks).
- The project's checks all passed: the kept-edge comparison, the floorplan
  check on both final databases (with the scan rule of 7108a48, on the cut
  for the first time in ``make signoff``), the scan-shift and four-state
  checks and their bad cases.

f8d1750 removes those rows and the row of the cut's floorplan check, and
brings the clocks and electrical rows up to r30. ``signoff run`` was then
run again on both levels, on the same final databases, with that list
(``build/signoff_second``): ``xcor`` SIGNOFF OPEN (28 passed; open:
clocks, electrical) and ``xcor_cut`` SIGNOFF OPEN (29 passed; open:
electrical).

================================  ===========================  ===========================
figure (sign-off)                 base                         cut
================================  ===========================  ===========================
setup at ss (func)                +0.351 ns                    +0.381 ns
hold (worst corner)               +0.045 ns (tt)               +0.096 ns (ff)
clock slew at tt, pins over 150   493.4 ps, 19 of 6,763        141.31 ps, 0
port skew at ss                   0.427 ns                     0.415 ns
slew at ss: pins over, nets       54, 7 (worst 1.618 ns)       91, 10 (worst 1.817 ns)
capacitance at ss: pins over      3 (83.73 fF against 27.56)   3 (75.12 fF against 27.56)
antenna nets                      0                            0
DRC markers (236 rules), LVS      0, match                     0, match
IR drop (worst rail)              0.348% (6.26 mV)             0.376% (6.77 mV)
power, workload at tt             93.27 mW                     92.78 mW
wire length                       2,464,879 um                 2,318,574 um
================================  ===========================  ===========================

r25's sign-off, for comparison: base setup -4.700 ns, 616 slew and 46
capacitance pins over, 95 clock pins over 150 ps (633.67 ps); cut 525 and
45, port skew 0.556 ns, one antenna net.

The slew misses, by net (a scratch STA read of the final databases with
the sign-off's ss parasitics):

- base, 7 nets: ``clknet_2_3_0_u_bank_3/engine_clk`` (1.62 ns, 3 pins),
  the ``clk`` root buffer's net to the tree with 8 diodes (0.94 ns), lag
  group 3's dump clock first level (0.94 ns, 17 pins), lag group 1's
  (0.83 ns), lag group 3's pair clock at level 2 (0.77 ns), and two data
  nets (0.82 and 0.77 ns);
- cut, 10 nets: two lag group 3 product and scan nets (1.82 ns, 18 pins;
  1.40 ns, 13 pins), a buffered net with 11 diodes (1.13 ns), two
  ``u_subint_table`` nets driven by ``o21ai_0`` (0.97 and 0.86 ns), a
  ``clk_regs`` level-5 net and the ``clk`` root net, and three more lag
  group 3 nets.

The bank 3 engine clock
-----------------------

Bank 3's engine clock gate stands at (1,857, 525) um in the placement, north
of the bank, while its 96 sinks' centre is at (2,264, 132) um, south of it:
800 um away. The tree's level-2 buffer
``clkbuf_2_3_0_u_bank_3/engine_clk`` at (2,203, 496) then drives the two
leaves that the clock-tree stage moved beside their flops at y 48 and 53 um.
Its net carries 0.564 pF of extracted wire round the bank, against 0.148 pF
on the placement estimate and a slew of 1.04 ns on the global-route
estimate. On r29's placed base, 13 of the 21 clock gates stand over 100 um
from their sinks' centre, lag group 3's pair gate 956 um. The branch
``cts-gates`` moves such gates beside their sinks before the tree
(runs/r31_clock_gates.rst).

What r30 decided
----------------

- The ECO round with 10% margins changes 10 times fewer cells, and
  reroutes 159 and 104 nets in place of 1,560 and 1,883. The round took 59
  and 86 minutes, against over two hours in r29 without finishing.
- Setup and hold are met on both levels at sign-off. The cut's clocks and
  antenna pass, and so does the cut's floorplan check in ``make signoff``.
- Open: the base's clock slew at tt (19 pins), and electrical on both
  levels (54 and 91 slew pins on 7 and 10 nets, 3 capacitance pins each).
  Most of the base's are clock nets round bank 3. The cut's are data nets
  with long routes and antenna diodes.
- The sign-off's slews are still well over the round's own estimate for
  the nets that the round rerouted (the cut's 12 against 91).
