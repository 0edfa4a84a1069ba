Run r33: the closure flow from an empty build
=============================================

r33 is ``SIGNOFF_RECORD=1 THREADS=7 make signoff`` begun at 17:04 from a
clean clone of 658b794, with an empty build folder and an empty home folder,
both revisions side by side. It was the first run of the closure flow of
issue 12: the clk spine repeater, a global route that stops on any
overflow, and the ECO round in passes judged on their own extraction.

At 18:55, while both revisions were in detailed routing and before either
ECO stage began, the clone was moved forward to 52307bd. Its changes since
658b794 touch no input of synthesis, placement, the clock tree, global or
detailed routing (their content stamps are the same), so those stages are
what a build of 52307bd gives. It brought the ECO round's halfway buffers
and sliver clearing (9fcb44c, tested in r36), the final stage's views and
the bench's lag-product figure.

Through detailed routing
------------------------

Synthesis took 45 s, and both revisions were placed by 17:25, identical to
r29's placements. The spine put one repeater at (865.2, 565.4) um on the
clk trunk, and the tree stage's register spread at ss, on placement
parasitics, came out as in the trial:

==========================  ===============  ===============
clk registers at ss          base             cut
==========================  ===============  ===============
r29, after the tree          1.389 ns         1.052 ns
r33, after the tree          1.036 ns         0.757 ns
r33, after repair            1.178 ns         0.817 ns
port registers rehung        2                4
==========================  ===============  ===============

Global routing ended with overflow 0 and 0 congested edges on both
revisions, before and after its repair (``global route: overflow 0, 0
congested edges``), so the new stop did not trigger. The cut routed in
detail in 1 h 51 min and the base in 3 h 16 min, both with 0 router
markers, and 95 nets over the antenna ratio left in each for the ECO round.
The base spent about an hour of its route between 15 and 5 markers
(iterations 23 to 41), which the ECO round's own route would have cleared.

The cut's ECO round
-------------------

=====================================  ==========  ==========
figure, the round's own timer          pass 1 in   pass 2 in
=====================================  ==========  ==========
setup at ss (ns)                       +0.185      +0.180
hold at ff (ns)                        +0.069      +0.058
data-net slew misses (pins)            156         18
clock-net slew misses (pins)           8           11
capacitance misses                     4           0
nets rerouted                          96          21
=====================================  ==========  ==========

Pass 1 buffered four SRAM read-data outputs and gave 24 nets a halfway
buffer, and its route took one attempt with 23 sliver nets cleared. Its
three antenna rounds took the nets over the ratio from 96 to 12, 3 and 2
(345 diodes). Pass 2's route also took one attempt, but its first antenna
round stopped the stage::

    [ERROR DRT-1231] Pin u_ring_node/read_value\[10\]$_DFFE_PN0P_/RESET_B does not have access point
    Error: eco.tcl, 190 DRT-1231

That pin's net was one of the sliver nets, cleared and routed again in the
route step, while the antenna round's router ran without the clearing and
without the route step's retry. ``make -j2 final`` waited for the base's
route and then stopped, and ``make signoff`` ended at 20:53 with
``signoff: the flow failed``, without final views or sign-off. 6624138
clears the sliver nets before every detailed route of the round. The ECO
stages were then started again with it in the same clone, from the routed
databases: the cut at 20:45 (``make eco-cut``) and the base at 21:00
(``make eco-base``). These are not part of the ``make signoff`` run.

With 6624138 the cut's first pass cleared 22 and 23 sliver nets before
its antenna rounds, which took the nets over the ratio from 96 to 14 and 2,
and that pass's route and antenna rounds ran without DRT-1231. The base's
first pass found setup -0.100 ns, hold +0.016 ns, 75 slew misses on data
nets, 29 on clock nets and 6 capacitance misses, repaired them on its
estimate, and rerouted 90 nets with 17 sliver nets.

=====================================  =========  =========  =========  =========  =========
figure, the round's own timer          cut, 1 in  cut, 2 in  cut, 3 in  base, 1 in base, 2 in
=====================================  =========  =========  =========  =========  =========
setup at ss (ns)                       +0.185     +0.170     +0.168     -0.100     +0.019
hold at ff (ns)                        +0.069     +0.059     +0.068     +0.016     -0.002
data-net slew misses (pins)            156        18         20         75         52
clock-net slew misses (pins)           8          10         8          29         17
capacitance misses                     4          0          0          6          5
nets rerouted                          96         26         8          90         -
=====================================  =========  =========  =========  =========  =========

The passes did not converge. The cut's second and third passes each found
about 20 slew misses on data nets that the pass before had cleared on its
estimate. They sit round bank 2, next to the strip the cut gives up
(``u_bank_2/_0378_``, ``u_bank_2/dump_word[2]``), and two were the nets of
earlier halfway buffers (``u_bank_2/eco_slew_net_1_1712132``), so the
rerouted halves detoured again. All antenna rounds of both stages ran
without DRT-1231, and each pass ended with 0 to 2 nets over the antenna
ratio. Both stages were stopped at landing, at 22:25, the cut in its third
pass's route and the base in its second pass's repair.

Not run or not reached
----------------------

- Neither revision's final views, ``signoff run`` or the project's own
  checks ran in r33, so r33 has no sign-off figure. The latest sign-off is
  still r30's.
- Neither ECO stage reached its verdict before landing. The antenna
  rounds' clearing held in all three passes that reached them, but the data nets round the cut's
  bank 2 kept coming back over their limit, so the round would have
  failed its stage after the third pass if those nets stayed.
- The clk trunk's slew after the spine repeater was not measured on the
  routed databases.
- The base's routing time is the long pole of a whole run: 3 h 16 min of
  detailed routing, against 1 h 51 min for the cut, with both revisions
  side by side at seven threads each and two-thread trials beside them for
  part of the time.
