Runs r07 and r08: clock tree and global routing
===============================================

r07 ran draft clock-tree and routing scripts on copies of the r04 placements
to settle their settings before the stitched netlist was placed. The tree
puts the SRAM clock pins on the register tree (12 pins moved to the leaf
net of their nearest flop), and a clkbuf_16 beside each clock pin, since
without it the port's own driver carried the trunk with 1.53 ns of slew at
the slow corner. With both corners loaded the repair left setup at +0.09 ns
(base) and +0.19 ns (cut), and hold at +0.10 ns at the fast corner.

Global routing of the base was judged at four layer adjustments:

====================================  =========================
adjustment met1 / met2 / met3 / met4  overflow (base)
====================================  =========================
0.6 / 0.45 / 0.2 / 0.15               5,500 after 50 iterations
0.45 / 0.35 / 0.1 / 0.1               611
0.3 / 0.3 / 0.2 / 0.2                 137
0.2 flat                              0
====================================  =========================

r08 ran the whole chain on the r06 placements. The base routed globally with
no overflow. The cut overflowed:

::

  met1     263045   151991   57.78%   2 / 0 / 34
  met2     229634   120131   52.31%   0 / 3 / 103
  met3     167504    69862   41.71%   2 / 0 / 117
  met4     102122    25773   25.24%   0 / 1 / 32
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion report puts 112 of the 286 overflowing tiles west of the
delay macros (x below 100 um, y 600 to 700 um) and most of the rest in the
rows along the north edge of the delay cluster. These tiles lie over or
beside the macros, whose lower metals are blocked, and the cut's delay
channel is 64.9 um against 100.3 in the base, so the interpolator's and
capture flops' nets go around the macros. The cut now takes a flat
adjustment of 0.1 and the base keeps 0.2.

Edge comparison
---------------

``scripts/compare_edges.tcl`` on the r08 power-grid databases failed the
west and east edges:

::

  west pin not found unchanged in the cut revision: west VDD met5 0 31840 2000 33440
  west pin not found unchanged in the cut revision: west VSS met5 0 18240 2000 19840
  FAIL west edge: 99 pin shapes in the base, 97 in the cut, 2 changed

The base grid has two met5 straps below y = 35.36 um, inside the strip
that the cut gives up, and the grid script put a supply pin at each end of
every strap. The straps stay, since they feed the base's lowest rows, but
only straps above the strip get pins now. r09 reran the grid stage of both
revisions with that script, and the comparison passed all six checks.

Detailed routing of r08
-----------------------

Detailed routing of both revisions did not converge before the session
ended, and no routed database was written. The router's counts per pass:

======  ==============  ==============
pass    base            cut
======  ==============  ==============
0       50,258          71,069
1       35,533          not reached
2       32,519          not reached
======  ==============  ==============

Most of them are met1 shorts (base pass 2: 23,995 met1 shorts, 5,702 met1
spacing, 1,579 met2 shorts). Global routing had put 58% of met1's capacity
to use in the cut and 43% over all layers in the base, and the middle region,
where most of the logic sits, is 62 to 66% dense after placement while the
channels beside the macros are 8 to 21% (plan, Floorplan). With signals on
met1 to met4 only and met1 shared with the rails, the middle region has too
few tracks. The next run lowers the global placement density so that logic
spreads into the channels and the edge rows, and is judged at global route
(met1 usage and overflow) before detailed routing starts again.
