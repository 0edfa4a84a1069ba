Runs r51 and r52: the base's electrical miss, in the ECO round and at the tree stage
====================================================================================

r50's base missed electrical on two nets (record:
r50_base_slack_and_clocks_met.rst). Lag group 3's dump branch drove 16
leaves round bank 3 from one branch buffer, and ``sum_i[2]`` of lag group
2's cell 4 detoured on a flop that the ECO round could not size up. Two
trials judge the fixes of d32dc1b on the base alone, each in a work tree
and build folder of its own, with r50's synthesis, scan and placement
copied in (their stamps matched, so none of them ran again). Neither is a
sign-off run of one commit.

r51 is the ECO round alone (784a6ed, main at 9edc383 with the round's
changes), ``make eco-base THREADS=7`` on r50's routed base from 04:41,
then ``make final-base`` and ``signoff run signoff/xcor.toml``. Its first
pass put the dump branch's 14 far leaves in four groups of 217 to 331 um,
each on a clkbuf_16 at one of its own leaves, and no clock net was over
its limit after that. Its third pass found ``u_tracker/_02416_`` over its
limit for the second time and buffered its load beside the driver.

=====================  ==========  =========  ============================
r51 base, pass input   setup (ns)  hold (ns)  slew misses (data, clock)
=====================  ==========  =========  ============================
pass 1                 -0.067      +0.083     19, 17
pass 2                 +0.173      +0.006     10, 0
pass 3                 +0.173      -0.000     2, 0
pass 4 (verdict)       +0.175      -0.000     0, 0: not clean (hold)
=====================  ==========  =========  ============================

At sign-off r51's base passed electrical (0 pins over at ss) and clocks,
with setup +0.820 ns, and missed hold by 0.55 ps at one endpoint, a scan
hop inside lag group 3's cell 2:

::

  hold/func/ff_n40C_1v95 | -0.000552 ns (at least 0),
    u_lag_array/g_group[3].u_group/g_cell[2].u_cell/hold_i[5]$_DFF_P_/Q to
    u_lag_array/g_group[3].u_group/g_cell[2].u_cell/hold_i[6]$_DFF_P_/SCD;
    1 of 13865 endpoints miss

The third pass saw that path at -0.000 ns. Its hold repair listed two
endpoints and ended at +0.051 ns with no cell resized or added, so the
slack moved with no change to the netlist, and the fourth extraction read
-0.000 ns again. The cause is not traced. One likely reading is that the
repair re-estimated the parasitics of nets next to cells it had touched, and
that the round's estimate (met1 RC times 1.8) gives such a short net more
delay than its extraction.

r52 is the base with d32dc1b (tree stage and ECO round), ``make final-base
THREADS=7`` in a work tree of main at d32dc1b from 05:00, from r50's
placement, then ``make check-eco-base`` and ``signoff run
signoff/xcor.toml``. Its tree stage gave the dump branch four buffers, one
for each group of its leaves (5, 4, 3 and 4 leaves, 217 to 331 um across),
and ended with no slew miss on its estimate. Global routing had no
overflow, and the detailed route ended with 0 markers after 14
iterations in 1 h 23, beside r51. The round's first extraction found no
clock net over its slew limit, where r50's found 17 pins.

=====================  ==========  =========  ============================
r52 base, pass input   setup (ns)  hold (ns)  slew misses (data, clock)
=====================  ==========  =========  ============================
pass 1                 -0.090      +0.074     21, 0
pass 2                 +0.203      +0.074     3, 0
pass 3                 +0.201      +0.074     0, 0
pass 4 (verdict)       +0.199      +0.073     0, 0: clean
=====================  ==========  =========  ============================

The round ended clean at 07:30, and ``check-eco`` passed. At sign-off
every design check of ``xcor`` passed; ``rebuilt`` was open (no views
committed at d32dc1b), and sign-off failed slack, clocks and electrical
only because d32dc1b's pending rows no longer covered a miss, and
``record`` because that commit's runs/signoff.csv held r46's figures.

=====================================  ==============  ==============
base at sign-off                       r50             r52
=====================================  ==============  ==============
setup (ns)                             +0.820          +0.928
hold at ff (ns)                        +0.060          +0.074
port skew at ss (ns)                   0.312           0.367
clock slew at tt (ps), pins over       105.52, 0       110.08, 0
slew at ss, pins over 0.75 ns          10              0
worst slew at ss (ns)                  1.192           0.631
IR drop                                0.352%          0.353%
power at tt, workload (mW)             93.01           92.95
placed cells                           59,454          59,364
=====================================  ==============  ==============

The views are committed from r52's base and r50's cut (9b5a1de). The
cut's flow is unchanged by d32dc1b: its tree stage on r50's placement
gave the same log but for the count line (0 levels added), and its ECO
round met no clock-net miss and no near-load net twice in r50. No run has
yet built both revisions from one commit with d32dc1b, so neither trial
is a sign-off of record.
