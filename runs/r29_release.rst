Run r29: the release run of 8781ba2
===================================

``SIGNOFF_RECORD=1 THREADS=7 make signoff`` in a fresh clone of 8781ba2
with an empty build folder and an empty home folder, begun at 05:44 UTC on
the 26th, with nothing moved forward or restarted while it ran. 8781ba2
carries the changes judged in r27 and r28: the ECO round's repair on
extracted parasitics with estimates for the nets it changes, leaf clock
buffers moved beside their sinks, port registers far from the mean arrival
moved to a nearer leaf, and nets over 600 um split with 30% slew and
capacitance margins at global route; and the floorplan check's scan rule
that counts delay buffers.

Stages
------

Clock tree (both revisions): 13 leaf buffers moved in the base and 11 in
the cut; 2 and 4 port registers moved to another leaf. After the stage's
repair, on placement parasitics, setup +0.23 and +0.27 ns, hold +0.10 ns in
both; latency at ss 3.154 to 4.628 ns (base) and 3.494 to 4.558 ns (cut).
On the same databases the clock pins over 150 ps at tt were 10 (base) and 9
(cut), and the port registers' largest distance from the mean at ss 0.521
and 0.442 ns (the measures of r28).

Global route: no congested edge in either revision. Before the repair
setup was -0.74 ns (TNS -22.65) in the base and -0.56 ns (TNS -34.18) in
the cut, on global-route parasitics; ``repair_design`` found 1,637 and 1,617
slew, 98 and 117 capacitance violations and 377 and 236 long wires,
resized 1,467 and 1,470 cells and inserted 704 and 577 buffers; after the
repair setup was +0.06 and +0.13 ns, hold +0.05 and +0.07 ns. The antenna
repair's five rounds placed 1,616, 288, 84, 50 and 33 diodes (base) and
1,625, 329, 84, 49 and 49 (cut).

Detailed route: the base reached 0 violations after 28 iterations, the cut
after 22 (2,481,187 and 2,327,816 um of wire). The first antenna check then
found 86 (base) and 116 (cut) nets over the ratio.

Antenna rounds after detailed routing: the base's three rounds found 86, 17
and 2 nets and placed 319, 48 and 13 diodes, and 1 net was left over the
ratio; the cut's found 116, 22 and 5 nets and placed 334, 68 and 30 diodes,
and 2 nets were left. Each reroute ended at 0 violations.

ECO round, on the extracted parasitics of the routed databases (ss and ff),
with the repair of r27:

=====================================  ======================  ======================
figure                                 base                    cut
=====================================  ======================  ======================
routed: setup, hold                    -0.272, -0.630 ns       -0.362, +0.035 ns
routed: slew, capacitance misses       146, 3                  125, 5
repair: resized, buffers, hold buffers 446, 67, 41             563, 76, 1
after repair (estimates for changed    +0.111, +0.052 ns;      +0.058, +0.096 ns;
nets): setup, hold; slew, cap          39, 3                   12, 3
nets rerouted                          1,560                   -
=====================================  ======================  ======================

r25's routed databases had 1,184 and 1,247 slew misses before their ECO
round; the split and margins at global route took that to 146 and 125. The
base's hold miss before the round (-0.630 ns at ff) lies inside bank 3: the
``read_word`` and ``dump_word`` shift registers south of the bank. The
clock-tree stage moved both of their leaf buffers
(``clkbuf_3_5__f_u_bank_3/engine_clk`` and ``clkbuf_3_7__f_...``) from y 495
and 520 um, north of the bank, to y 41 and 52 um beside their flops; their
parents stayed north of the bank, one straight above at x 2,486 um and one
at x 2,197 um, so the two input wires run round the bank with different
lengths. read_word[25] is clocked at 1.569 ns and read_word[26], on the
other leaf, at 2.220 ns at ff, and the scan path between them misses hold by
0.286 ns. The repair at the clock tree and at global route had seen hold
met (+0.10 and +0.05 ns) on estimates.

The cut's round stopped in legalisation::

    [INFO DPL-0034] Detailed placement failed on the following 4 instances:
    [INFO DPL-0035]  u_lag_array/g_group\[3\].u_group/dump_pulse$_DFF_PN0_
    [INFO DPL-0035]  u_lag_array/g_group\[1\].u_group/g_cell\[0\].u_cell/sum_q\[3\]$_DFF_P_
    [INFO DPL-0035]  u_bank_1/dump_word\[8\]$_DFF_P_
    [INFO DPL-0035]  u_lag_array/g_group\[3\].u_group/g_cell\[5\].u_cell/hold_i\[5\]$_DFF_P_
    [ERROR DPL-0036] Detailed placement failed.
    Error: eco.tcl, 170 DPL-0036

With every unchanged cell locked, four resized flops found no room. ``make
-j2 final`` then failed, and ``scripts/signoff.sh`` ended with "the flow
failed" before any sign-off step. 38e6d07 frees the cells within 20 um of
the new and resized ones when that happens, and then all cells; cells that
move are routed again with the changed nets. The clone was moved forward to
38e6d07 (the commits between change only the runs records, the README and
this fallback) and ``make build/flow/cut/6_eco.odb`` restarted the cut's
round from its routed database.

The base's round ran on with the script of 8781ba2 and never reached the
fallback. Its detailed route of the 1,560 changed nets took 65 minutes and ended at
12 markers, and its first antenna round found 52 nets and placed 243
diodes.

The cut's restarted round freed 45,325 cells within 20 um of the changed
ones, and legalised them. It rerouted 1,883 nets. Its detailed route then
stopped twice on a pin without an access point::

    [ERROR DRT-1231] Pin u_config_cdc/pending_hi\[5\]$_DFFE_PN0P_/RESET_B does not have access point
    [ERROR DRT-1231] Pin u_pair_out/b_q\[6\]$_DFFE_PN0P_/RESET_B does not have access point

The first attempt reported both pins, but the round takes only the first
into ``eco/access.txt`` on each attempt. So the second attempt cleared 78
nets round ``pending_hi[5]`` and stopped on ``b_q[6]``, and the third cleared
132 nets round both. ``pending_hi[5]`` also stopped r25's cut round.

State at landing
----------------

Both runs were stopped at landing, about six hours and 40 minutes into the
session:

- base: in the ECO round's last step. The first antenna round found 52
  nets, placed 243 diodes, and its reroute ended at 5 markers. The second
  found 1 net and placed 15 diodes, and its reroute stood at 13 markers.
  ``6_eco.odb`` was not written.
- cut: in the ECO round's third routing attempt, at 3,479 violations after
  9 iterations.

r29 has no final database, GDS or sign-off report. The last sign-off of
both levels is still r25's.

What r29 decided
----------------

- Splitting long nets with margins at global route, together with the
  antenna repair there, takes the routed slew misses from 1,184 and 1,247
  (r25) to 146 and 125.
- The ECO repair on mixed parasitics leaves setup and hold met on its own
  estimate, with no clkbuf_1 wire buffers. Its routed result is not
  measured yet.
- The ECO round's detailed route of 1,500 to 1,900 changed nets takes over
  an hour, and its antenna rounds take about as long again. That is too
  long for the release run's budget. The next round should change fewer
  cells: resize drivers only on nets over their limit, and leave the
  margin to global route.
- The leaf moves of the clock-tree stage make skew inside bank 3 that only
  routed parasitics show (0.65 ns at ff between neighbouring flops).
- DRT-1231 on ``pending_hi[5]`` recurs; the round should take every pin
  that the router names on each attempt.
