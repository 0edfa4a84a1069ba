Run r35: a clock judge at the tree stage, and tree variants judged with it
==========================================================================

r35 builds a judge that times a clock-tree database (``5_cts.odb``) the
way the routed block will be timed, checks it against the routed and
signed-off databases of r29 to r31, and then judges variants of
``flow/cts.tcl`` built from r29's placed databases. Every run used two
threads, in a work tree of its own, one or two tool processes at a time.
None of the variants went through global or detailed routing, so every
variant figure below is the judge's estimate.

The judge
---------

``scripts/clock_judge.tcl`` reads a tree-stage database, routes it afresh
with the global-route stage's layers and adjustments, and times it at ss
and tt with the functional SDC (5% OCV, clocks propagated, port budgets
from the mean arrival). The RC of met1 to met4 is the clock-net fit of
r34. At tt that RC is scaled by the ratio of nominal to maximum RC that
r30's sign-off SPEF gives on the clock nets (0.864 for resistance, 0.919
for capacitance). It prints:

- for each clock and corner, the mean register arrival and the worst port
  register's offset from it, with the counts over 0.5 and 0.3 ns;
- the register clock pins over 150 ps at tt (SRAM clock pins left out, as
  sign-off counts them);
- the clock nets whose worst sink slew is over 0.75 ns at ss;
- the global route's overflow, and the worst setup slack on this
  parasitic estimate.

With ``TABLE`` set it also writes one line per register clock pin. The
port registers are those that ``port_registers`` in ``flow/cts.tcl``
finds, plus the first and last registers of the scan chains, since
sign-off holds those too: that gives sign-off's own counts of 166 on
``clk`` and 128 on ``ring_clk``, where the proc alone finds 150 and 126.
We route afresh because the cut's global-route database read back gives
no wire (r34). A run takes 2 to 3 minutes and 1.1 GB. The judge stops
when a register clock pin is not on a clock buffer, when a pin has no
route, arrival or slew, and when the router's report has no overflow
total. On r29's placed base it stops with::

    Error: clock_judge.tcl, 46 6763 register clock pins of 4_place.odb are not on a clock buffer: judge a database after the clock tree

A first guard that only looked for clock buffer cells let that database
through (r29's repair uses clkbuf cells on data nets) and judged it with
a mean arrival of 63 ns. The figures below were made before that guard
and the overflow line went in; the final script gives the same figures
on r31's cut and on (e)'s base.

Validation
----------

The judge ran on r29's and r31's ``5_cts.odb`` of both revisions. The
routed figures are those of sign-off on r30's final databases (r29's
route and r30's ECO round) and on r31's final databases, with the
per-register arrivals and slews from sign-off's own timing tables.

========  ==================  ==================  =============  ===============  ================
tree      port skew at ss,    port registers      clock pins     clock nets over  mean arrival at
          judged / routed     over 0.5 ns,        over 150 ps    0.75 ns at ss,   ss, judged /
          (ns)                judged / routed     at tt,         judged /         routed (ns)
                                                  judged /       routed
                                                  routed
========  ==================  ==================  =============  ===============  ================
r29 base  0.524 / 0.427       5 / 0               26 / 19        3 / 5            4.160 / 4.306
r29 cut   0.532 / 0.415       27 / 0              6 / 0          4 / 2            4.177 / 4.203
r31 base  0.523 / 0.471       5 / 0               26 / 8         3 / 2            4.161 / 4.189
r31 cut   0.435 / 0.525       0 / 44              6 / 9          3 / not listed   4.150 / 4.168
========  ==================  ==================  =============  ===============  ================

Register by register, against the routed offsets from the mean at ss:

========  =====================  ====================  ===========================
tree      all registers: slope,  port registers:       port registers: error of
          r2                     slope, r2             judged offset, mean and
                                                       worst (ns)
========  =====================  ====================  ===========================
r29 base  0.87, 0.85             1.02, 0.94            +0.012, +0.167
r29 cut   1.01, 0.88             1.43, 0.97            +0.044, +0.181
r31 base  0.92, 0.97             0.97, 0.94            -0.025, +0.098
r31 cut   0.93, 0.95             0.69, 0.89            -0.060, -0.207
========  =====================  ====================  ===========================

So the judge does not predict that r31's cut rises to 0.525 ns while
r30's stays at 0.415, nor that r31's base has fewer clock pins over 150
ps. It could not, because r29 and r31 built the same tree.

**The tree builder moves the clock gates itself.** OpenROAD 26Q2's
``clock_tree_synthesis`` puts every clock gate in the middle of its
output net's box before it builds the gated tree. Bank 3's engine gate
stood at (1,856.6, 525.0) um after placement. r31 moved it to (2,271.3,
50.3) um, and the builder then put it at (1,957.3, 291.0) um, which is
exactly where r29's tree has it. Every one of the 21 gates stands in the
same place in r29's and r31's tree databases, but for one read gate in
the cut that is 2.8 um off. Between the two, only 55 cells (base) and 173
(cut) differ in location, mostly small logic and hold cells, and six
clock buffers in the cut. The routed differences of r31 therefore come
after the tree, from routing and the ECO round.

**One net decides the cut's port skew.** In the cut, 45 of the readout's
81 port registers hang under ``clknet_5_22_0_clk_regs``, a level-5 net from
(1,613, 532) um in the middle region to leaves at the east edge, 877 um
long. Detailed routing gave it, from the same tree:

=====  ============  =====================================  ======================
run    routed (um)   by layer (um)                          readout registers from
                                                            the mean at ss (ns)
=====  ============  =====================================  ======================
r29    1,127         met2 23, met3 888, met4 216            +0.27 to +0.37
r31    1,429         met1 698, met2 40, met3 496, met4 195  +0.31 to +0.53
=====  ============  =====================================  ======================

``u_readout/ro_tlast_reg`` went from +0.281 to +0.525 ns, and the 44 port
registers that came over 0.5 ns in r31 all hang under that net. The
judge's own route goes either way too: it gave the readout +0.52 ns on
r29's tree and +0.32 ns on r31's. The
error of the judged offsets, by group of port registers (judged minus
routed, mean and worst, in ns):

========  ========================  ==================  ==================
tree      west inputs and delay     readout (81)        others (65)
          buffer (20)
========  ========================  ==================  ==================
r29 base  +0.074, +0.167            -0.004, -0.046      +0.014, +0.066
r29 cut   -0.005, +0.071            +0.109, +0.181      -0.021, -0.050
r31 base  +0.031, +0.098            -0.045, -0.065      -0.017, -0.055
r31 cut   +0.025, +0.080            -0.123, -0.207      -0.007, +0.062
========  ========================  ==================  ==================

Outside the cut's readout, the judge is within 0.07 ns of the routed
offset, except for the west input registers (``u_input/a_data_q``), which
it puts up to 0.17 ns later than routing does.

**Clock pin slew at tt.** The judge finds the same groups that sign-off
lists, with the same worst pin in the base
(``g_group[1]...g_cell[4]...hold_q[14]``, 512 ps judged, 493 ps routed):
bank 3's engine registers (9 judged, 9 routed in r30), the interpolator's
products (7, 6), two lag group 1 registers (2, 2) and the delay buffer's
capture flops (8 judged in the base, none routed in r30, 8 routed in
r31's cut). The capture flops sit at 150 to 175 ps, so whether they count
depends on the route. Between r30 and r31 the routed count on the same
tree went from 19 to 8.

**Clock nets over 0.75 ns.** The judge names lag group 3's dump and pair
nets and lag group 1's dump net, as sign-off did on r30's base, but not
bank 3's engine level-2 net (1.62 ns routed, with an antenna diode) nor
the ``clk`` root net (0.94 ns with 8 diodes). Neither can be seen before
the antenna repair and the detailed router's choice of met1.

The judge is good enough to compare trees whose port registers differ by
more than about 0.1 ns in the base. In the cut, figures that hang on the
readout's level-5 net carry about 0.2 ns either way. A variant is
therefore judged on both revisions and on the groups that move, not on
the worst figure alone.

Variants
--------

Each variant is ``flow/cts.tcl`` of main (with the ``clk`` spine) plus
one change, run on r29's ``4_place.odb`` of both revisions with
``REVISION=<rev> XCOR_THREADS=2 openroad -no_init -threads 2 -exit
cts.tcl`` and then judged.

(a) main's ``flow/cts.tcl`` as it stands.

(b) (a) plus r31's gate move before the tree. The builder moves the
gates back, so this is (a) with a few cells legalised differently.

(b2) (b) with the gates held firm while the tree is built, so that they
stay beside their sinks (bank 3's engine gate at (2,271.0, 46.2) um).

(c) (b2) with the port registers rehung on the judge's own arrivals (a
global route with the calibrated RC inside the tree stage, before the
rehang) and with the scan chains' end registers among them.

(d) (a) with leaf nets split at macros. On the base's judged trees, 24 of
the 26 clock pins over 150 ps at tt hang on a leaf whose sinks lie on
both sides of a macro or far along a channel: bank 3's engine leaf with
sinks north and south of the bank (487 um), the delay buffer's capture
leaf, which also takes two SRAM clock pins at the macros' far edge (438
um), and the interpolator's leaves along the delay macros (520 and 586
um). A leaf of
flops and SRAM pins whose sinks span over 250 um is cut at the widest gap
between them, and the far part gets a copy of the leaf buffer on the same
parent net. This split 9 leaves in the base and 5 in the cut.

(e) (d) with the rehang of (c).

(g) (d) with the scan ports (``scan_in*``, ``scan_out*``) in
``port_registers``, the change proposed below.

(f) (d) with a repeater on every non-leaf clock net whose buffer loads
reach over 500 um from its driver, placed halfway to those loads, so that
the readout's 877 um net is cut in two.

Judged figures (port skew at ss with its register, port registers over
0.3 ns, clock pins over 150 ps at tt, clock nets over 0.75 ns at ss, mean
arrival at ss):

=======  ========  =========================  ======  ===========  ===========  ========
variant  revision  port skew at ss (ns)       over    pins over    nets over    mean
                                              0.3 ns  150 ps (tt)  0.75 ns      (ns)
=======  ========  =========================  ======  ===========  ===========  ========
r29      base      0.524 (``a_data_q[2]``)    16      26           3            4.160
r29      cut       0.532 (``ro_tdata_reg``)   80      6            4            4.177
(a)      base      0.341 (``u_bank_0/busy``)  1       26           2            4.085
(a)      cut       0.432 (``u_bank_0/busy``)  21      6            3            4.091
(b)      base      0.345 (``u_bank_0/busy``)  1       26           2            4.089
(b)      cut       0.352 (``u_bank_0/busy``)  30      6            3            4.082
(b2)     base      0.524 (``u_bank_0/busy``)  10      26           4            4.942
(b2)     cut       0.396 (lag group 2)        6       6            2            4.571
(c)      base      0.518 (``u_bank_0/busy``)  5       26           4            4.947
(d)      base      0.334 (``u_bank_0/busy``)  7       2            3            4.096
(d)      cut       0.617 (``ro_tvalid_reg``)  75      0            5            4.096
(e)      base      0.333 (``u_bank_0/busy``)  7       2            3            4.096
(e)      cut       0.431 (``u_bank_0/busy``)  6       0            3            4.089
(f)      cut       0.693 (``pair_out/b_q``)   67      0            3            4.165
(g)      base      0.334 (``u_bank_0/busy``)  7       2            3            4.096
(g)      cut       0.617 (``ro_tvalid_reg``)  75      0            5            4.096
=======  ========  =========================  ======  ===========  ===========  ========

The spine alone, (a), brings the judged port skew of both revisions
under 0.45 ns, against 0.52 and 0.53 ns on r29's trees, but leaves the 26
clock pins over 150 ps in the base. Its worst port register in both
revisions is ``u_bank_0/busy``, an end register of a scan chain, which
``port_registers`` in ``flow/cts.tcl`` does not see, so the rehang never
tries it.

Holding the gates beside their sinks, (b2), keeps bank 3's engine tree
off the bank, but the builder then balances the other trees to the late
gated ones: the mean arrival rises by 0.85 ns (base) and 0.48 ns (cut),
the clock pins over 150 ps stay at 26 and the base's port skew goes back
to 0.52 ns. The cut's global route was congested in (b2). (c) could not
help the base, because ``u_bank_0/busy`` has no leaf of its own tree
within 150 um that is nearer the mean, and (c) was not run on the cut.

Splitting the leaves, (d), takes the base's clock pins over 150 ps from
26 to 2 and the cut's from 6 to 0, with the base's port skew at 0.334 ns.
The two pins left are lag group 1 registers that the builder hung
directly on a level-1 net (555 um), which is not a leaf. The cut's 0.617
ns is the readout under ``clknet_5_22_0_clk_regs`` again: the split did
not touch that subtree, and the judge's route put 1.09 ns of slew on the
net this time against under 0.64 ns in (a).

The rehang on the judge's arrivals, (e), changes little in the base (6
registers moved, the same figures as (d)). In the cut it moves 55 port
registers: 27 readout and 4 pair output registers that the tree stage's
own global route put 0.35 to 0.38 ns late, and 24 model port registers
0.32 ns early. The judge then gives 0.431 ns with 6 port registers over
0.3 ns, against 75 in (d). For the readout this balance rests on the
global router's choice for ``clknet_5_22_0_clk_regs``. If detailed
routing then takes the short way, as it did in r29, the moved readout
registers come early instead, so (e) does not remove the hazard, it
moves it. The worst register in both revisions stays ``u_bank_0/busy``,
which sits under bank 0's engine gate and has no leaf of its own gated
tree within 150 um that comes nearer the mean.

The repeaters of (f) were placed halfway to the far loads without regard
to the macros. Twelve of the seventeen fell on a macro and were
legalised away from that point, the pair output and readout trees came
apart, and the port skew went to 0.693 ns. It was not run on the base.

(g) gives the same trees and figures as (d). Its rehang now sees
``u_bank_0/busy`` (+0.361 ns on placement parasitics in the base) and the
west input registers, and finds no nearer leaf for any of them.

No variant reaches a judged port skew under 0.4 ns on both revisions
with fewer clock pins over 150 ps in the base. (e) comes nearest: 0.333
and 0.431 ns, with the base's clock pins over 150 ps at tt down from 26
to 2 and the cut's from 6 to 0.

Proposed change
---------------

The change of (g) goes into ``flow/cts.tcl``: the leaf split after the
SRAM clock pins are hung on the register tree, and the scan ports in
``port_registers``, so that the rehang and its report see the 16
scan-chain registers that sign-off holds. The gate move
of r31 should not go in: the builder undoes it, and holding the gates
costs about 0.5 to 0.85 ns of insertion delay for no gain in slew. The rehang on
the judge's arrivals is not proposed until the readout's level-5 net in
the cut has a fix of its own, at routing (its met1) or in the tree, since
until then the cut's port skew can land anywhere between about 0.42 and
0.62 ns on the same tree. The change should be proven by a routed run of
both revisions before it lands.

Not run or not checked
----------------------

- No variant was routed or signed off. The judge's error on the base's
  port registers is up to 0.17 ns and on the cut's readout about 0.2 ns,
  so a variant's figure needs a routed run before it is relied on.
- The tt RC scale comes from the clock nets of one SPEF (r30's base).
- Variant (c) ran on the base only and (f) on the cut only.
- The flow's own noise was not measured beyond (a) against (b), which
  differ only in a few cells legalised elsewhere and give 0.432 and 0.352
  ns in the cut.
- The judge does not see antenna diodes, which the global-route stage
  adds, nor met1 that the detailed router leaves on non-leaf clock nets.
