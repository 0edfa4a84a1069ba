Runs r41 and r42: clock-slew causes at the tree stage, and the ECO round's legalizer
=====================================================================================

Two causes found on r37's databases, each fixed and judged without a
detailed route, beside r40.

r41: the cut's clock-slew misses and registers on branch nets
-------------------------------------------------------------

Cause. The nine registers of the cut over 150 ps at tt in r37 (worst
``u_interpolator/product_i[40]``, 162.66 ps) all hung on two leaf nets,
``clknet_leaf_19_clk_regs`` and ``clknet_leaf_1_clk_regs``, which also
carried clock pins of the delay macros. The clock-tree stage hangs each SRAM
clock pin on the leaf of its nearest flop, and that leaf then ran up to
533 um to the macro's pin. r37's ECO round rerouted those leaves and its
antenna rounds gave them 16 and 3 more diodes (1 and 1 in r33's routed
database, 17 and 4 after the round; counted by a scratch odb script on
``6_route.odb`` and ``6_eco.odb``).

A second kind showed up when r40's tree-stage databases were judged: the
tree builder leaves a few registers on branch nets, whose loads are leaf
buffers. The base's ``u_bank_1/done`` hung on ``clknet_5_27_0_clk_regs``
860 um from its driver, lag group 3's ``current_info[0]`` 145 um off its
branch, and the cut's lag group 0 ``a[5]`` on a branch with eleven leaf
buffers.

Fix (fd7f2f5, ``flow/cts.tcl``):

- each SRAM clock pin gets a twin of its leaf buffer: the same master on the
  same input net, placed beside it, driving the macro's pin alone;
- each register on a branch net moves to the nearest leaf below that branch
  within 150 um, or else gets a ``clkbuf_8`` leaf of its own beside it
  (``u_bank_1/done``'s nearest leaf of any ungated tree stood 488 um away,
  and hung there it still had 297.3 ps).

Trial. Branch ``sram-clock`` ran ``make cts-<rev>`` at two threads, niced,
beside r40, on copies of r40's placed databases (a62c5cf's placement), and
``scripts/clock_judge.tcl`` judged each tree-stage database (fresh global
route, calibrated clock RC; overflow 0 in every judge run). The figures are
the judge's estimates, not sign-off's:

============================================  ===========  ===========
judge, tree stage                             a62c5cf      fd7f2f5
============================================  ===========  ===========
base: clock pins over 150 ps at tt            16           0
base: worst clock-pin slew at tt              324.8 ps     117.2 ps
base: port registers over 0.3 / 0.5 ns (ss)   5 / 0        5 / 0
base: worst port register from the mean (ss)  -0.413 ns    -0.410 ns
cut: clock pins over 150 ps at tt             6            0
cut: worst clock-pin slew at tt               178.6 ps     139.9 ps
cut: port registers over 0.3 / 0.5 ns (ss)    1 / 0        3 / 0
cut: worst port register from the mean (ss)   +0.431 ns    +0.454 ns
============================================  ===========  ===========

The SRAM twins alone (without the branch step) gave base 2 and cut 1 pins
over 150 ps. The stage's own repair gave the same setup (TNS 0 after it)
and the same 346 hold buffers in the cut.

Reading. Both kinds are gone at the tree stage. The cut's worst port
register moves 23 ps towards the 0.5 ns limit. Whether routing keeps the
slews is measured only by the next run begun empty, since r40 started
before this change.

r42: the ECO round's legalizer
------------------------------

Cause. Counted by a scratch odb script on r37's pass databases (cells
present before and after a pass, moved over 20 um): the legalizer took
resized cells in full rows far from where they stood. In the base's second
and third passes, seven sum_i and product_i flops of lag groups 1 and 3
(``sdfxtp_1`` to ``_2``) and one gate landed 96 to 212 um away; in the
cut, bank 2's gates 30 to 121 um. Their nets then ran that far: lag
group 1's cell 5 leaf, whose flops had moved, reached 0.733 ns of slew at
tt at sign-off, and the next pass found new slew misses on the moved
cells' nets. The fallback on a failed legalization freed the cells within
20 um of every changed cell: 12,301 cells in the cut's first pass for two
wire buffers without a site, and 259 nets were rerouted.

Fix (926be18, ``flow/eco.tcl``):

- a resized cell that lands over 20 um from its place goes back to its old
  master and place, is held from resizing, and the repair runs again (up to
  three legalizations a pass);
- the fallback frees only the cells within 20 um of the cells the
  legalizer names (DPL-0035);
- a net over its slew limit whose loads all lie within 80 um is routed
  again, besides its driver's sizing.

Trial. A scratch copy of the pass session (extraction taken from r37's
SPEF of the same pass, stopped after legalization) ran on r37's pass
inputs at one thread:

==============  =========================================  ==================================
pass (r37)      r37's legalization                         926be18
==============  =========================================  ==================================
base, pass 2    3 resized cells moved 138 to 205 um         3 reverted; 0 old cells moved
base, pass 3    5 resized flops moved 96 to 212 um          5 reverted; worst move 7.8 um
cut, pass 1     12,301 cells freed; 8 resized cells 28      566 freed; 8 reverted; worst move
                to 70 um                                    14.6 um
cut, pass 2     4 resized cells moved 30 to 121 um          4 reverted; worst move 15.5 um
==============  =========================================  ==================================

In each, the repair after the revert reported the same setup, hold and
estimated misses as before it (base pass 2: +0.256 ns, 0 misses; cut
pass 2: +0.159 ns, 12 data-net misses on the estimate). Nothing was
routed. r40's ECO rounds are the first to run the change in full.
