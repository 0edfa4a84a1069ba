Run r39: a density screen on the base's bank channel, judged at global route
============================================================================

r33's base spent iterations 20 to 43 of its detailed route (about 90 of its
196 minutes) on 36 to 5 markers, and every report from iteration 10 on
(``-drc_report_iter_step 5``) put them in one 100 um tile: ``x`` 1,600 to
1,700 um, ``y`` 500 to 600 um, met1 shorts between tracker nets and bank
read data (292 of 520 markers at iteration 10, 31 of 36 at 20, all 10 at
30 and all 5 at 40). That tile lies in the bank channel, between bank 2's
top and bank 0's bottom (``y`` 473.66 to 617.44 um in the base), west of
the bank columns' mouth. r37's third ECO pass found its new data-net misses
in the same channel, further east.

The base screens its bank cluster's edge rows (60%) and the channel's
mouth (25%), but not the channel's rows: the band had density 0, which
creates no screen. The cut holds its channel to 50% since r15.

Trial
-----

Branch ``base-channel`` (3f7c4d3, on 3cc09b2) holds the channel's rows
outside the mouth to 70%. ``make grt-base`` ran at two threads, niced,
beside r37, from r33's synthesis and scan, in a build of its own. Nothing
was routed in detail. Cell area against row area is counted by a scratch
odb script (instances that are not fill, tap or decap), on the placed
databases:

=======================================  ==========  ==========
figure (base)                            r33         70% screen
=======================================  ==========  ==========
bank channel, x 1,445 to 2,466 um        64%         48%
the marker tile's column, x 1,600-1,700  66%         49%
x 1,700 to 1,800 um                      75%         51%
global-route overflow                    0           0
congested edges                          0           0
global-route usage                       39.43%      38.47%
global-route wire length (um)            3,220,029   3,152,078
TNS at global route (ns)                 -3.839      -2.546
TNS after its repair (ns)                0.000       0.000
buffers inserted by that repair          709         596
diodes in the five rounds                2,345       2,339
=======================================  ==========  ==========

Reading
-------

The screen takes a quarter of the channel's cells elsewhere with less
wire, less timing to repair and no congestion. What it does to the
detailed route's time and to the ECO round is not measured: that needs a
routed base, over three hours. The screen and r38's 70% screen on the
cut's rows under banks 2 and 3 go to main together for the next run begun
empty, which judges both.
