Run r45: a density screen at bank 0's north-west corner, judged at global route
===============================================================================

In r43 the base's detailed route did not converge (649 markers at its
seventeenth iteration, 1,836 at its eighteenth), and 737 of the 762
markers of its fifteenth iteration lay in a window of 120 x 140 um by bank
0's north-west corner (``x`` 1,340 to 1,460 um, ``y`` 950 to 1,090 um;
record: r43_r44_cut_round_clean.rst). main's place stage is r43's, so the
next run would place the base the same way. 0c21aa9 holds the middle
region's last 100 um west of bank 0's halo, from 80 um below bank 0's top
to the core's north edge, to 55% in global placement.

r45 ran ``make grt-base`` of the branch in a work tree of its own, from
copies of r43's synthesis and scan, with four to eight threads; its tree
stage is 03b7c95's. Figures on the global-route database:

==========================================  ==============  ==============
figure                                      r43             r45
==========================================  ==============  ==============
setup at detailed placement (ns)            +1.204          +1.474
global-route overflow, congested edges      0, 0            0, 0
TNS after the stage's repair (ns)           0.000           0.000
wire length (um)                            3,161,097       3,154,949
antenna diodes in all                       2,221           2,198
cells in the corner window                  67%             38%
diodes in the corner window (nets)          111 (38)        46 (12)
fullest 100 um bin (cell area)              86.2%           86.3%
most diodes in one 100 um bin               116             147
==========================================  ==============  ==============

The bin with 147 diodes lies in the central channel by the delay macros
(``x`` 400 to 500 um), at 15% cell area. r43's bin with 116 diodes lay in
the south rows under bank 3.

What this run does not show: it is not routed in detail, so it does not
show whether the base's detailed route now converges. The cut is
unchanged by 0c21aa9.
