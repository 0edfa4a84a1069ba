Run r25: the release run, both revisions from an empty build folder
===================================================================

r25 is ``SIGNOFF_RECORD=1 THREADS=7 make signoff`` in a fresh clone of the
repository with an empty build folder and an empty home folder, begun at
e8a220e, the commit whose global route leaves no congested edge (r23). The
clone was moved forward three times while it ran, each time by
fast-forward to the main line and before the stage that the new commit
touched had started:

- to b70dccd during the detailed route, for the ECO round's antenna rounds
  in a session of their own (r24);
- to baa8131, whose changes are the run records and the pending list;
- to 6b90a15 after the cut's ECO round had stopped on DRT-1231 (below),
  for 9c19ecb's ECO route with its retries. 6b90a15 puts back e8a220e's
  global-route script word for word: 32748dc had reworded a comment in it,
  and the first ``make`` after that moved forward rewrote the cut's
  global-route stamp and began the stage again. It was stopped within a
  minute, before it wrote anything but its log, and the stamp was set back
  to the content that e8a220e's script gives, with the time of the clock
  tree database, so that the global routes of 23:45 stand. The cut's
  global-route log of this run was overwritten then; its figures are those
  of r23, which ran the same script on the same database;
- to dbf465a and 34e2132 after the two sign-off runs of ``make signoff``,
  whose changes are the pending list, for the second ``signoff run`` of each
  level (below) while the project's checks went on.

After the cut's ECO round stopped, the two ECO rounds were started with
``make build/flow/REVISION/6_eco.odb``, and ``make signoff`` was run again
for the final views, the sign-off and the project's checks. Every stage
before the ECO round ran once, from the empty folder.

Synthesis to global route
-------------------------

Synthesis, scan, floorplans, placement and the clock trees took about 20
minutes for both revisions. The global routes left no congested edge, and
the repair and antenna figures at global route are r23's, to the digit.

Detailed routing and antenna rounds
-----------------------------------

Violations per pass; each later round is the reroute after that round's
diodes:

========  =====================================================  =============
revision  round                                                  passes
========  =====================================================  =============
base      route: 47,637, 32,260, 30,317, 10,020 ... 12, 12, 0      23 (90 min)
base      84 nets, 406 diodes: 9,907, 3,853 ... 11, 0              28
base      15 nets, 111 diodes: 2,340, 923 ... 52, 0                14
base      6 nets, 54 diodes: 618, 166, 113, 13, 9, 9, 0            7
cut       route: 49,535, 34,084, 32,049, 11,580 ... 1, 0           17 (68 min)
cut       91 nets, 331 diodes: 11,862, 5,628 ... 2, 0              21
cut       17 nets, 76 diodes: 4,283, 2,295 ... 6, 0                19
cut       11 nets, 16 diodes: 2,113, 1,218 ... 34, 0               13
========  =====================================================  =============

After three rounds each revision had 2 nets over the antenna ratio, which
go to the ECO round. Against r19 and r22, whose global routes had
congestion, the first antenna check found 84 and 91 nets where those found
651 and 548.

ECO round
---------

The cut's round measured, on its own extraction::

  setup 0.149 ns, hold 0.097 ns, 1247 slew and 34 capacitance misses

and rerouted 587 nets. Its detailed route then stopped::

  [ERROR DRT-1231] Pin u_config_cdc/pending_hi\[5\]$_DFFE_PN0P_/RESET_B does not have access point

a pin of a net that the round had not touched. 9c19ecb routes in a session
of its own and, on this error, clears the wires of every net on that
instance and on its neighbours within 10 um and routes again (81 nets on
the first retry).

The ECO rounds, each on its revision's own extraction at both corners:

========================  ===========================  ===========================
                          base                         cut
========================  ===========================  ===========================
routed, before the round  setup -0.180 ns, hold        setup +0.149 ns, hold
                          +0.019 ns, 1,184 slew and    +0.097 ns, 1,247 slew and
                          21 capacitance misses        34 capacitance misses
repair_design             194 slew, 30 capacitance     214 slew, 36 capacitance
                          nets; 139 resized, 29        nets; 173 resized, 34
                          buffers                      buffers
repair_timing             +0.050 ns; 30 hold buffers   nothing to do
nets rerouted             525                          587
DRT-1231 retries          2 (77 and 200 nets cleared)  1 (81 nets cleared)
ECO route                 15 passes, to 0              63 passes, ended at 20
antenna rounds            24 nets (197 diodes), 3      24 nets (96 diodes), then
                          (21), then none              1, 1, 1 (10, 11 diodes)
left                      0 router violations,         8 router violations, 1 net
                          0 antenna nets               over the antenna ratio
========================  ===========================  ===========================

The cut's 8 router violations are all on one net,
``u_lag_array/g_group[1].u_group/g_cell[2].u_cell/net5853``, which the router
took over the north-east bank on met2 (shorts with the macro between x
1,986 and 2,065 um and y 939 and 1,014 um): it enters at the bank's west
edge and runs to a pin on its north edge. r21's global route of the cut had
likewise put a lag group 1 net across the same corner of that bank
(``...g_cell[2].u_cell/net9196``, edges of no capacity), before e8a220e
removed its congestion.

Final views and sign-off
------------------------

``make signoff`` then wrote the final views of both revisions (about two
minutes each) and ran ``signoff run --record`` on both levels and the
project's own checks::

  SIGNOFF FAIL xcor (not signed off): 26 passed; failed: slack; open: clocks, electrical
  SIGNOFF FAIL xcor_cut (not signed off): 26 passed; failed: antenna; open: clocks, electrical
  signoff: edges passed
  signoff: final_base passed

The pending list held only the misses that r24 had found, so the base's
setup and the cut's antenna net failed outright. With the list brought up
to this run's misses (dbf465a, 34e2132), ``signoff run`` with its own
output folder on the same final databases gave::

  SIGNOFF OPEN xcor (not signed off): 27 passed; open: slack, clocks, electrical
  SIGNOFF OPEN xcor_cut (not signed off): 27 passed; open: antenna, clocks, electrical

======================  =========================  =========================
check                   base                       cut
======================  =========================  =========================
setup, ss               -4.700 ns, 68 endpoints    +0.179 ns
hold, ff                +0.049 ns                  +0.094 ns
clock slew, tt          633.67 ps, 95 pins over    148.2 ps
port skew, ss           0.491 ns                   0.556 ns, 4 registers
slew, ss                616 pins over, worst       525 pins over, worst
                        10.96 ns                   6.174 ns
capacitance, ss         46 pins over               45 pins over
antenna                 0 nets                     1 net (5,568 / 5,038.64)
router markers          0                          8 (one net over a bank)
DRC (236 rules)         0                          0
LVS                     match                      match
IR drop                 0.346% (6.23 mV)           0.374% (6.73 mV)
power, workload at tt   92.73 mW                   92.42 mW
gate-level simulation   24 of 24                   24 of 24
equivalence             61 of 61 outputs, 6,771    the same
                        of 6,771 next states
======================  =========================  =========================

The base's setup miss comes from the ECO round. Before it, the routed base
was at -0.180 ns on the project's own extraction; the round's repair_design
works on nets whose parasitics it does not know (``EST-0027 no estimated
parasitics. Using wire load models``) and inserted clkbuf_1 buffers on
long nets: ``wire12778`` drives 583.5 fF against a limit of 81.49 fF, and
the tracker input behind it sees 10.96 ns of slew, so 68 endpoints miss,
the worst by 4.700 ns (``u_bank_3/port1_word[20]`` to
``u_tracker/magnitude_or[12]``). The cut's repair did the same
(``wire11664``, 334.6 fF against 81.49) without a setup miss.

The project's checks in ``make signoff``: the kept-edge comparison passed 6
of 6 on the final databases; the base's final netlist shifted all nine
chains and had no unknown control output after reset, and its floorplan
check passed at 42.91%. The cut's final netlist shifted all nine chains
and passed the four-state check, and its utilization is 47.99%, but its
floorplan check missed one rule::

  MISS scan: 5 scan flops take their enable from elsewhere than scan_en, such as
  {u_lag_array/g_group\[2\].u_group/g_cell\[4\].u_cell/sum_q\[16\]$_DFF_P_} ...

Their SCE comes from scan_en through ``hold11485``, a dlygate4sd3_1 that
the hold repair inserted, and the rule accepts only buf and clkbuf cells.
The remaining steps passed: the scan and four-state checks with their bad
inputs. ``make signoff`` ended ``signoff: 6 passed, 3 failed`` (the two
sign-off runs and the cut's final checks).

runs/signoff.csv is written by ``signoff run --record`` in this run.
