Run r40: the density screens routed, and the ECO round's legalizer
==================================================================

``SIGNOFF_RECORD=1 THREADS=7 make signoff``, begun empty from a clean
clone of a62c5cf (with the screens of r38 and r39) and an empty home
folder, from 04:29:57. At about 05:00, before either revision's ECO stage
began, the clone was moved to 926be18, which changes ``flow/eco.tcl``
alone: every stage up to the routed databases ran files that are byte for
byte 926be18's, and the ECO stages ran 926be18's round (r42). It is
therefore no run of one commit begun empty, and no release figure. The
clone has no ``../shared``, so ``lock`` is N/A there.

Stages
------

======================================  ================  ================
stage (clock time)                      base              cut
======================================  ================  ================
placement done                          04:52             04:52
tree and global route done              04:59             04:59
global-route overflow, congested edges  0, 0              0, 0
global-route wire length (um)           3,152,078         3,097,720
routed (0 router markers)               06:59             07:15
detailed route (r33)                    2 h 00 (3 h 16)   2 h 16 (1 h 51)
ECO round                               06:59 to 08:46    stopped 08:50
======================================  ================  ================

The base's detailed route converged without r33's tail: 23 markers at
its thirteenth iteration and 0 at its fourteenth. At its fifth iteration
its markers lay in the interpolator's rows (``x`` 1,040 to 1,180 um,
``y`` 500 to 560 um, met1 shorts between ``u_interpolator`` and
``u_readout`` nets), no longer in the bank channel.

ECO round (926be18)
-------------------

Figures on the round's own timer, at each pass's input:

==========================================  ==============  ==============
figure at the pass's input                  base            cut
==========================================  ==============  ==============
pass 1 (the routed database)
setup / hold (ns)                           -0.197/+0.058   -0.171/+0.028
data-net / clock-net slew pins              19 / 12         156 / 13
capacitance pins                            1               2
antenna nets                                101             102
resized cells put back (legalizations)      12, 3 (3)       19, 5 (3) [#]_
nets rerouted by the pass                   118             180
pass 2
setup / hold (ns)                           +0.218/+0.045   +0.051/-0.066
data-net / clock-net slew pins              0 / 11          49 / 13
capacitance pins                            0               1
nets rerouted by the pass                   25              stopped
pass 3
setup / hold (ns)                           +0.206/-0.046   -
data-net / clock-net slew pins              0 / 0           -
nets rerouted, antenna rounds (diodes)      2, 5 (484)      -
pass 4 (the round's end)
setup / hold (ns)                           +0.159/+0.061   -
data-net / clock-net slew pins              3 / 0           -
capacitance pins, antenna nets              0, 1            -
verdict                                     not clean       -
==========================================  ==============  ==============

.. [#] One resized cell of the cut stayed 119.7 um away after the third
   legalization.

r37's base took the same kind of pass from 75 to 16 to 69 to 85 data-net
pins; r40's went 19, 0, 0, 3. The channel screen (r39) took the routed
base's data-net misses from r33's 75 to 19, and the held resizes kept the
passes from making new ones. The cut's routed database had as many misses
as r33's (156), so the strip screen (r38) did not lower them.

The round failed in three ways; 7016421 and the commit after it fix the
first two:

- The cut stopped in its second pass. Held cells were marked dont_touch,
  and repair_design then failed to buffer a net with a held load
  (RSZ-3006 after ODB-1211, ``u_lag_array/g_group[0].u_group/g_cell[2].u_cell/net9667``).
- Held cells went back to their rows with the orientation of the rows the
  legalizer had taken them to. In the base five of them
  (``u_bank_0/_1132_``, ``sum_q[5]`` of lag group 1's cell 0 and three
  buffers) had their rails on the wrong side.
- The base's last three slew pins were the write-enable pins of delay
  macros 2 and 3 on the tie net ``u_delay_buffer/_327_`` (one ``conb_1``
  for four macros), which carried 121 antenna diodes from the routing
  stage and went over its limit only after the last pass's antenna
  rounds, as in r33. 7016421 split every spread tie net at the start of
  each repairing pass; on r40's cut the next buffer insertion then stopped
  with EST-0104 (the split net kept its extracted parasitics for pins it no
  longer had), and the split was taken out again. Such nets are to be split
  before routing, where they have neither; that is not done yet.

The last antenna net, ``net8517`` of lag group 1's cell 3 (met1 side-area
ratio 454.73 against 400), kept its violation through five rounds.

Sign-off of the base
--------------------

``signoff run signoff/xcor.toml --record`` in ``make signoff``, on the
base's final database (08:52):

==========================================  ==============================
check or figure                             xcor (r40)
==========================================  ==============================
verdict                                     SIGNOFF FAIL
failed                                      grid, routing, antenna, ir, drc, lvs
open                                        clocks, electrical, rebuilt
setup at ss (ns)                            +0.163
hold, worst corner (ns)                     +0.062
port skew at ss (ns, at most 0.5)           0.369
clock slew at tt (ps, at most 150)          449.92, 2 pins (``u_bank_1/done``)
slew at ss (ns, at most 0.75)               3 pins, 1.435 (the tie net)
capacitance pins over                       0
grid                                        12 supply pins cut off
routing                                     1 short, VDD to VSS
DRC                                         108 markers (well and implant)
LVS                                         2 opens, 2 shorts (supplies)
antenna                                     1 net (454.73 against 400)
IR drop                                     not measured (grid in pieces)
power at tt (mW)                            92.50
wire length (um)                            2,399,600
==========================================  ==============================

Every grid, routing, DRC and LVS marker lies at the five flipped cells
(``x`` 1,173 to 1,405 um). All other checks passed: design, size,
structure, bench, placement, frozen, crossings, parasitics, macros,
equiv, corners, slack, coverage, constrained, exceptions, sdc, mutants,
gatesim, power and rtl. ``u_bank_1/done`` is a register that the tree
builder left on a branch net 860 um from its driver, which fd7f2f5 fixes
(r41). The base's clock-slew figure went from r37's 24 pins and 732.5 ps
to 2 pins and 449.92 ps: the bank channel's clock leaves kept their
flops, which r37's round had moved up to 212 um.

``--record`` wrote the base's figures to the clone's ``runs/signoff.csv``.
They are not taken into the project's file: the base failed grid, DRC and
LVS on a defect of the round that 7016421 removes, and r37's figures stay
the recorded ones.

The cut has no final database, so ``xcor_cut``, the kept-edge comparison
and the LEF pin comparison did not run (failed steps of ``make
signoff``). ``make signoff`` ended with 5 steps passed (scan, four-state
and their bad inputs, and the base's final-netlist checks: scan shift 9 of
9 chains, four-state and the floorplan check) and 8 failed.
