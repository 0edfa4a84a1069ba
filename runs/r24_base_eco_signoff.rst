Run r24: the routed base of r19 through the ECO round, final views and sign-off
===============================================================================

r24 took the base's routed database of r19 (the 0b1ca52 netlist, routed at
d5fded8 with three antenna rounds; routing, ECO and final scripts unchanged
since) through the ECO round, the final views and ``signoff run`` on
``xcor``, in a work tree of 893fcc4 with its own build folder, seven threads.
It ran beside the release run (r25) so that the last stages and the sign-off
were seen once before the release run reached them. Its layout comes from the
global-route settings before e8a220e, so its figures are not those of the
release.

First attempt: the ECO round stops at DRT-0352
-----------------------------------------------

The round measured the routed base on its own extraction::

  setup -0.758 ns, hold -0.020 ns, 1587 slew and 39 capacitance misses

repair_design resized 239 cells and added 45 buffers, repair_timing reached
+0.042 ns, and the hold repair added 35 buffers. The 883 nets that these
touched were rerouted from 8,527 violations to none in 21 passes
(22 minutes). The antenna check then found 27 nets, the repair placed 199
diodes, and the detailed router refused to start::

  [ERROR DRT-0352] Input route guides are congested.

The diodes' global reroute ran in the session whose incremental global
route had repaired timing, and it marked the guides of congested nets. The
routing stage's antenna rounds read their guides from the database and never
met this.

Fix (b70dccd)
-------------

The ECO round writes its routed database and runs the antenna rounds, fill
and checks in a session of its own. A routed database with antenna
violations and no timing miss now also goes through those rounds, where it
had passed unchanged.

Second attempt
--------------

The same round, deterministic at seven threads, again rerouted the 883 nets
to zero violations. The new session found 27 nets (199 diodes; reroute from
1,784 violations to none in 13 passes), then 4 nets (20 diodes; from 901 to
none in 8 passes), then none::

  [INFO ANT-0002] Found 0 net violations.

The final views took two minutes. On their own extraction::

  slow corner, extracted: worst slack max 0.099, min 0.263
  fast corner, extracted: worst slack max 4.553, min 0.049

Sign-off
--------

``signoff run signoff/xcor.toml`` took 15 minutes. Every check that the
pending list still held open for want of a final database now passed, and so
fails only because its pending row must go: gatesim, equiv, rtl, structure,
crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc,
lvs, corners, parasitics, slack, sdc, constrained and exceptions. The figures:

=====================  ==============================================
setup, ss              +0.101 ns (``u_interpolator/product_i[35]``)
hold, ff               +0.046 ns
router violations      0
DRC (236 rules)        0
LVS                    140,284 instances, 56,470 nets, 148 ports match
antenna                0 nets
IR drop                0.351% (VDD), 0.343% (VSS)
power, workload        92.68 mW
=====================  ==============================================

Misses:

- clocks: the clock slew at tt is 449.59 ps against 150 ps at 98 of 6,763
  clock pins. The worst, ``u_lag_array/g_group[1]...g_cell[4]...hold_q[14]``,
  hangs directly on the net that the tree's first level drives for lag group
  1's gated clock (``clkbuf_1_1__f_...dump_clk``), 0.311 pF of wire from
  (1,962, 1,005) to leaf buffers between y 518 and 1,073 um around the
  north-east bank. Port skew at ss is 0.530 ns against 0.5 (2 of 166 port
  registers).
- electrical: 645 pins over the 0.75 ns slew limit at ss and 53 over their
  capacitance limit. The worst is ``u_bank_3/net9109``, a net of 0.897 pF
  wire that a placement buffer (buf_6) drives from the channel north of the
  south-east bank round it to the south edge rows; 11 of its 13 pins are
  antenna diodes. The project's own extraction agrees (644 slew and 53
  capacitance misses). The ECO's repair_design found only 308 slew
  violations, since it judges rebuffered nets without their routed
  parasitics (``EST-0027 no estimated parasitics. Using wire load models``).
- record: the run was made without ``--record``.

The project's own checks on the final base, run by hand from the work tree:
scan shift 9 of 9 chains, four-state 6 of 6, floorplan check passes
(42.91%).
