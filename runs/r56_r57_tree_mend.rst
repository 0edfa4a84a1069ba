r56 and r57: gated trees toward the mean, long leaves split
===========================================================

r55's base missed ``clocks`` twice. Port skew at ss was 0.638 ns against
0.5, at a[7] of lag group 0's cell 1, which starts scan chain 2, and its
neighbour a[6], which ends chain 1. Every register behind that group's
``pair_clk`` gate came at 5.07 to 5.13 ns against a mean of 4.50 ns,
because the builder had hung the gate on a net that arrived at 4.06 ns,
behind its own delay buffers. The tree stage's port-register step left the
scan ports out, and it could not have helped, as it only moves a register
within its own tree. Clock slew at tt was 154.77 ps against 150 on the 15
pins of lag group 3's ``product_clk`` leaf ``clkbuf_3_3__f``, which drove
its registers over 492 um.

Fix (cd49030)
-------------

The tree stage now moves the clock pin of each lag-array gate, and of each
gate that clocks a port register, whose registers stand over 0.25 ns from
the mean at ss, to a free-tree net within 250 um. A candidate is judged at
its pin nearest the gate, and a move stands only if a fresh estimate shows
the gate's registers 0.05 ns nearer the mean and the worst port register at
most 0.02 ns farther from it. Delay buffers left driving nothing are
removed. Leaf nets over 300 um across whose sinks the estimate puts over
0.18 ns at ss are split in two, and the scan ports' registers count as
port registers.

The stage was tried four times on r55's placed databases in a scratch
folder, each judged by ``scripts/clock_judge.tcl`` (a fresh global route
with the clock-calibrated RC)::

    r55 tree    clk at slow: worst +0.625 ns (g_group[0] ... a[7]), 2 over 0.5 ns, 98 over 0.3 ns
                clock pins over 150 ps at typical: 15 of 6771, worst 163.8 ps
    cd49030     clk at slow: worst +0.467 ns (u_input/a_data_q[5]), 0 over 0.5 ns, 30 over 0.3 ns
                clock pins over 150 ps at typical: 0 of 6771, worst 136.9 ps

The first try moved lag-array gates by the arrival at their new net's
driver and measured nothing afterwards. Two gates hung on the delay
buffers ahead of bank 0's engine gate made that tree 0.12 ns later, and
its port register ``u_bank_0/busy`` came to 0.48 ns in the judge. Hence
the nearest-pin arrival and the measured check on the worst port register.
The judge's global route of the cut overflows (78 to 151), and its port
figures for the cut swung between 0.64 ns late and 0.65 ns early over the
tries, while r55's own tree gave 0.748 ns there against 0.398 ns at
sign-off. The cut was therefore judged only on the stage's own estimate
(worst port register 0.502 to 0.364 ns at ss), and its gate of lag group
3's ``pair_clk`` now hangs on the level-1 branch ``clknet_1_1_0_clk_regs``,
a move that only sign-off judges.

The stage then took one procedure for the clock buffers it adds
(1f0a698). Run on r56's placed databases at seven threads, it wrote a DEF
identical to r56's tree-stage database in both revisions.

r56 (cd49030)
-------------

``make signoff`` begun empty at seven threads a revision.

``make signoff`` begun empty at seven threads a revision. Both revisions
routed in detail with 0 markers, and the ECO rounds were clean, the base's
at its third extraction and the cut's at its fourth. The base's sign-off
gave SIGNOFF OPEN with only ``rebuilt`` open (the committed views were
then r55's)::

    SIGNOFF OPEN xcor (not signed off): 30 passed; open: rebuilt; not applicable: levels, faults, record
    port_skew/func/ss_100C_1v60/clk pass 0.42968 ns (at most 0.5),
      u_lag_array/g_group[2].u_group/g_cell[5].u_cell/sum_i[10]$_DFF_P_/CLK at 4.851, mean 4.421
    slew/func/tt_025C_1v80 pass 145.38 ps (at most 150),
      u_lag_array/g_group[3].u_group/restart$_DFF_PN0_/CLK; 0 of 6771 pins over

The cut's final database gave 0.356 ns of port skew at ss and 132.3 ps of
clock slew at tt on the flow's own extraction, and the views of both
revisions were committed from r56 (fb70452).

The run did not reach the cut's sign-off. A second checkout, whose flow
files differed from r56's in comments only, was linked to r56's build
folder to draw the placement picture, and its ``make`` found the stage
stamps stale and began to rebuild the base's front stages there; r56's own
kept-edge check then restarted the base from synthesis. Both were stopped.
The figures above were read before that, and r57 stands for the cut.

r57
---

``make signoff`` begun empty of fb70452, which holds r56's views, the
tree stage's procedure (1f0a698) and flow comments and documents that
state the present. Its tree-stage and global-route databases wrote DEFs
identical to r56's in both revisions. Both levels gave SIGNOFF PASS, the
views rebuilt unchanged, and the project's own checks passed (13 of 13)::

    SIGNOFF PASS xcor_cut: 31 passed; not applicable: levels, faults, record
    SIGNOFF PASS xcor: 31 passed; not applicable: levels, faults, record

=========================  ==============  ==============  ==============  ==============
figure                     r55 base        r57 base        r55 cut         r57 cut
=========================  ==============  ==============  ==============  ==============
port skew at ss (ns)       0.638           0.430           0.398           0.357
clock slew at tt (ps)      154.77          145.38          148.85          132.29
setup at ss (ns)           +1.072          +0.959          +0.541          +0.548
hold, worst corner (ns)    +0.050          +0.042          +0.036          +0.067
placed cells               59,490          59,659          58,818          58,783
=========================  ==============  ==============  ==============  ==============

The base's worst port register is now ``sum_i[10]`` of lag group 2's cell
5, an end of a scan chain, at 0.430 ns, and its worst clock pin lag group
3's ``restart`` at 145.38 ps; both are within 0.07 ns and 5 ps of their
limits. r57 is a recording run, so ``record`` compared nothing, and
``runs/signoff.csv`` holds its figures. Not run: the release bars
(``signoff run --release``).
