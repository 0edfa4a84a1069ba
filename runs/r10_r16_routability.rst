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
