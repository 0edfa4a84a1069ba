Avulsion-XCOR plan
==================

Avulsion-XCOR is the delta-DOR cross-correlator block of the tracking-station
correlator chip. It takes the recorded baseband of two stations, A and B,
delays A by a residual delay that a delay model and a delay-lock tracker set,
and correlates the delayed A against B at LAGS complex lags on every pair.
Lag sums go into SRAM banks and leave east as packets on a 32-bit AXI4-Stream.
B with its aligned A also leaves east, six cycles after it arrived, for the
phase-calibration block. Configuration and status move over a byte-wide
register ring on its own clock.

The block is flat, on sky130hd, with a 75 MHz core clock ``clk`` and a
12.5 MHz ring clock ``ring_clk``. It is laid out twice from one frozen,
scan-stitched netlist: the base revision and the cut revision, whose outline
loses a strip along the south edge. The ports, registers, packet and record
formats are in the interface document. This document gives the arithmetic
and the structure.

Units
-----

========================  ==========================================================
module                    job
========================  ==========================================================
``xcor``                  top: units, reset synchronizers, scan ports
``xcor_input``            registers the station streams, forms pairs, counts pairing
                          errors, blocks and sub-integrations, allocates slots and
                          decides drops
``xcor_model_port``       takes delay-model records and hands them to the NCO
``xcor_delay_nco``        the delay d and its rate, the clamp, the read position
``xcor_delay_buffer``     four 1024x8 macros, write of A and the four tap reads
``xcor_interpolator``     four-tap interpolation at 64 phases
``xcor_pair_out``         aligned pair to the east pins
``xcor_subint_table``     per-slot packet header fields and the validity bookkeeping
``xcor_lag_array``        four ``xcor_lag_group``, each LAGS/4 ``xcor_lag_cell``
``xcor_bank_rmw``         one per group: read-modify-write of the group's dump
                          registers into its 256x32 bank
``xcor_tracker``          peak search, error, loop filter, on ``xcor_loop_mac``
``xcor_readout``          packets on ``ro_*``, frees slots
``xcor_ring_node``        ring frames, shadow registers and the status copy
``xcor_config_cdc``       configuration to the core and status back
``xcor_sram_1024x8``      wrapper of ``sky130_sram_1kbyte_1rw1r_8x1024_8``
``xcor_sram_256x32``      wrapper of ``sky130_sram_1kbyte_1rw1r_32x256_8``
``xcor_clock_gate``       wrapper of the kit's ``sdlclkp`` clock gate
``xcor_sync``             two-flop synchronizer
``xcor_reset_sync``       reset synchronizer with the test-mode bypass
========================  ==========================================================

The lag count is the top parameter ``LAGS``, legal from 24 to 40 in steps of
4, so that each bank holds LAGS/4 lags. It is 24, the count that comes
nearest the planned 36,000 cells (see Sizes), which gives lags -12 to +11 and
a tracker window of cells 1 to 22.

Pipeline and latency
--------------------

A pair passes exactly six registers from the west pins to the east pins, on A's
path and on B's.

=====  =============================================  ==========================
edge   A path                                         B path
=====  =============================================  ==========================
1      input register at the west edge                input register
2      tap addresses into the delay macros (the       B stage 2
       macros' own input registers), A written
3      tap capture registers beside the macros        B stage 3
4      interpolator products                          B stage 4
5      interpolator sum, rounding and saturation      B stage 5
6      output register at the east edge               output register
=====  =============================================  ==========================

The NCO add sits between edge 1 and edge 2 and is not pipelined, because the
address must move on the very pair it delays. A record's delay is loaded into
D on the edge before the pair that first uses it (from the edge after the last
pair of a sub-integration, or as soon as the first record is complete), so
the address always comes straight from the D register and the load decision
stays off that path.

The step r that the add uses is registered as well. On every edge the NCO
forms the step of the next pair from the values that the record, R and Y
will hold after that edge: R + c when that pair would open a sub-integration
or take the first record, and the held r otherwise. The tracker hands over
its next Y for this, so a correction written on the edge just before a first
pair still counts for that pair. The add D + r, the limit test and the clamp
flags then start from registers, and the apply decision only steers the step
register for the following pair.

The path from the edge 5 register to the east output register crosses the
middle region and the bank cluster, about 1.6 mm, and has a whole cycle for
it. A pair that is presented in cycle c is therefore on the east pins in
cycle c + 6.

The lag array takes A' and B from the edge 5 registers.

Delay stage
-----------

Numbers
~~~~~~~

The delay is held as an unsigned fixed-point number D with 12 integer and 32
fraction bits (D = d x 2^32). The delay-model rate R and the loop correction Y
are signed integers in units of 2^-32 sample per pair. The limits are
DMIN = 8 and DMAX = 4,080 samples. R is clipped to -2^30 to 2^30 when it is
loaded and Y is held to -2^24 to 2^24.

Sub-integration σ begins at pair n0(σ). Its delay rate is

    r(σ) = R(σ) + c(σ)

where R(σ) is the rate in force at n0(σ) and c(σ) is the loop correction Y as
it stands when pair n0(σ) reaches the NCO, or 0 where a record with ``LOAD``
is applied at n0(σ). r(σ) is fixed for the whole sub-integration.

Delay of each pair
~~~~~~~~~~~~~~~~~~

For every pair n of σ, with r = r(σ):

* the step is held, r_eff(n) = 0, when r > 0 and D(n) >= DMAX x 2^32 (the pair
  is held at the upper limit), or when r < 0 and D(n) <= DMIN x 2^32 (held at
  the lower limit),
* otherwise r_eff(n) = r,
* D(n + 1) = D(n) + r_eff(n).

A record with ``LOAD`` applied at pair n sets D(n) = clip(delay, DMIN x 2^32,
DMAX x 2^32) instead. The first record after ``rst_n`` is applied at the first
pair after it, and later records at the first pair of the next
sub-integration. The limits can be passed by less than one step, so D always
lies between 7.74 and 4,080.26 samples.

Read position and taps
~~~~~~~~~~~~~~~~~~~~~~

The write address of pair n is w = n mod 4,096, and A(n) is written there on
edge 2. The read position is p(n) = n x 2^32 - D(n). Its integer part
q = floor(p / 2^32) and its phase φ = the top six bits of its fraction select
four taps, the A samples of pair numbers q - 1, q, q + 1 and q + 2, and one of
64 coefficient sets. Buffer address t is in macro t mod 4 at row
floor(t / 4) mod 1,024, so the four taps always lie in four different macros.
Every tap is at least five pairs older than the pair being written, so port 1
never reads the row that port 0 writes.

As a check: with D = 100.25 samples at pair n = 1,000, p = 899.75, q = 899,
φ = 48, and the taps are A(898) to A(901).

Buffer fill
~~~~~~~~~~~

A'(n) is available when a model has been applied and

    min(n, 4,096) >= floor(D(n) / 2^32) + 4

which holds once enough pairs have been written since ``rst_n`` for all four
taps. It then holds for good unless a later ``LOAD`` record lengthens the delay
beyond what has been written. Pair n is driven east only when A'(n) is
available (``FILLED``).

Interpolator
~~~~~~~~~~~~

For phase φ (0 to 63) let f = φ / 64. The weights are the cubic
convolution kernel with a = -1/2 (Catmull-Rom):

    w(-1) = (-f^3 + 2 f^2 - f) / 2
    w(0)  = (3 f^3 - 5 f^2 + 2) / 2
    w(+1) = (-3 f^3 + 4 f^2 + f) / 2
    w(+2) = (f^3 - f^2) / 2

The coefficients are c(i) = round(128 w(i)) for i = -1, +1, +2, rounding
halves away from zero, and c(0) = 128 - c(-1) - c(+1) - c(+2), so every set sums
to 128 and phase 0 is (0, 128, 0, 0). They need nine bits with sign. Each of I
and Q is

    A' = sat( floor( (c(-1) x(q-1) + c(0) x(q) + c(+1) x(q+1) + c(+2) x(q+2) + 64) / 128 ) )

where sat clips to -8 to 7. For example φ = 32 gives (-8, 72, 72, -8), and
taps with I = (0, 4, 6, 0) give I' = floor((288 + 432 + 64) / 128) = 6.

``model/coefficients.py`` computes the table, and ``rtl/xcor_coeff_rom.vh`` is
generated from it.

Lag array
---------

With C = LAGS/2, cell k (k = 0 to LAGS-1) multiplies A'(n + C - k) by the
conjugate of B(n), so it holds lag k - C, and the centre cell k = C sees the
pairing that goes east. Lower cells hold earlier A, so a peak at a cell above
the centre means the delay is too short. For sub-integration s with B pairs n0
to n1 = n0 + 256 N - 1, with a = A' and b = B:

    I(k) = sum over n = n0..n1 of  aI(n+C-k) bI(n) + aQ(n+C-k) bQ(n)
    Q(k) = sum over n = n0..n1 of  aQ(n+C-k) bI(n) - aI(n+C-k) bQ(n)

A shifts along the cells on each pair and B is broadcast to a group, after a
delay of C pairs that advances only on pairs. Each group adds one register
on B, on A and on the block strobe, so group g works one cycle after group
g - 1. A cell's accumulators are 17 bits: a block of 256 pairs lies in -28,672
to 32,768 for I and -30,720 to 30,720 for Q. A cell registers a pair's
product one cycle after it loads the pair and adds it one cycle later, each
stage on a gated clock of its own, so neither stage waits for a later pair.
When the first product of a block is added, each cell moves its sums into its
dump registers and restarts from that product, so no pair is lost. The sums
of cell k < C use A up to C pairs after n1, and the block strobe of the next
sub-integration reaches the groups with the pair after that, so a
sub-integration is finished when C + 1 pairs of the next one have arrived,
and the groups dump it within seven cycles of that pair entering the lag
array, with or without more pairs.

Banks and slots
---------------

Group g (cells g LAGS/4 to (g+1) LAGS/4 - 1) owns bank g. A slot holds LAGS/2
words of each bank, and there are S = min(16, floor(512 / LAGS)) slots (16 at
32 lags, 12 at 40). Cell k's sums lie in bank g = floor(k / (LAGS/4)) at

    address = slot x LAGS/2 + 2 (k mod LAGS/4) + (0 for I, 1 for Q)

The bank engine has the 256 pairs of the next block, at least 256 cycles, for
its LAGS/2 read-modify-writes on port 0. The first block of a sub-integration
writes without reading. Port 1 serves the tracker and then the readout, which
read only finished slots. Because the input stage decides the slot and the
drop at group 0's boundary and the decision travels with the strobe, the four
engines always agree on what a slot holds.

A full-scale input (every sample -8-8j) gives 32,768 per block in I, so
65,535 blocks stay inside a signed 32-bit word.

Validity
~~~~~~~~

Sub-integration s is ``VALID`` when A' is available for every pair m from
n0 - LAGS to n1 + C (so no m is negative). This keeps out sums that hold
unwritten A, including the A still in the shift chain at n0 and the A taken
after n1, and it covers a ``LOAD`` record that lengthens the delay
mid-stream. The lag sums of a sub-integration that is not ``VALID`` are
undefined.

Tracker
-------

The tracker runs once for every finished sub-integration s. It starts after
group 3 has written the last block of s and must finish before the first pair
of s + 2 reaches the NCO, whatever the pattern of valid. At 32 lags and
every cycle a pair, that leaves it about 180 cycles, and it takes at most 150
(window 30 lags). It takes the gains and the window at its start, so it uses
the configuration in force for sub-integration s + 1.

The update for s is skipped, changing nothing, unless s is ``VALID`` and no
delay was loaded after n0(s) up to and including n0(s + 1). Otherwise:

1. Scale. Over cells k = lo - 1 to hi + 1, M is the OR of the magnitudes of
   I(k) and Q(k), and sh = max(0, bitlength(M) - 15). Each sum is shifted
   right by sh with sign (floor), which leaves 16 bits with sign.
2. Power. P(k) = I'(k)^2 + Q'(k)^2 for k = lo - 1 to hi + 1, on the shared
   multiply-accumulate.
3. Peak. j is the lowest k in lo to hi with the largest P(k).
4. Error. With S = P(j-1) + P(j) + P(j+1), the late-minus-early term is
   F = trunc(256 (P(j+1) - P(j-1)) / S), rounded toward zero, and 0 where S is 0.
   The error is E = 256 (j - C) + F, in units of 2^-8 sample.
5. Loop filter. Y' = Y + a0 E + a1 E1, where E1 is the error of the last
   update, and then the limits below. E1 becomes E.

F is positive when the later lag holds more power. Both terms then ask for a
longer delay, and the loop adds Y to the rate, so a positive error lengthens
the delay. For example a true peak 0.3 sample above the centre cell of a
triangular correlation gives F = trunc(256 x 0.09 / 0.58) = 39, so E = 39 and
the delay grows toward the peak.

When s was dropped the tracker runs a hold step instead, with E = 0:
Y' = Y + a1 E1 and then E1 = 0. This takes the proportional part of the last
error back out and keeps the learned rate, so a stalled readout costs output
but not lock. The same skip rule applies.

Limits. When the delay was at or past DMAX at n0(s + 1) an update that would
raise Y is refused (Y' = Y), and when it was at or below DMIN one that would
lower Y is refused. The direction is that of the step a0 E + a1 E1 (a1 E1 for
a hold step) before the hold below, and a zero step is taken. An update that
moves away from the limit is always taken. Y' is then held to -2^24 to 2^24,
which likewise never stops a move back from that limit. The error history E1
is updated in every case.

The loop filter is the PI controller discretized with the bilinear
transform, following the FPGA temperature-controller thesis, section 3.3.3:
Y(k) = Y(k-1) + a0 E(k) + a1 E(k-1) with a0 = Kp + Ki T/2 and
a1 = Ki T/2 - Kp. As in section 3.4.1 of that thesis, one multiply-accumulate
unit is stepped by a small state machine through every product, here the lag
powers as well as the two loop terms. T is the sub-integration time, so the
host recomputes a0 and a1 when it changes N. The units of a0 and a1 are 2^-24
sample per pair for each sample of error (a0 E is then in units of Y). The
correction takes effect on the NCO at the first pair of s + 2. A loop gain
per update of K = a0 x 256 N / 2^24 is a useful guide: K = 0.25 at N = 1
needs a0 = 16,384.

The loop needs integral action, a0 + a1 > 0 (Ki > 0). In this velocity form
only the change of the error enters Y, so with a1 = -a0 a step that the Y
limit cuts is never made up and the loop can rest off the peak. For example,
with a true delay of 60.37 samples, N = 1, window 1 to 22, a0 = 16,384,
a1 = -16,384 and a first record at 52.77 samples with rate 0, the first step
(about 16,384 x 1,946) is held to 2^24 and the delay comes to rest at 56.76
samples, with E near 913 on every update. With a1 = -15,000 the same start
locks within 0.03 sample.

The peak j and the error E of the last full update are kept for the
``PEAK`` register. A skipped update changes nothing, E1 included, and a
``LOAD`` record clears Y and E1 but not ``PEAK``.

Clocks and resets
-----------------

``clk`` (75 MHz) clocks everything but the ring node and the ring half of
the crossings, which run on ``ring_clk`` (12.5 MHz). The two are asynchronous.
Configuration moves to the core by a four-phase handshake whose data the ring
side holds stable until the core acknowledges it, and status moves back the
same way. Each domain has its own reset synchronizer. In ``test_mode`` the
internal reset of each domain follows its pin through a multiplexer after the
synchronizer, so that shifting through the synchronizer flops never resets
the chains. The lag groups and the banks are clock-gated when idle by
``xcor_clock_gate``, whose test enable is ``test_mode``.

Scan
----

Every flop is a scan flop. There are eight chains on ``clk`` and one on
``ring_clk``, so no chain crosses clocks. Scan is inserted and stitched once,
and the stitched netlist is the frozen netlist for both revisions.

Sizes
-----

The cell counts by unit below are from synthesis of the whole block at 32
lags (run r01) and at 24 lags (run r03), with ORFS synthesis, hierarchical,
at the slow corner and with the flow's settings. Every count includes the
buffers that synthesis inserts, which are about 5% of the cells.

===================================================  ===========  ===========
unit                                                 32 lags      24 lags
===================================================  ===========  ===========
lag array (cells, groups, B delay)                   26,642       19,558
bank engines (four)                                  3,424        2,948
sub-integration table                                7,537        7,537
tracker and loop MAC                                 8,337        8,490
delay NCO                                            2,863        2,863
interpolator                                         2,358        2,355
input stage, model port, pair output                 1,401        1,394
delay buffer control                                 444          444
readout                                              1,900        2,038
ring node and configuration crossing                 3,049        3,058
reset synchronizers, clock gates, top                about 40     about 40
total                                                58,024       50,754
===================================================  ===========  ===========

No legal lag count reaches 36,000, because the units other than the lag
array take about 31,000 cells against the architecture's estimate of 16,000.
That estimate has no line for the sub-integration table, which carries each
sub-integration's delay and rate to its packet (1,344 flops for 16 slots). A
lag costs about 800 cells, so 24 lags is the nearest count. The area of the
frozen netlist is given with the floorplan.

Floorplan
---------

The core is 2,589.80 x 1,085.28 um (399 rows of 2.72 um), inside a die of
2,599.00 x 1,096.16 um. Its height is set by the west column: two delay
macros (446.5 um each), rows along the north and south edges for their write
ports, and a central channel that must still be 60 um wide after the cut.
That gives an aspect of 2.39 rather than 2.5, and the width then follows from
the area.

Utilization is the cell area of the stitched netlist (after scan, without
taps, fill or later buffers) over the core less the macros and their 20 um
halos. ``flow/floorplan.tcl`` derives the core from that netlist, which for
the frozen RTL has 50,892 cells of 402,102 um2. With macros of 1,575,943 um2
and halos of 297,446 um2:

* base: free area 2,810,658 - 1,575,943 - 297,446 = 937,269 um2, so
  402,102 / 937,269 = 42.90% (at most 43.0%),
* cut: the strip must remove at least 93,727 um2, a tenth of the base free
  area. At 2,589.8 um wide that is 13.3 rows, so the strip is 14 rows
  (38.08 um, 98,620 um2) and the cut has 838,649 um2 free, or 47.95% (at
  most 48.0%).

Whole rows make the strip more than a tenth, so the width is the larger of
what each limit needs, on the 4.6 um grid. Here both come to 2,589.8 um. In
general the cut's limit can be the tighter one, since 43% in the base with a
strip of 10.5% would put the cut at 48.07%.

The delay macros stand as a 2x2 cluster at the west end (x = 46.00 and
561.66 um) and the banks at the east end (x = 1,533.18 and 2,073.22 um),
north rows in MX and south rows in R0, so port 1 of every macro faces the
central channel. The middle region between the clusters (x = 1,036.96 to
1,513.18 um) holds the lag array, the tracker, the NCO and interpolator, the
sub-integration table and the ring node. The cut keeps the base's
coordinate frame, rows, tracks and met5 straps, and its south macros move up
with the edge.

The channels carry only what must sit beside the macros. The macros block
met1 to met4 almost entirely, so every net from a cell in a channel, an edge
row or a side gap to the middle region has to run along those narrow rows.
Global placement therefore works under density screens. Every row west of
the middle region is held to a fifth of its area, which leaves room for the
input registers, write path, capture flops and address drivers. In the base,
the bank cluster's edge rows and east side gap are held to 60%, its channel
to 70% and the mouths of its column channel to 25%. Two windows of the base's
middle region are held as well, to 55% by bank 0's north-west corner and to
60% over the first 100 um east of the delay channel. The cut's bank channel
is 38 um narrower, so its rows are held to half, and the rows under banks 2
and 3 to 70%.

The table gives the placed densities (cell area over region area) of the
current outline, measured by ``scripts/channel_density.tcl`` on the placed
databases of run r56, whose placement stage has the same inputs as r55's.
The script bounds each region by the macro edges, so its middle region runs
from the delay macros to the banks with the halos included, and a cell
counts in the region that holds its centre.

==============  =================  ============  =============  ============
region          size (base)        base          cut (height)   cut
==============  =================  ============  =============  ============
delay channel   971.0 x 103.0 um   8.4%          64.9 um        6.0%
bank channel    1,019.8 x 146.5    30.1%         108.4 um       20.8%
middle region   516.2 x 1,085.3    59.2%         1,047.2 um     61.1%
==============  =================  ============  =============  ============

Known items
-----------

The frozen RTL (a1dfbb9) keeps the two items below. Each waits for an RTL
change that has a reason of its own.

``xcor_delay_nco`` has the inputs ``record_at_high`` and ``record_at_low``,
which ``xcor_model_port`` drives. The NCO reads the limit flags of a loaded
delay back from D, so both inputs are unused. They carry a Verilator lint
waiver (``UNUSEDSIGNAL``) and no logic after synthesis.

The sub-integration table is the first area-recovery candidate. Its cells
(see Sizes) are its flops for 16 slots with their write enables and read
multiplexers. At 24 lags a slot uses 12 words of each bank and 16 slots use
192, so every bank has 64 spare words (2,048 bits), more than the whole table
needs. Moving the table into those words means fitting its writes and reads
into the bank ports' schedule, so it needs a review of its own.
