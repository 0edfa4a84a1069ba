Run r32: main's ECO round run a second time on r30's ECO databases
===================================================================

r32 is a trial in a clone of 32e4959, whose ECO script is b06bfb9's:
macro outputs over their load limit are buffered, and antennas are repaired
only in the ECO round. Each revision's ``6_eco.odb`` from r30 was copied to
``6_route.odb`` in the trial's build folder, and ``flow/eco.tcl`` and
``flow/final.tcl`` ran on it with six threads. The ECO round thus ran a
second time, on the extracted parasitics of a database that had been
through one round already. Then ``signoff run`` ran on both levels with
``--out build/signoff_eco2/LEVEL`` and main's pending list. The question
was what a second round would gain on the misses that r30's one round left.

ECO round
---------

=====================================  ======================  ======================
figure                                 base                    cut
=====================================  ======================  ======================
before: setup, hold (the round's own   +0.086, +0.047 ns       -0.054, +0.098 ns
extraction and STA)
before: slew, capacitance misses       54, 3                   91, 3
macro outputs buffered                 3                       3
repair: resized, buffers, hold        2, 0, 1                 11, 3, 0
buffers
after repair (own estimate): setup,    +0.086, +0.057 ns;      +0.097, +0.098 ns;
hold; slew, capacitance misses         52, 0                   12, 0
nets rerouted                          16                      41
routing attempts                       1                       1
antenna rounds: nets, diodes           2, 6                    none needed
round's time                           16 min                  9 min
=====================================  ======================  ======================

The round's own setup figure on r30's final databases (+0.086 and
-0.054 ns) is not the sign-off's (+0.351 and +0.381 ns on the same
databases). The sign-off computes setup its own way, and only its figure
is a sign-off figure.

Neither revision stopped on DRT-1231 this time.

Sign-off
--------

``xcor``: ``SIGNOFF OPEN (28 passed; open: clocks, electrical)``.
``xcor_cut``: ``SIGNOFF OPEN (29 passed; open: electrical)``.

================================  ===========================  ===========================
figure (sign-off)                 r30                          r32 (second round)
================================  ===========================  ===========================
cut: setup, hold                  +0.381, +0.096 ns            +0.381, +0.094 ns
cut: port skew, clock slew at tt  0.415 ns, 141.31 ps          0.416 ns, 145.33 ps
cut: slew pins over at ss         91 (worst 1.817 ns)          55 (worst 1.365 ns)
cut: capacitance pins over        3                            0
base: setup, hold                 +0.351, +0.045 ns            +0.351, +0.045 ns
base: port skew, clock slew at tt 0.427 ns, 493.4 ps           0.427 ns, 493.37 ps
base: slew pins over at ss        54 on 7 nets                 82 on 11 nets
base: capacitance pins over       3                            0
================================  ===========================  ===========================

What r32 decided
----------------

- A second ECO round is short (9 and 16 minutes) and takes the cut's slew
  misses from 91 to 55 pins. It does not close them: the round's estimate
  for the nets it changes again fell short (12 estimated, 55 at sign-off).
  The worst net, the lag group 3 scan net with 16 antenna diodes, stays
  over (1.365 ns).
- On the base the second round made slew worse: 82 pins on 11 nets
  against 54 on 7. The seven nets of r30 are still over, and five nets of
  lag group 1's cell 5 (``sum_i[8]`` to ``sum_i[11]`` and ``_0621_``, up to
  1.00 ns) are new. They were not over in r30, and the round did not resize
  their drivers. Which of its reroutes lengthened them was not traced.
- The macro-output buffers of b06bfb9 close the capacitance misses on
  r30's databases as well, on both levels.
- The second round is not on main. It would add a loop to the ECO stage
  that no ``make signoff`` has run, it helps the cut and hurts the base,
  and the cause on both is the same: the round's estimate for what it
  changes, and what its reroutes do to nets round them, are not what
  extraction then finds.
