r54 and r55: the outline on the stitched netlist, and the lag array that no longer waits for pairs
==================================================================================================

Both runs are ``make signoff`` begun empty at seven threads a revision. They
are the first of two changes: the outline is now sized on the stitched
netlist (50,892 cells of 402,102 um2 in the floorplan, 42.90% in the base
and 47.95% in the cut with a strip of 14 rows), and the lag cells' product
and sum stages run on gated clocks of their own, so that a finished
sub-integration is dumped once LAGS/2 + 1 pairs of the next one are in.
The new outline is 2,599.00 x 1,096.16 um (base) and 2,599.00 x 1,058.08 um
(cut).

r54 (119fe06): the cut's global route
-------------------------------------

The base placed, routed globally without overflow and routed in detail with
0 markers in 10 iterations (29 min). The cut stopped at global route::

    met2            231779        105173           45.38%             0 /  1 /  1
    met3            231547         76806           33.17%             1 /  1 / 84
    met4            129716         26070           20.10%             0 /  1 / 13
    global route: overflow 98, 5 congested edges

Three of the five edges lie in the west mouth of the cut's bank channel
(x 1,545 to 1,566 um, y 548 to 569 um), one over bank 0's north edge rows
and one at bank 2's top edge. Their nets are mostly the tracker's. We
counted the nets that cross x = 1,550 um with a pin east of it in the bank
channel: 313 in the cut, 184 of them the tracker's own, against 277 and 74
in the base, whose channel is 38 um taller. The placer had spread the
tracker from the middle region 50 to 200 um into the channel.

Three trials of the cut's stage on r54's databases in scratch folders:

=====================================================  ========  ===============
change                                                 overflow  congested edges
=====================================================  ========  ===============
none (r54)                                             98        5
met4 without reserve, as in the base                   61        12
15% screen on the channel's first 200 um (floorplan)   111       26
25% of met1 in reserve instead of 30%                  0         0
=====================================================  ========  ===============

The screen moved the tracker further into the channel (its crossing nets
fell only to 118) and the edges moved east with it. e08c9e6 keeps 25% of
met1 in the cut, and the stage's repair and antenna rounds were clean with
it. r54 was then stopped, in the base's ECO round, for r55.

r55 (e77830e)
-------------

Both revisions routed globally without overflow and in detail with 0
markers (base 10 iterations, 27 min; cut 17 iterations, 37 min, from 48,606
markers after the first). The ECO rounds were clean, the base's at its
fourth extraction and the cut's at its third. At sign-off the cut passed
every design check, and the base every one but ``clocks``::

    FAIL  clocks       13 of 16 items passed
        fail port_skew/func/ss_100C_1v60/clk: 0.63839 ns (at most 0.5),
          u_lag_array/g_group[0].u_group/g_cell[1].u_cell/a[7]$_DFF_P_/CLK at 5.137, mean 4.498;
          2 of 166 port registers over
        fail slew/func/tt_025C_1v80: 154.77 ps (at most 150),
          u_lag_array/g_group[3].u_group/g_cell[3].u_cell/product_q[3]$_DFF_P_/CLK; 15 of 6771 pins over

The worst port register, a[7] of lag group 0's cell 1 A register, starts
scan chain 2 (``scan_in[2]`` on its scan input), and its neighbour a[6]
ends chain 1 and drives ``scan_out[1]``. Function mode
times the scan ports like the station streams, so these flops count as port
registers, but the tree stage's port-register step looks only at the
``sta_``, ``ro_``, ``dm_``, ``ring_`` and ``pair_`` ports, so it never tried
to hang them nearer the mean. That step could not have mended it, though.
In a session on r55's final base with the flow's extraction at ss, every one
of the eight leaves of lag group 0's gated ``pair_clk`` tree arrives within
0.06 ns of a[7], and the same group's ``dump_clk`` leaves about 0.64 ns
earlier, near the mean, so the whole ``pair_clk`` tree stands late. Where
r50's chains ended was not checked. The slew misses are on
lag group 3's ``product_clk`` tree, one of the eight that the lag-array
change added. Neither was fixed in this session.

==========================  ==================  ==================
sign-off figure             base                cut
==========================  ==================  ==================
setup, worst (ss)           +1.072 ns           +0.541 ns
hold, worst (ff)            +0.050 ns           +0.036 ns
port skew at ss, clk        0.638 ns (miss)     0.398 ns
clock slew at tt            154.77 ps (miss)    148.85 ps
slew at ss, worst           0.613 ns, 0 over    0.566 ns, 0 over
IR drop, worst rail         0.367%              0.378%
power, workload at tt       94.32 mW            93.96 mW
placed cells                59,490              58,818
DRC, LVS, antenna           pass                pass
==========================  ==================  ==================

Setup and hold are estimates, since the SRAM arcs come from the macros'
typical view with a 10% derate. ``record`` failed in both levels on the
pending rows ``xcor:record`` and ``xcor_cut:record``, which should not have
been listed: under ``--record`` the run writes its figures to
``runs/signoff.csv`` and compares none. The rows are removed, and the
recorded figures are committed. ``rebuilt`` was open in both, since the
committed views were of the previous outline. The project's own checks
passed: both ECO verdicts, the final-database checks (utilization 42.90% and
47.95%, scan shift on all nine chains, four-state), the kept-edge
comparison with the strip at 38.08 um, and the LEF pin comparison with its
bad case. The views are now committed from r55, and no run of the commit
that holds them has rebuilt them.
