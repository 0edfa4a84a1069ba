Run r34: clock-net estimates against extraction, and the ECO round's DRT-1231
============================================================================

r34 is an analysis of r29's stage databases (r29's clock tree) and r30's
final databases with their sign-off SPEF at the slow corner (ss, 1.60 V,
100 C, max RC). ``scripts/clock_nets.tcl`` writes one line per clock net
(every net of signal type CLOCK) with its routed length by layer, wire and
total capacitance, driver slew, worst sink slew and worst latency, on one
database and one kind of parasitics. ``scripts/clock_correlation.py``
compares such a table with the one on the extracted database. All runs used
two threads. The typical corner was not run, so the 150 ps bar below is
applied to slews at ss, which only screens for it.

Estimates compared
------------------

==================  ==============================================================
name                parasitics
==================  ==============================================================
cts                 ``estimate_parasitics -placement`` on ``5_cts.odb``, platform RC
grt                 ``estimate_parasitics -global_routing`` on ``6_1_grt.odb``
extracted           ``final.odb`` with r30's ``xcor_slow.spef``
==================  ==============================================================

The placement estimate on ``final.odb`` itself gave nearly the same figures
as ``cts`` (sink slew slope 1.16 against 1.17 in the base, 1.12 in both in
the cut), so the placement changes after the tree do not matter here and
the error lies in the estimate itself.

The cut's ``6_1_grt.odb`` read back gives no wire on any net, with 1,001
warnings such as::

    [WARNING EST-0026] Missing route to pin u_config_cdc/_2667_/C in net _00_.

The cut's die starts at y = 35.36 um, so its global-route cells (6.9 um)
start there too. When the router loads guides from the database it snaps
each guide to multiples of the cell size counted from y = 0, which puts
every route 0.86 um off the cell centres that it uses for the pins. No pin
is then found on its route and the net gets no parasitics. The base's die
starts at 0 and is not affected. For the cut, ``grt`` below is therefore a
fresh global route of ``6_1_grt.odb`` with the stage's layer adjustments,
not the stage's own route. The same snapping will hit any later session
that reads the cut's guides back.

Where the estimate goes wrong
-----------------------------

Three causes, in order of the error they make.

The Steiner tree crosses macros that the router must go round. In the base,
``clknet_2_3_0_u_bank_3/engine_clk`` has a bounding box of 688 um, three
sinks whose L-shaped routes both cross a macro, and 2,848 um of routed
wire. The placement estimate gives it 146 fF and 266 ps of sink slew,
extraction 553 fF and 1,609 ps. The global route does go round (494 fF)
but still gives only 1,039 ps, because of the next cause.

Most clock wire is on met1 and met2. The estimate applies ``set_wire_rc
-clock`` only to non-leaf clock nets (those that clock no register), so
leaf nets are estimated as met1 signals. The layer range ``-clock
met3-met4`` does not hold either: bank 3's engine net above is a non-leaf
net with 1,324 um of its global route on met1 and met2. Of the routed clock
wire, 32% is on met1 and 24% on met2 in both revisions. Against the length
that the placement estimate uses, extraction gives:

==========================  ===========  ===========  ===========================
nets (base / cut)           routed vs.   met1+met2    R and C per estimated um,
                            estimated    share        extracted (platform)
==========================  ===========  ===========  ===========================
159 / 155 non-leaf nets     1.09 / 1.06  14% / 15%    0.79 ohm, 0.23 fF (0.157,
                                                      0.215 as met3)
633 / 587 leaf nets         1.05 / 1.06  93% / 93%    3.3 to 3.5 ohm, 0.20 fF
                                                      (0.893, 0.172 as met1)
==========================  ===========  ===========  ===========================

The detailed router also leaves met1 on non-leaf nets whose guides are on
met3. The base's ``clk_root12292`` has 1,690 um of met3 guides and ends
with 457 um of met1 and 1,260 um of met3. Its extracted sink slew is 944 ps
against 615 ps on the global route.

The per-layer values of the platform's RC file are low for clock nets at
the slow corner. A least-squares fit of the extracted capacitance and
summed resistance of every clock net against its routed length per layer
gives 0.18 to 0.19 fF and 1.9 to 2.0 ohm per um on met1, 0.18 fF and 1.6 to
1.7 ohm on met2, 0.23 fF on met3 and 0.19 to 0.20 fF on met4, and about
10 ohm per via. The met1 and met2 resistances include the li1 and contact
segments at the pins, so they are effective values for clock nets and not
the layers' own.

Fix tried
---------

Two RC files were read after the platform's, in scratch sessions only:

.. code-block:: tcl

   # placement estimate
   set_wire_rc -clock -resistance 7.9e-4 -capacitance 2.33e-4
   set_wire_rc -signal -resistance 3.4e-3 -capacitance 2.0e-4

   # global-route estimate
   set_layer_rc -layer met1 -resistance 1.95e-3 -capacitance 1.86e-4
   set_layer_rc -layer met2 -resistance 1.63e-3 -capacitance 1.79e-4
   set_layer_rc -layer met3 -resistance 1.567e-4 -capacitance 2.30e-4
   set_layer_rc -layer met4 -resistance 1.567e-4 -capacitance 1.96e-4

Worst sink slew per clock net at ss, estimate against extraction (slope of
extracted on estimated, mean and worst error of estimated minus extracted,
and the nets that the estimate puts on the wrong side of each bar):

========  =====================  =====  ====  ==========  ===========  ===========  ===========
revision  estimate               slope  r2    mean (ps)   worst (ps)   0.75 ns bar  150 ps bar
                                                                       missed,      missed,
                                                                       false        false
========  =====================  =====  ====  ==========  ===========  ===========  ===========
base      cts                    1.17   0.77  -8          -1,344       5, 0         3, 1
base      cts, calibrated        0.97   0.77  0           -1,309       2, 2         1, 3
base      grt                    1.23   0.97  -2          -570         3, 0         4, 1
base      grt, calibrated        1.02   0.98  +7          -287         1, 0         0, 4
cut       cts                    1.12   0.97  -7          -243         2, 0         11, 1
cut       cts, calibrated        0.93   0.96  +1          +205         0, 1         7, 2
cut       fresh grt              0.46   0.43  +3          +2,454       2, 1         9, 1
cut       fresh grt, calibrated  0.69   0.79  +10         +1,243       1, 2         2, 5
========  =====================  =====  ====  ==========  ===========  ===========  ===========

Extraction puts 5 (base) and 2 (cut) clock nets over 0.75 ns, and 116 to
118 and 114 to 117 over 150 ps at ss. The worst latency error, relative to
each table's mean, falls in the base from -1.35 ns (cts) and -0.55 ns (grt)
to +0.20 ns on the calibrated global route.

The calibrated global-route estimate is the one to judge clock ideas on in
the base: slope 1.02, worst error 287 ps on ``clk_root12292`` (the met1
left by the detailed router), and one net missed at 0.75 ns. The
calibrated placement estimate corrects the slope but cannot see a detour
round a macro. The cut's fresh global route is not the stage's route and
takes detours on a few nets that detailed routing did not take
(``u_bank_2/read_clk`` in one run, a lag group 1 pair clock net in the
other), so its figures do not measure the estimate. The cut's global
route, with loading and the estimate, took about two and a half minutes on
two threads.

The fitted values come from the same nets that they are checked on, so
the slopes above are a best case. The signal wire RC was fitted on leaf
clock nets only. Applied to data nets at the clock-tree stage it makes
repair more pessimistic by an amount not measured here.

DRT-1231 in the cut's ECO round
-------------------------------

``u_config_cdc/pending_hi[5]`` (``sdfrtp_1``, MX) and ``u_pair_out/b_q[6]``
(``sdfrtp_4``, MX) lose their RESET_B access in every ECO round because of
where their pin lies against the detailed router's first-pass tiles. The
router's first pass works in squares of seven global-route cells (48.3 um)
from the grid's origin. Each of the two RESET_B pins reaches across a tile
edge by a sliver, with every access point on the far side:

==============  ===========================  ===============  ==============
pin             met1 extent (um)             tile edge (um)   sliver (nm)
==============  ===========================  ===============  ==============
pending_hi[5]   y 325.095 to 325.665         y 325.160        65
b_q[6]          x 1,686.825 to 1,690.555     x 1,690.500      55
==============  ===========================  ===============  ==============

A tile whose route box holds part of a pin but none of its access points
raises DRT-1231 when it has to connect that pin. In the ECO round the pin's
own net keeps its wires, and those wires run into the sliver's tile
(``net8215`` on met1 from y 324.800 to 325.280, ``net8239`` on met1 east
to x 1,706.900), while the round has nets to route in that tile (one and
twelve nets without wires). The second attempt succeeds because it takes
the wires of those nets away, so the router routes them afresh. The main
routing stage has no such wires, so it never stops there. The master's
access points, the power straps (met4 VDD straps with via stacks down to
the met1 rail 1.2 um below the pins) and the neighbouring cells do not
explain it, since placement and wiring round both cells are the same in
``6_route.odb``, which routed without the error, and in the round's placed
database.

``scripts/pin_tile_edges.tcl`` lists every pin whose met1 reaches across a
first-pass tile edge by under 170 nm. On the round's placed databases it
finds 32 such pins in the cut (10 of them with their own net's wire
crossing the same edge) and 21 in the base (8). The two failing pins are
among the 10. Why the other eight did not fail was not settled.

The proposed fix at placement moves each listed cell by one site away from
an x edge, or into the neighbouring row for a y edge, before routing, so
that no pin sits across a tile edge. A cheaper fix in the ECO round takes
away, before its first detailed route, the wires of every net with a
listed pin. Neither was run through a detailed route.
