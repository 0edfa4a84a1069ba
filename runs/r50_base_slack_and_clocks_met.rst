Run r50: the base meets slack and clocks, and misses electrical on two nets
===========================================================================

r50 is ``SIGNOFF_RECORD=1 THREADS=7 make signoff`` begun empty of 9edc383
(main), from 02:16. It is the first run of one commit with the changes made
for r46's three base misses (c5ec546, 715227a, 7925732, 85ae0b9) and the
channel-mouth screen (117ae19). Both revisions were placed and routed side
by side; the cut's layout was built at 04:40 and the base's at 05:03, and
the run ended at 05:30.

=====================================  ==================  ==================
figure                                 base                cut
=====================================  ==================  ==================
setup at detailed placement (ns)       +1.164              +0.443
overflow, congested edges              0, 0                0, 0
detailed route                         0 markers, 14 iter  0 markers, 17 iter
detailed route time                    1 h 03              1 h 21
ECO round                              not clean           clean at pass 3
sign-off verdict                       SIGNOFF FAIL        SIGNOFF OPEN
setup (ns)                             +0.820              +0.364
hold at ff (ns)                        +0.060              +0.077
port skew at ss (ns)                   0.312               0.276
clock slew at tt (ps), pins over       105.52, 0           115.66, 0
slew at ss, pins over 0.75 ns          10                  0
IR drop                                0.352%              0.384%
power at tt, workload (mW)             93.01               93.01
=====================================  ==================  ==================

The cut's figures equal r47's to the last digit: its flow did not change
between bdac37a and 9edc383, and the run repeats at a fixed thread count.
Every check of ``xcor_cut`` passed but ``rebuilt`` (30 passed).

The base's ``slack`` and ``clocks`` checks passed on the design. Sign-off
lists them as failed only because their pending rows no longer cover a
miss ("nothing fails under the pending row xcor:slack: remove the row"),
so those rows go. r46's hold miss on ``dm_data[30]`` (-0.0007 ns) is now
+0.060 ns at the worst endpoint, and r46's clock-slew miss at
``u_bank_3/done`` (155.44 ps) is gone: the worst clock pin at tt is
``u_bank_1/slot[3]`` at 105.52 ps.

The base misses electrical with 10 pins over the 0.75 ns slew limit at ss,
on two nets. Sign-off's list equals the ECO round's fourth extraction:

::

  u_lag_array/g_group[2].u_group/g_cell[4].u_cell/_1275_/B   1.192 ns  (and 4 more on sum_i[2])
  clkbuf_leaf_1_u_lag_array/g_group[3].u_group/dump_clk/A    0.803 ns
  clkbuf_leaf_5_u_lag_array/g_group[3].u_group/dump_clk/A    0.757 ns  (5 leaves in all)

The clock net is lag group 3's dump branch. Its 16 leaf buffers stand round
bank 3 (x 1,968 to 2,490 um, y 19 to 520 um), all on ``clkbuf_1_1__f``,
and the tree stage already estimated 0.78 ns at their inputs. Neither the
move nor the 2-means twin of the tree stage shortened that net (largest
half-perimeter 1,017 um, 1,025 um if split). The ECO round then buffered the
far leaves behind one clkbuf_16 halfway to their centre, which lay on the
bank; the legalizer put it under the bank, and three passes chained three
such buffers along the south rows, the last driving 12 leaves.

The data net is ``sum_i[2]`` of lag group 2's cell 4, a flop whose four
loads lie within 40 um but whose route detoured to the die's south edge
(1.19 ns). In the first pass the repair sized one load (``_1275_``) up and
the legalizer took it 40 um away, where it stood. In the second and third
passes the repair sized the flop up (sdfxtp_1 to _2), the legalizer took
it 87.1 um away, and it went back to its old master each time, so the net
stayed on the weak flop.

The ECO round's own verdict failed the base (``check-eco``), as did
sign-off. Both causes are addressed on main from d32dc1b, which is not
yet judged at sign-off.

=====================  ==========  =========  ============================
base, ECO pass input   setup (ns)  hold (ns)  slew misses (data, clock)
=====================  ==========  =========  ============================
pass 1                 -0.067      +0.083     19, 17
pass 2                 +0.138      +0.031     7, 10
pass 3                 +0.139      +0.059     7, 6
pass 4 (verdict)       +0.138      +0.062     5, 5: not clean
=====================  ==========  =========  ============================

The project's own checks passed but the base's ECO verdict: the cut's ECO
verdict and final-database check, the base's final-database check, scan
shift and four-state with their bad inputs, the kept-edge comparison and
the LEF pin comparison with its bad case (11 passed, 2 failed: the base's
ECO verdict and its sign-off).
