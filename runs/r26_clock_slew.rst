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

H is on the branch ``cts-far-sinks`` (e447772), whose full run began at
02:00 beside the release run in a build folder of its own. It changes the
clock arrivals, so the port skew and hold after the tree must be read again
there. The release run (r25) keeps the tree without it.
