Run r23: global route without congestion
========================================

r23 took the clock-tree databases of r17 (base) and r20 (cut), both of the
0b1ca52 netlist, and ran the global-route stage on them four times, each
with a different layer adjustment, two threads each, in scratch folders.
The stage's script was otherwise the committed one of 893fcc4, so the
repair on global-route parasitics and the antenna repair ran wherever no
edge was congested.

Before
------

The base of r17 left 95 congested edges, and the cut of r21 34. The
base's were horizontal and vertical edges over the bank channel, at the
column channel's mouths (x 1,600 to 1,660 and 2,000 to 2,060 um), and in
the east side gap beside the south-east bank, where nets between the lag
cells north of that bank and its port 0 logic in the south edge rows go
round it. The cut's were horizontal edges in its bank channel at the
column channel's west mouth (x 1,980 um, capacity 17 to 23, one over
each), plus edges with no capacity beside the banks' edges, each used by
one net. Most of the overflow in the cut was on met3 (98 of 128).

The settings
------------

=======  ====  ====  ====  ====  ================  ===========================
trial    met1  met2  met3  met4  congested edges   setup estimate (ns)
=======  ====  ====  ====  ====  ================  ===========================
base A   0.30  0.25  0.10  0.10  1 (overflow 43)   -0.79, TNS -22.1
base B   0.30  0.25  0     0     0                 -0.74, TNS -23.9
cut A    0.30  0.25  0     0.10  0                 -0.49, TNS -24.6
cut B    0.25  0.20  0     0     0                 -0.42, TNS -25.2
=======  ====  ====  ====  ====  ================  ===========================

The cut had already been routed in detail without a marker at 0.30 and
0.25 on met1 and met2 (r22), so that reserve is kept in both revisions;
met3 and met4 carry no cell pins. e8a220e commits base B and cut A::

  [INFO GRT-0018] Total wirelength: 3222127 um
  global route: 0 congested edges

With no congested edge, the rest of the stage ran for the first time on
this netlist, in about five minutes for each revision.

Repair on global-route parasitics
---------------------------------

========  ==================  =================  ==================
revision  setup before (ns)   setup after (ns)   hold after (ns)
========  ==================  =================  ==================
base      -0.740 (clk)        +0.074, TNS 0      +0.05
cut       -0.49 (path delay)  +0.06, TNS 0       +0.08
========  ==================  =================  ==================

The base's repair resized 106 cells and added 110 buffers for 134 slew and
34 capacitance misses, and repair_timing reached +0.074 ns on
``u_interpolator/product_i[35]``.

Antenna repair
--------------

Five rounds of jumpers and diodes, each rerouting its nets globally:

========  ==========================================  ========
revision  violations found per round                  diodes
========  ==========================================  ========
base      937, 161, 49, 12, 5                         2,232, 598, 186, 51, 29
cut       872, 151, 39, 24, 8                         1,930, 512, 168, 95, 39
========  ==========================================  ========

Each round's global reroute took seconds, where r18's, with 95 congested
edges, had not ended after 90 minutes. The stage does not count what its
last round left; the antenna check after detailed routing does. (The
stage's own comment says that the last round left 4 (base) and 8 (cut)
violations; those are the counts that its last round found after its
jumpers and before its diodes.)

What follows
------------

The release run (r25) builds both revisions from an empty build folder at
e8a220e with ``make signoff``.
