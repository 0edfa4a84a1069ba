Run r38: a density screen on the cut's rows under banks 2 and 3, judged at global route
=======================================================================================

r37 (see its record) found the ECO round's data-net slew misses in the cut
concentrated in the rows between the core's south edge and the halo of
banks 2 and 3: nets of 90 to 330 um across, driven by cells up to buf_16,
extracting at 1.2 to 7.3 ns after a reroute. The banks block met1 to met4
above those rows, so every net there runs in the rows' own tracks.

Cause
-----

The rows' cell area against their row area (``x`` 1,425 to 2,507 um, from
the core's south edge to ``y`` 111.5 um, the banks' lower edge; counted by
a scratch odb script over every instance that is not fill, tap or decap):

====================================  ==============  ==============
database                              base            cut
====================================  ==============  ==============
r33 ``4_place.odb``                   -               75%
r33 ``6_route.odb``                   44%             82%
====================================  ==============  ==============

The base holds its bank cluster's edge rows to 60% with a screen. The cut
has no screen there, since r17 to r19 (edge rows at 60% and 85%, and the
mouths alone) overflowed global routing by 4,809 to 8,027 congested edges.
Those runs predate r23, which gave up met3's and the cut's met4 reserve and
brought global routing to 0 congested edges.

Trial
-----

Two branches add one screen to the cut's floorplan over those rows, at
85% (``cut-strip``, 1fddc9f) and 70% (``cut-strip70``, 9616823), both on
3cc09b2. Each ran ``make grt-cut`` at four threads in a build of its own,
from r33's synthesis and scan (same stamps), so floorplan to global route
reran. Nothing was routed in detail.

===============================  ==========  ==========  ==========
figure (cut)                     r33         85% screen  70% screen
===============================  ==========  ==========  ==========
rows under banks 2 and 3         75%         65%         55%
middle region (x 1,037-1,425)    74%         76%         77%
global-route overflow            0           0           0
congested edges                  0           0           0
global-route usage               41.00%      42.34%      41.59%
global-route wire length (um)    3,057,652   3,144,737   3,097,720
TNS at global route (ns)         -0.134      -0.174      -15.813
TNS after its repair (ns)        0.000       0.000       0.000
diodes in the five rounds        2,112       2,403       2,073
violations at the fifth round     13          7           5
===============================  ==========  ==========  ==========

Reading
-------

Unlike r17 to r19, neither screen overflows global routing, and the
cells it moves go to the middle region, which has all four layers. The
70% screen costs the most timing before repair (the moved cells' nets to
the banks) and the least wire after it. Whether the ECO round then
converges in the cut can only be seen after detailed routing and the
round, about four hours of a cut-only run, which did not fit beside r37.
The 70% screen, which frees the most of those rows, went to main (0d8d722)
with r39's screen on the base's bank channel, for the next run begun
empty to judge after routing; the 85% branch stays off main.
