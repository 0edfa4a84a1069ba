Run r37: the ECO round calibrated on extraction, on r33's routed databases
==========================================================================

r37 takes r33's routed databases of both revisions (``6_route.odb``, whose
stage inputs are those of 6624138 and of every later commit up to
d3eb14b) through a new ECO round and then ``make signoff``. It is a
resumed run, not one begun empty: the clone of r33 was moved to the
round's code before the ECO stage and, while the ECO stages ran, to
d3eb14b, whose changes touch no input of the stages already run (the
round's script is byte for byte the one that ran). All stages ran at seven
threads, as in r33.

What r33's round did wrong
--------------------------

Read on r33's databases, each pass's extraction against the pass's own
estimate:

- The placement estimate is low. The first pass's extraction against the
  estimate of the platform's met1 RC, net by net over the nets 60 um and
  more across: unchanged nets extract at a median of 1.2 to 1.3 times
  their estimate; the nets that the first pass had rerouted at 1.3 to 1.5,
  1.6 to 1.9 at the 90th percentile, and up to 4.4 (the cut's
  ``u_bank_2/_0543_``, 19 fF estimated, 86 fF extracted).
- The halfway buffer drove all loads again where they lay on both sides of
  the driver: the base's ``bank_rd_data[113]`` had two loads 500 um west
  and a scan hop 60 um east of its driver; its buffer at the loads' centre
  drove all three, and the net went from 0.84 to 2.16 ns.
- Near loads behind a detour: the cut's bank 2 nets of about 110 um, with
  nor2_1 and nand2_1 drivers, extract 3 to 4 times their estimate. A buffer
  halfway only split the weak driver's load.
- A tie cell drove four SRAM write-enable pins 1,467 um apart
  (``u_delay_buffer/_327_``); after the first pass's antenna rounds it had
  104 diodes and 1.16 ns, and the second pass buffered it (2.79 ns on its
  estimate).
- Each pass's antenna rounds took three detailed routes (the base's first
  pass took 81 minutes).

The round of c296981
--------------------

- The repair's estimate is the platform's met1 RC times 1.8, which holds
  nine in ten of the rerouted nets.
- A data net that extracts over its slew limit keeps its loads within
  80 um on its driver, which repair_design sizes on the net's extracted
  load; the loads further away get one buffer halfway between the driver
  and their centre.
- A tie-driven net gets a tie cell beside each load and loses its diodes.
- A clock net over its limit gets a clock buffer as strong as its driver
  for its far loads.
- Antennas are repaired only in a pass with nothing else to repair, or in
  the last repairing pass, in up to five rounds; every detailed route of
  the round must end with 0 router markers.
- The round ends with its last finished database and writes its verdict,
  and ``make signoff`` fails its own ECO step on it (below).

Passes
------

Figures on the round's own timer, at the pass's input (its own
extraction of the database that the pass before wrote):

==========================================  ==============  ==============
figure at the pass's input                  base            cut
==========================================  ==============  ==============
pass 1 (r33's routed database)
setup at ss (ns)                            -0.100          +0.185
hold at ff (ns)                             +0.016          +0.069
data-net / clock-net slew pins              75 / 29         156 / 8
capacitance pins                            6               4
nets rerouted by the pass                   174             259
pass 2
setup / hold (ns)                           +0.256/-0.121   -0.949/-0.111
data-net / clock-net slew pins              16 / 0          133 / 14
capacitance pins                            3               6
nets rerouted by the pass                   59              110
pass 3
setup / hold (ns)                           +0.255/+0.019   +0.166/-0.097
data-net / clock-net slew pins              69 / 0          52 / 15
capacitance pins                            5               0
nets rerouted, antenna rounds (diodes)      47, 2 (433)     87, 4 (357)
pass 4 (the round's end)
setup / hold (ns)                           +0.244/+0.031   +0.032/-0.103
data-net / clock-net slew pins              85 / 3          53 / 0
capacitance pins                            6               0
antenna nets                                0               0
verdict                                     not clean       not clean
the round's time                            1 h 49 min      2 h 31 min
==========================================  ==============  ==============

The passes' own estimates after each repair were clean or nearly so
(the cut's third pass left 30 data-net pins on its estimate, on nets whose
drivers were already the largest). Every detailed route of the round took
one attempt, without DRT-1231, and ended with 0 router markers.

Findings
--------

- The calibrated estimate and the far-load buffers did what they were
  for where there was room: the base's second-pass input had 16 data-net
  slew pins against 52 with r33's round, and the clock-net buffers took
  its clock-net misses from 29 to 0.
- Where the rows are full they did not. The cut's first pass resized 38
  cells and added 26 repair buffers and 17 hold buffers; legalisation
  failed with only those cells free (DPL-0036), freed the 12,301 cells
  within 20 um (they moved 119 um in all) and 259 nets were rerouted. Its
  second pass then found 133 data-net pins, nearly all in the rows under
  banks 2 and 3 and beside bank 2, on nets 90 to 330 um across extracting
  at 1.2 to 7.3 ns (``g_cell[2].u_cell/next_product_q[4]``, a nor2_2 driving
  one load 91 um away: 7.31 ns). Those rows hold 82% of their row area
  after routing; the base's hold 44%. Their nets run only in the rows'
  own tracks, since the banks above block met1 to met4.
- In the base the new misses of the third pass lay in the bank channel
  (``x`` 2,100 to 2,240 um, ``y`` 530 to 580 um), whose rows hold 77 to
  82% of their area in its west part, and where r33's detailed route had
  spent its last 90 minutes (r39).
- Each pass's incremental global route ended with congestion (GRT-0115),
  as it did in r33's rounds, so the router placed the changed nets where
  the guides had no room and the detailed route took them round.
- A clock buffer halfway to a leaf net's far loads does not serve loads
  spread over 1,000 um: the cut buffered the output of its own buffer
  again at the next pass. The buffers also moved the clock, so that hold
  fell to -0.121 (base) and -0.097 ns (cut) at the next pass's input; the
  cut's last repair left it at -0.103 ns after its antenna rounds.
- No pass split a tie net: the one that r33 met appeared only after
  r33's own antenna rounds.
- r30, r33 and r37 have now missed data-net slew with three different
  repairs. The round therefore ends with its last finished database and
  its verdict (``eco/verdict.txt``), ``make signoff`` fails its ECO step
  on that verdict, and sign-off judges the database. The cause is taken to
  placement: r38 and r39.

Sign-off
--------

``make signoff`` of d3eb14b ran in the clone with ``SIGNOFF_RECORD=1
THREADS=7`` and an empty home folder, from 03:09. Synthesis to the ECO
round were up to date by content; the base's final stage had been built
at 02:46 by ``make final-base`` in the same clone, once its round had
ended, so only the cut's final stage ran inside it. The clone has no
``../shared``, so ``lock`` is N/A there; ``signoff lock`` passes in the
project's own work tree.

==========================================  ==============  ==============
check or figure                             xcor            xcor_cut
==========================================  ==============  ==============
setup at ss (ns)                            +0.381          +0.341
hold, worst corner (ns)                     +0.026          +0.055
port skew at ss (ns, at most 0.5)           0.328           0.405
clock slew at tt (ps, at most 150)          732.5, 24       162.66, 9
                                            pins over       pins over
slew pins over 0.75 ns at ss                88              53
capacitance pins over their limit           6               0
ECO step (its verdict)                      failed          failed
electrical                                  OPEN            OPEN
clocks                                      OPEN            FAIL
rebuilt                                     OPEN            OPEN
verdict                                     OPEN            FAIL
==========================================  ==============  ==============

Every other check passed on both levels: DRC, LVS, antenna, routing,
IR drop, power, gate-level simulation, equivalence, crossings, the frozen
netlist, placement, macros, the grid, constraints and exceptions, and the
project's own checks listed in ``build/signoff_runs`` (the floorplan, scan-shift and four-state checks on both final
databases and netlists, the kept-edge and LEF pin comparisons with their
bad cases). ``make signoff`` ended at 04:05 with 10 steps passed and 3
failed: the ECO step of each revision, on the round's verdict, and
``xcor_cut``, on clock slew.

Against r30 (the last sign-off, on r29's stages): the cut's electrical
misses fell from 91 slew and 3 capacitance pins to 53 and 0, and the
base's port skew from 0.427 to 0.328 ns; the base's electrical misses rose
from 54 and 3 to 88 and 6, its clock slew from 19 pins and 493.4 ps to
24 pins and 732.5 ps, and the cut's clock slew, which passed at 141.31 ps,
now has 9 pins over. The cut's new clock misses are not yet diagnosed;
its round rerouted clock nets (those with a pin on a router tile's sliver,
and the nets of moved cells) and buffered three of them.

What this run does not show
---------------------------

It is not a run begun empty: its stages up to detailed routing are
r33's, and no run has gone from an empty build folder through this round.
No views are committed from it, since main's floorplan has moved on
(r38, r39). The round's own timer is not sign-off's: it put the cut's
hold at -0.103 ns where sign-off found +0.055 ns.
