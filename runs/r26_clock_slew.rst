Run r26: clock slew at tt, trials on the base's placement
=========================================================

r24's sign-off of the routed base found the clock slew at tt over its limit
of 150 ps at 98 of 6,763 clock pins (worst 449.59 ps), and the port skew at
ss 30 ps over (0.530 ns against 0.5). r26 looks for the cause on the base's
placed database of the 0b1ca52 netlist (the release's placement), with the
clock-tree stage cut short after the SRAM clock pins are hung back on the
register tree, one thread per trial, in scratch folders.

Measure
-------

A script reads the tt Liberty, the database and the SDC, estimates
parasitics from the placement, and counts the register and macro clock pins
whose slew is over 150 ps. On the clock-tree database of r17 it gives 80 pins
over, the worst 395.1 ps at the same register as r24's sign-off
(``u_lag_array/g_group[1].u_group/g_cell[4].u_cell/hold_q[14]``), so the
measure follows the sign-off's at this stage.

Cause
-----

Of the 80 pins, 73 are on five leaf nets of bank 3's engine clock. Their
driver, ``clkbuf_3_7__f_u_bank_3/engine_clk``, stands at (2,116, 475) um,
on the bank's north edge, and its 19 registers lie in the south edge rows at
x 2,335 to 2,497 um and y 37 to 132 um: the builder placed the branch buffer
over the bank and legalisation moved it to the far side, so the leaf wire
runs round the bank. The worst register hangs directly on the first level
of lag group 1's gated clock, 525 um from its driver.

Trials
------

=====  ===============================================================  ==========  ===========
trial  change to the clock-tree stage                                    pins over   worst (ps)
=====  ===============================================================  ==========  ===========
A      none (the stage cut short)                                        67          386.5
B      sink clusters of 12 within 40 um                                  103         389.3
C      buffers every 80 um                                               57          391.2
D      B and C                                                           93          400.1
E      repair_clock_nets -max_wire_length 100 after the tree             25          187.7
F      repair_clock_nets -max_wire_length 60 after the tree              60          211.2
G      a clkbuf_16 at the sinks' centre of each leaf net whose sinks     10          358.1
       lie over 150 um from its driver (38 buffers)
H      sinks over 120 um from their net's driver grouped in 150 um        1           184.0
       squares, a clkbuf_8 at each group's centre (265 buffers)
=====  ===============================================================  ==========  ===========

The builder's own settings (B to D) do not move the buffers that stand on
the wrong side of a bank. repair_clock_nets (E, F) puts signal buffers
(buf_1 to buf_4) on the clock nets. H leaves one pin over, an SRAM clock pin
(``u_delay_buffer/g_macro[2].u_ram/u_sram/clk1``, 184.0 ps).

What follows
------------

H is on the branch ``cts-far-sinks`` (e447772). Its full run, in a build
folder of its own beside the release run, gave after the clock tree and its
repair (slow corner, registers on ``clk``):

========  ======================  ======================
revision  r25 (no far buffers)    branch (far buffers)
========  ======================  ======================
base      3.154 to 4.633 ns       3.926 to 5.947 ns
cut       3.494 to 4.558 ns       4.075 to 5.718 ns
========  ======================  ======================

with 265 and 216 far-sink buffers, setup TNS 0 after repair in both, and a
global route without congested edges. The buffers widen the spread of
clock arrival from 1.48 to 2.02 ns in the base, so the port skew must be
read again on a routed database before H joins the main line.

The branch's next commit (846561e) lets repair_design at global route split
nets over 600 um and keep 30% slew and capacitance margins, since the
release's routed databases had up to 40 antenna diodes on single long nets
and 1,184 (base) and 1,247 (cut) pins over the slew limit (r25). On the
base it found 1,628 slew and 97 capacitance violations and added 708
buffers; the antenna repair that followed found 822 violations and placed
1,684, 277, 57 and 29 diodes in its first four rounds, against 937
violations and 2,232, 598, 186 and 51 diodes in r25. That run was stopped
at its detailed route, to leave the cores to the release run.
