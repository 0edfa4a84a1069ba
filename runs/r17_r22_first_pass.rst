Runs r17 to r22: first pass of the 0b1ca52 netlist
===================================================

These runs took the netlist with the NCO's registered step (0b1ca52) from an
empty build folder through synthesis, scan, both floorplans, placement, the
clock trees and global routing, and the base on to detailed routing. All of
them ran with 7 threads for each revision. Synthesis gave 50,840 cells
(358,522.6 um2) and scan 6,763 scan flops in nine chains. The floorplan
check puts the base at 42.91% and the cut, with its strip of 13 rows, at
47.99%.

r17: placement with the bank cluster's screens of 053eaca
---------------------------------------------------------

053eaca held the bank cluster's edge rows and the east side gap to 60% and
the rows at the column channel's mouths to 25%, in both revisions. Placement
met the pre-route target (base +0.234 ns, cut +0.485 ns after detailed
placement). A screen scales the placer's target inside it, so the edge rows
came out far lighter than 60%:

==================  ===========  ===========
region              base         cut
==================  ===========  ===========
north edge rows     29.0%        34.0%
south edge rows     26.0%        21.0%
bank channel        45.7%        24.7%
middle region       64.5%        72.4%
==================  ===========  ===========

The base's global route left 95 congested edges (total overflow 193), more
than r15's 19: 23 over the south-east bank's east edge and the rest in the
bank channel, where the lag, readout and tracker cells that the screens had
moved out of the edge rows now sat. The estimate of setup slack on the
global routes was -0.86 ns (``u_interpolator/product_i[35]``), with a TNS of
-120.5 ns. Since more than 50 edges were congested, neither the repair on
global-route parasitics nor the antenna repair ran.

The cut failed the stage::

  global route: 8027 congested edges
  Error: global_route.tcl, 57 global routing left 8027 congested edges

7,341 of those edges have no capacity at all: they lie over the banks, and
149 nets run across them. The screens had spread lag groups 1 and 3 west
along the rows into the middle region (median x of 1,371 and 1,407 um, where
their banks start at 1,986 um), and the horizontal tracks past the west banks
(south rows, channel and north rows) overflowed together.

r18: antenna repair at global route, and the cut's edge rows at 85%
-------------------------------------------------------------------

3e555ff made the antenna repair at global route unconditional, since the
repair after detailed routing had cost r16 a reroute from 25,532 violations.
On the base it found 1,081 violations, placed 311 jumpers and 2,316 diodes,
and then rerouted 3,361 nets on one thread::

  [INFO GRT-0015] Inserted 2316 diodes.
  [INFO GRT-0009] rerouting 3361 nets.

That reroute had not ended after 90 minutes, so the run was stopped and the
repair returned to its limit of 50 congested edges (c3d8557). The base went
on from r17's global route instead (r19).

c2f955d held only the cut's edge rows at 85%. They came out at 44.6% and
27.6%, lag groups 1 and 3 at a median x of 1,538 and 1,572 um, and the global
route left 5,656 congested edges, 4,958 of them over the banks (115 nets).

r19: the base in detail, the cut's edge rows open
-------------------------------------------------

The base was routed from r17's clock tree at d5fded8 with the global-route
script of 053eaca, whose repair limit is 50, in a work tree of its own. Its
global route again left 95 congested edges, and the global-route script of
c3d8557 gives the same database byte for byte. The
detailed router's violation counts per pass:

======  ==========
pass    violations
======  ==========
0       34,007
1       19,935
2       18,875
3       5,357
4       1,720
5       615
6       264
9       110
10      17
13      1
14      0
======  ==========

Its first passes took about seven minutes each, and the base was routed
clean in about 45 minutes. The antenna check then found 651 nets and 747
pins over the ratio, the repair placed 2,552 diodes, and the reroute that
followed began again from 36,439 violations. The stage allows three rounds
of repair and reroute:

=====  ==================  ======  ===================================
round  antenna check       diodes  reroute, violations per pass
=====  ==================  ======  ===================================
1      651 nets, 747 pins  2,552   36,439, 16,208, ... 54, 22, 10, 0
                                   (22 passes, about 75 minutes)
2      59 nets, 69 pins    483     12,725, 4,931, ... 78, 5, 1, 0
                                   (17 passes, about 20 minutes)
3      13 nets, 15 pins    88      2,602, 804, 594, ... 34, 1, 1, 0
                                   (16 passes, about 40 minutes)
=====  ==================  ======  ===================================

::

  [INFO ANT-0002] Found 2 net violations.
  [INFO ANT-0001] Found 2 pin violations.
  router violations: 0

So the base's routed database has no router violation and two nets over
the antenna ratio, after about two hours of antenna reroutes. Each round
repairs to a margin of 30% under the ratio, yet finds about a tenth of the
previous round's nets again, because the reroute moves wires of nets that
had passed. The last tiles of each reroute ran on one thread.

The ECO round extracted both corners and measured, before any change::

  setup -0.758 ns, hold -0.020 ns, 1587 slew and 39 capacitance misses

repair_design resized 239 cells and added 45 buffers (308 slew and 41
capacitance misses by its own count), repair_timing resized 52 and cloned
9, reaching +0.042 ns with 10 endpoints inside its 0.05 ns margin (the worst
at ``u_config_cdc/status_copy[117]``), and the hold repair added 35 buffers
(+0.056 ns). The round then rerouted 883 nets, whose detailed route went from
8,527 violations to 205 in nine passes (1,712, 1,396, 476, 302, 273, 244,
225) and had not finished when the runs were stopped at landing.

d5fded8 left the cut's edge rows unscreened and kept the mouth and east-gap
screens. The rows came out at 49.7% and 31.2%, the groups at 1,682 and
1,651 um, and the global route left 4,809 congested edges, 4,228 over the
banks (96 nets).

r20 and r21: the cut back to r15's screen, then less reserve on met1 and met2
-----------------------------------------------------------------------------

8a3da23 gave the cut back r15's single screen, the bank channel at half.
The edge rows came out at 53.8% and 33.4%, the groups at 1,845 and
1,843 um, and the global route left 2,054 congested edges, 1,624 over the
banks (67 nets). The rest overflowed on every layer (met1 802, met2 499,
met3 663, met4 249), on the horizontal tracks past the west banks.

c3d8557 kept that placement and lowered the cut's global-route reserve on
met1 and met2 from 40% and 30% to 30% and 25%. The cut then left 34
congested edges (total overflow 128, 98 of it on met3), with a setup
estimate of -0.10 ns on the clock group and a TNS of -20.3 ns.

==========  =======  ======================  ============  ============  =========
run         commit   cut's bank screens      edge rows     groups 1, 3   congested
==========  =======  ======================  ============  ============  =========
r17         053eaca  edges 60%, mouths 25%   34.0%, 21.0%  1,371, 1,407  8,027
r18         c2f955d  edges 85%, mouths 25%   44.6%, 27.6%  1,538, 1,572  5,656
r19         d5fded8  mouths 25%              49.7%, 31.2%  1,682, 1,651  4,809
r20         8a3da23  channel 50%             53.8%, 33.4%  1,845, 1,843  2,054
r21         c3d8557  as r20, less reserve    53.8%, 33.4%  1,845, 1,843  34
==========  =======  ======================  ============  ============  =========

Edge rows are the north and south rows of the bank cluster, and groups 1, 3
the median x of lag groups 1 and 3 in um.

r22: the cut in detail
----------------------

d8f5315 runs the antenna repair at global route only where no edge is
congested, after the cut's repair of r21 (1,993 diodes) was still rerouting
4,243 nets on one thread 15 minutes later. The cut's global route was the
same (34 congested edges), and the detailed router took it to zero:

=====  ==========
pass   violations
=====  ==========
0      43,961
1      29,681
2      26,810
3      8,935
4      2,953
6      835
8      346
10     76
11     10
16     0
=====  ==========

So the lower met1 and met2 reserve cost the detailed router nothing here: it
converged in 17 passes against the base's 15. The antenna check then found
548 nets and 609 pins, the repair placed 2,163 diodes, and the reroute began
again from 41,347 violations. That reroute came to zero at its 31st pass,
in about 85 minutes. The second round found 65 nets and 77 pins and placed
381 diodes, and its reroute had just begun when the runs were stopped at
landing, so the cut has no routed database on disk.

What was not run
----------------

Neither revision reached the ECO round, the final views or a GDS, so no
``signoff run`` of either level, no edge comparison on final databases and
no check of a final netlist ran in this pass. No timing on routed
parasitics exists yet: every slack figure above is from placement or an
estimate on global routes. ``make signoff`` was not run from a clean
checkout; the stages ran from an empty build folder with ``make final``
for each revision, and the base's global route with 053eaca's script, which
gives the same database as the committed one.

The next pass has one clear target. A global route without congestion would
let the antenna repair place its diodes before any wire is drawn, and save
the three rounds of reroute that cost the base over two hours here.
