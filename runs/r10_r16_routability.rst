Runs r10 to r16: routability of the placement
=============================================

Detailed routing of r08 ended with tens of thousands of met1 shorts. Its
global route had used the platform's flat layer adjustment of 0.2, which put
36% of all wire on met1, and routability-driven placement had inflated the
middle region's cells and raised the target density there to 0.79. So r10
changed three things at once (64039a6): global placement runs timing-driven
only, at a target of 0.58; the half-density screens over both central
channels were removed so that the placer could spread the middle region's
logic into them; and global routing became a stage of its own with
adjustments of 0.45, 0.35, 0.1 and 0.1 on met1 to met4, so that it books
met1 and met2 near what the detailed router can really use.

r10: spreading into the channels
--------------------------------

Placement came out with more slack than r06 (base +0.649 ns, cut +0.447 ns
after detailed placement) and a flatter middle region:

==============  ===========  ===========  ===========  ===========
region          r06 base     r10 base     r06 cut      r10 cut
==============  ===========  ===========  ===========  ===========
delay channel   14.3%        32.5%        8.0%         22.1%
bank channel    20.9%        40.6%        19.0%        38.7%
middle region   62.5%        52.4%        65.6%        58.1%
==============  ===========  ===========  ===========  ===========

Both revisions then overflowed in global routing:

::

  base  met1 191512 120229 62.78%  2 / 1 / 1955
        met2 194665 120354 61.83%  1 / 2 /  733
        Total                      6 / 5 / 3399
  cut   met1 176299 130920 74.26%  4 / 1 / 6546
        met2 180106 140261 77.88%  1 / 4 / 5417
        Total                     10 / 9 / 14341
  [ERROR GRT-0116] Global routing finished with congestion.

The congestion reports put the overflow around the macro clusters and none
of it in the middle region. In the base it is all around the delay cluster,
where the placer had spread 18,400 um2 of the tracker into the delay channel
and lag-array and model-port cells into the rows north and south of the
delay macros. The macros block met1 to met4 almost entirely (their
obstructions cover 97 to 100% of each layer), so every net from those rows
to the middle region runs along the rows themselves. In the cut, with a
delay channel of 64.9 um and a bank channel of 108.4 um, both clusters
overflowed, while its middle region routed without overflow at 60 to 70%.

r11: a screen on the delay channel
----------------------------------

r11 (5e9d21e) put a half-density screen back on the delay channel and the
delay cluster's edge rows. Global placement of the base came out as in r10,
with the tracker still in the channel, because those rows were already under
half full. The run was stopped after global placement.

r12: screens on every row around the clusters
---------------------------------------------

r12 (4bb25bb) held the delay cluster's channel and edge rows to a fifth of
their area and the bank cluster's to half. Global placement then had to pack
the rest at a uniform density of 0.76 in the base and 0.82 in the cut. The
cut was stopped after global placement. The base reached +1.269 ns after
detailed placement with the middle region at 67.5%, and global routing
overflowed by 2,822 (met1 1,027, met2 1,184):

::

  region   horizontal  vertical
  west     838         1,062
  east     490         190
  middle   3           2

The middle region routed at 67.5% with 5 overflows. What remained was in the
west side gap, between the core edge and the west delay macros, where the
interpolator now sat (1,399 of the overflowing edges carry its nets and 1,395
the delay buffer's), and at the west end of the bank cluster's edge rows.

r13: a trial of the cut with the bank cluster open
--------------------------------------------------

r13 placed the cut from 4bb25bb with the bank cluster's screens taken out, in
a scratch copy that was not committed. The uniform density fell to 0.70, and
global routing overflowed by 5,998: 4,419 around the bank cluster, whose
channel and edge rows had filled to 55 to 69% with lag-array, tracker and
readout cells, and 1,181 in the west side gap. The middle region, at 66 to
73%, had none.

r14: every delay-cluster row screened, the bank cluster open
------------------------------------------------------------

r14 (624097b) holds every row west of the middle region, side gap included,
to a fifth of its area and leaves the bank cluster open. The screens now
cover rows only, since global placement counts the area of a screen that
overlaps a macro or halo twice. The uniform density is 0.66 (base) and 0.72
(cut), and the interpolator moved into the middle region. After detailed
placement:

==============  ===========  ===========
region          base         cut
==============  ===========  ===========
delay channel   8.2%         6.6%
bank channel    45.4%        42.8%
middle region   58.3%        63.4%
setup WNS       +0.180 ns    +1.017 ns
==============  ===========  ===========

Global routing of r14 left 412 overflows in the base, none of them in the
middle region or the delay cluster: they sat at the mouth of the bank
cluster's column channel and in the east side gap, at most two tracks on an
edge. With met1 and met2 at 0.4 and 0.3 (d5496cd) the base kept 19
congested edges, 83 tracks in all and one on each edge, at the column
channel's mouth, where the readout's nets meet the banks' read data. The
stage now leaves up to 50 such edges to the detailed router (05b454e).

The cut overflowed by 5,422, all of it around the bank cluster: its bank
channel, 35 um narrower than the base's, had filled to 60 to 69% with lag,
tracker and readout cells.

r15: the cut's bank channel screened
------------------------------------

r15 (79a2344) holds the cut's bank channel rows to half. The uniform density
rose to 0.76, and after detailed placement (+0.190 ns) the bank channel was
at 23.0% and the middle region at 67.1%, about where the base's middle region
routed without overflow in r12.

r16: detailed routing
---------------------

r16 (4742abc) routed the r14 base and the r15 cut in detail, with 7
threads each. Two changes to the global-route stage came first. With
congested edges left, every incremental reroute runs FastRoute's maze router:
the repair on global-route parasitics spent 25 minutes on the base without
finishing a net, and the antenna repair over 12 minutes on one iteration in
both revisions. Both now run at global route only when no edge is congested,
and otherwise the timing waits for the ECO stage and the antennas for the
detailed router's own repair.

The global-route estimate of the base's setup slack was -1.148 ns, against
+0.200 ns after the tree, on paths from the input stage's ``last_block``
through the model port's apply decision and the NCO's 32-bit rate add into
the clamp flag, the table's held flag, ``rate_q`` and ``delay_q``. That is
the reason for the RTL change 0b1ca52, which registers the step of the next
pair (synthesis estimate of those paths from about 9.2 ns to 3.3 to 6.1 ns).

The detailed router's violation counts per pass:

======  ============  ============
pass    base          cut
======  ============  ============
0       30,275        37,812
1       17,399        23,265
2       16,008        21,072
3       3,179         6,582
4       477           1,780
5       98            704
6       14            545
8       0             437
12      -             362
16      -             314
20      -             292
30      -             138
48      -             54
49      -             105
======  ============  ============

Passes 0 to 2 of the base were mostly met1 shorts and spacing (10,973 and
3,486 in pass 2), as in r08, but from pass 3 on the router cleared them, and
the base was routed without a marker after nine passes, in about 65 minutes.
The check after routing then found 506 nets over the antenna ratio (570
pins), and the repair placed 2,137 diodes, moving 536 cells. The detailed
route that followed started again from 25,532 violations and was down to
234 after six passes (10,137, 8,444, 2,372, 729, 355, 234) when the session
ended, so no routed database was written.

The cut came down more slowly, near 300 violations from pass 12 to 20 (pass
20: 76 met1, 75 met2, 72 met3 and 10 met4 shorts, and 59 spacing markers on
met2 to met4) and between 54 and 119 from pass 38 to 49. The router's reports
of passes 20 and 45 put every marker at x = 1,900 to 2,420 um and y = 800 to
1,093 um, in the rows north of the north banks, where global routing had left
most of its 735 congested edges. Both runs were stopped at landing, the cut
after pass 49 with 105 violations.

The antenna repair belongs at global route, where the diodes are placed
before any wire is drawn. That needs a global route with no congested edge,
both for the repair's speed and for the diodes' room: the base's 19 edges
lie at one place, the mouth of the bank cluster's column channel, where the
readout's nets meet the banks' read data.
