Run r27: the ECO round's repair on extracted and estimated parasitics
=====================================================================

r25's ECO round took the routed base from -0.180 ns to -4.700 ns of setup at
sign-off. Its ``repair_design`` ran with the extracted SPEF read and no
estimate: nets that it created or changed had no parasitics, so it took them
at their pin load alone, and it hung long nets on ``clkbuf_1`` wire buffers
(``wire12778`` drove 583.5 fF against its 81.49 fF limit, and
``u_readout/_2155_/A`` saw 10.96 ns of slew). r27 tries the round's repair,
without routing, on r25's routed databases and their extracted SPEF at ss
and ff, in a scratch session with three threads per revision.

Extracted against estimated
---------------------------

=========================================  ======  =====  ======  =====
parasitics on r25's routed database        setup   hold   slew    cap
=========================================  ======  =====  ======  =====
base, extracted (the round's input)        -0.180  0.019  1,184   21
base, placement estimate                   +0.243  0.067  10      2
base, global-route estimate                +0.070  0.027  496     19
cut, extracted                             +0.149  0.097  1,247   34
cut, placement estimate                    +0.732  0.093  188     0
cut, global-route estimate                 +2.453  -0.011 0       0
=========================================  ======  =====  ======  =====

Slack in ns; slew and cap are counts of pins over their limit. The wire
capacitance of every 40th signal net, extracted against the placement
estimate, has a median ratio of 1.22 in the base (546 nets, 10% at 1.02,
90% at 1.46) and 1.26 in the cut (532 nets, 1.05 to 1.53): the capacitance
is close, and the extracted slews are far worse. The slew misses of the
extracted base lie on 214 nets: 79 driven by buf_4, 25 by buf_2, 20 by SRAM
outputs and 11 by sdfxtp_4, and 112 of them carry 815 antenna diodes. The
cut's lie on 247 nets (63 buf_2, 33 SRAM outputs, 29 buf_4), 119 of them
with 852 diodes.

Trials
------

A. The global-route estimate for the nets that the repair changes
(``global_route -start_incremental``, ``estimate_parasitics
-global_routing``, then the SPEF read again over it). Both revisions stopped
in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_tracker/place8791/X' and net 'u_tracker/net8782' at grid (1514550, 548550): found route to 19 pins, expected 21
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_delay_nco/_3260_/Y' and net 'u_delay_nco/_1077_' at grid (1141950, 777110): found route to 1 pins, expected 2

The routed database's guides don't give the global router a tree for every
net.

B. The placement estimate, then the SPEF read over it, so that only nets
that the repair changes carry Steiner-tree estimates; ``repair_design
-slew_margin 30 -cap_margin 30`` and the round's ``repair_timing``:

=====  ==========================================  ======  ======  =====  ===
rev.   step                                        setup   hold    slew   cap
=====  ==========================================  ======  ======  =====  ===
base   after repair_design (1,325 resized, 306     -0.166  -0.018  43     0
       buffers in 471 nets)
base   after repair_timing (31 hold buffers)       +0.059  +0.050  43     0
cut    after repair_design (1,421 resized, 258     +0.378  -0.013  18     1
       buffers in 469 nets)
cut    after repair_timing (2 hold buffers)        +0.378  +0.057  18     1
=====  ==========================================  ======  ======  =====  ===

Four clkbuf_1 cells were left in the base, against r25's wire buffers on
every long net. Setup and slew here rest on estimates for the changed
nets: the routed and extracted figures come from the next release run.

Fix
---

e33c651 puts B into the ECO round (``flow/eco.tcl``).
