Runs r17 to r21: first pass of the 0b1ca52 netlist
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
followed began again from 36,439 violations.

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
