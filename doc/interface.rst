Avulsion-XCOR interface
=======================

This is what is seen at the ports and registers of the block. Together with
the arithmetic in the plan it is enough to write a testbench or a reference
model. Times are in cycles of ``clk`` unless a ring cycle is named.

Ports
-----

Every output and the station inputs are registered at the block edge.
``clk`` runs at 75 MHz and ``ring_clk`` at 12.5 MHz, asynchronous to each
other.

=========  ==================  ====  =====  ============================================
edge       port                dir   width  meaning
=========  ==================  ====  =====  ============================================
west       ``clk``             in    1      core clock
west       ``rst_n``           in    1      core reset, active low
west       ``sta_a_data``      in    8      station A sample, I in [7:4], Q in [3:0]
west       ``sta_a_valid``     in    1      station A sample present
west       ``sta_b_data``      in    8      station B sample, same format
west       ``sta_b_valid``     in    1      station B sample present
east       ``pair_a_data``     out   8      interpolated A aligned with ``pair_b_data``
east       ``pair_b_data``     out   8      station B sample
east       ``pair_valid``      out   1      aligned pair present
east       ``ro_tdata``        out   32     readout stream data (AXI4-Stream)
east       ``ro_tvalid``       out   1      readout word present
east       ``ro_tlast``        out   1      last word of a packet
east       ``ro_tready``       in    1      downstream accepts the word
north      ``dm_data``         in    32     delay-model word
north      ``dm_valid``        in    1      delay-model word present
north      ``dm_ready``        out   1      block accepts the word
south      ``ring_clk``        in    1      register-ring clock
south      ``ring_rst_n``      in    1      register-ring reset, active low
south      ``ring_in_data``    in    8      ring byte from the previous node
south      ``ring_in_valid``   in    1      ring byte present
south      ``ring_out_data``   out   8      ring byte to the next node
south      ``ring_out_valid``  out   1      ring byte present
south      ``test_mode``       in    1      0 in functional use
south      ``scan_en``         in    1      scan shift enable
south      ``scan_in``         in    9      scan chain inputs, chain 8 on ``ring_clk``
south      ``scan_out``        out   9      scan chain outputs
=========  ==================  ====  =====  ============================================

Samples are 4-bit two's complement, so each component lies in -8 to 7. A
transfer on ``dm_*`` or ``ro_*`` happens in a cycle where valid and ready are
both high at the rising edge of ``clk``. The station streams have no ready.

In functional use ``test_mode`` and ``scan_en`` are held at 0, and
``scan_out`` carries the last flop of each chain, which has no meaning there.

Station streams and aligned pairs
---------------------------------

A pair is a cycle in which ``sta_a_valid`` and ``sta_b_valid`` are both high.
Pairs are numbered n = 0, 1, 2, ... from the first pair after ``rst_n`` is
released. Only pairs advance the delay buffer, the delay model, the lag array
and the sub-integration counters. A cycle in which exactly one station is
valid is a pairing error. Its sample is dropped, the pairing-error count is
incremented (it saturates at 65,535) and the sticky bit ``PAIR_ERR`` is set.

Every pair n whose interpolated A is available (see Buffer fill) appears on the
east pins exactly 6 cycles after it was presented, with ``pair_valid`` high,
``pair_b_data`` = B(n) and ``pair_a_data`` = A'(n), the interpolated and
delayed A of the plan's delay stage. A pair presented in cycle c is sampled at
the rising edge that ends cycle c and is driven on the east pins through cycle
c + 6. Gaps in valid never change the pairing. Pairs whose A is not available
are not driven (``pair_valid`` stays low), and the pair numbering still counts
them.

Delay-model port
----------------

The host writes delay-model records on ``dm_*``. A record is three words, taken
in order:

=====  ========  =================================================================
word   bits      field
=====  ========  =================================================================
0      31        ``LOAD``: 1 loads the delay and the rate, 0 loads only the rate
0      30:12     reserved, write 0
0      11:0      delay, integer samples
1      31:0      delay, fraction in units of 2^-32 sample
2      31:0      rate, signed, in units of 2^-32 sample per pair
=====  ========  =================================================================

The delay is how far A is held back, so a larger delay pairs B(n) with an
older A. The rate is added to the delay on every pair. A loaded delay outside
8.0 to 4,080.0 samples is clipped to that range, and a rate outside
-2^30 to 2^30 is clipped to it.

The port holds one complete record. ``dm_ready`` is high while the port can take
a word, which is whenever no complete record is waiting. A record whose last
word is taken in cycle t is complete for pairs presented from cycle t + 1 on.
It is applied at the first pair of the next sub-integration presented from
then. A record applied at a pair presented in cycle c frees the port from
cycle c + 2, so ``dm_ready`` stays low in cycle c + 1. The only exception is the first
record after ``rst_n``: it is applied at once, from the first pair presented
from cycle t + 1, and it always loads delay and rate whatever its ``LOAD`` bit
says. Its delay rate is its own rate with no correction. When it is applied in
the middle of a sub-integration, that sub-integration's header keeps the
values of its first pair. Before that record no pair is driven east and
every sub-integration is marked not valid. Its packet has 0 in words 1 and 2
and in bits 3 to 0 of word 0, since there is no delay or rate to report.

A record with ``LOAD`` = 1 also clears the tracker's loop state (the
correction and the stored error are set to 0) at the same boundary. A record
with ``LOAD`` = 0 keeps the delay that the block holds, which already includes
the tracker's work, and keeps the loop state. A host therefore refreshes the
rate of the source it is on with ``LOAD`` = 0 and switches sources (quasar to
spacecraft) with ``LOAD`` = 1.

Words of a partial record wait for the rest without limit. ``rst_n`` discards
a partial or waiting record.

Readout stream
--------------

Each finished sub-integration that was not dropped is sent as one packet of
3 + 2 x LAGS words (67 at 32 lags), in the order in which the
sub-integrations started. ``ro_tlast`` is high on the last word.

======  ========  ================================================================
word    bits      field
======  ========  ================================================================
0       31:16     sequence number of the sub-integration (mod 65,536)
0       15:8      LAGS
0       7:4       0
0       3         ``LOAD`` record applied at the first pair
0       2         delay held at its lower limit on some pair
0       1         delay held at its upper limit on some pair
0       0         ``VALID``: the lag sums are defined
1       31:20     delay at the first pair, integer samples
1       19:0      delay at the first pair, fraction (2^-20 sample)
2       31:0      delay rate at the first pair, rate plus correction, signed,
                  2^-32 sample per pair
3+2k    31:0      lag sum I of cell k, signed
4+2k    31:0      lag sum Q of cell k, signed
======  ========  ================================================================

Cell k holds lag k - LAGS/2, for k = 0 to LAGS-1. The sums are defined in the
plan. A packet with ``VALID`` = 0 still has every word, but its lag sums are
undefined and must not be used. Bit 3 is also set by a first record after
``rst_n`` with ``LOAD`` = 0 when it is applied at the first pair, because that
record always loads the delay. Sequence numbers count every sub-integration
that started since ``rst_n``, dropped ones too, starting at 0, so a gap in the
numbers shows a drop.

A packet is streamed once its sub-integration is finished and the tracker has
read it. A sub-integration is finished when LAGS/2 + 1 pairs of the next one
have arrived. The lags below the centre use A samples up to LAGS/2 pairs after
its last B sample, and the pair after that closes the sub-integration in the
lag array, which then moves the sums out without waiting for more pairs. The
words of a packet need not be consecutive in time. ``ro_tvalid`` may fall
between words only where the tracker holds the bank port, and never while a
word waits for ``ro_tready``. Once ``ro_tvalid`` is high it stays high
with the same word until it is taken.

Sub-integrations, slots and drops
---------------------------------

A block is 256 consecutive pairs, and a sub-integration is N blocks, with N
from ``INTLEN``. Pair 0 after reset starts sub-integration 0. Each
sub-integration gets the next bank slot in turn (there are
min(16, floor(512 / LAGS)) slots, 16 at 32 lags). A slot stays in use from the
first pair of its sub-integration until the last word of its packet is taken.
When the next slot is still in use at the first pair of a sub-integration, the
whole sub-integration is dropped and takes no slot, so the one after it asks
for the same slot again. A slot whose last word is taken in the cycle in which
the first pair of a sub-integration is presented, or later, still counts as in
use for it, and one taken in the cycle before is free. A dropped
sub-integration is not accumulated or sent, the drop count is incremented
(saturating at 65,535) and the sticky bit ``DROP`` is set.
Data that has not been read out is never overwritten. A dropped
sub-integration still takes a sequence number, and the tracker runs its
hold step for it (see the plan).

Register ring
-------------

The ring is a byte-wide daisy chain on ``ring_clk``. Every node, this block
included, copies each byte from ``ring_in_*`` to ``ring_out_*`` one
``ring_clk`` cycle later, changing some bytes of frames addressed to it. A
frame is six bytes on consecutive cycles with ``ring_in_valid`` high, and a
cycle with ``ring_in_valid`` low ends it.

=====  ========  ==============================================================
byte   bits      field
=====  ========  ==============================================================
0      7:6       operation: 0 write, 1 read, 2 read reply, 3 write reply
0      5:0       hop count
1      7:0       register address
2..5   7:0       data, most significant byte first
=====  ========  ==============================================================

A write or read frame whose hop count is not zero is passed on with the hop
count one lower. A write or read frame whose hop count is zero is for this
node: a write is performed and passed on as a write reply with the same data,
and a read is passed on as a read reply whose data bytes are replaced by the
register's value at the time that byte 1 arrived. Reply frames are passed on
unchanged. A frame that is cut short (fewer than six bytes) is passed on as
far as it came and changed byte by byte as a whole frame would be, so one for
this node leaves with its reply operation and, for a read, the register bytes
that had been reached. A write in a cut frame is not performed. Bytes after
the sixth, before ``ring_in_valid`` falls, are passed on unchanged.

Registers
~~~~~~~~~

Configuration registers are shadows in the ring domain. A write changes only
the shadow. Writing 1 to ``COMMIT`` bit 0 sends all four shadows to the core
together, where they take effect at the first pair of the next
sub-integration, so a tracker update never mixes two settings.

=======  ===============  ====  ==========  ============================================
address  name             type  reset       fields
=======  ===============  ====  ==========  ============================================
0x00     ``ID``           RO    see fields  [31:16] 0x5843, [15:8] LAGS, [7:0] 0x01
0x01     ``GAIN_A0``      RW    0           [15:0] loop gain a0, signed
0x02     ``GAIN_A1``      RW    0           [15:0] loop gain a1, signed
0x03     ``WINDOW``       RW    see fields  [5:0] first cell (reset 1), [13:8] last cell (reset LAGS-2)
0x04     ``INTLEN``       RW    1           [15:0] N, blocks of 256 pairs per sub-integration
0x05     ``COMMIT``       RW    0           write: [0] commit shadows, [1] clear status; read: [0] busy, [1] refused
0x08     ``STATUS``       RO    0           see below
0x09     ``COUNTS``       RO    0           [31:16] drop count, [15:0] pairing-error count
0x0A     ``CORRECTION``   RO    0           loop correction Y, signed, 2^-32 sample per pair
0x0B     ``DELAY``        RO    0           delay for the next pair, [31:20] integer, [19:0] fraction
0x0C     ``PEAK``         RO    0           [31:16] last error E (signed, 2^-8 sample), [5:0] last peak cell j
0x0D     ``SEQUENCE``     RO    0           [15:0] sequence number of the sub-integration in progress
=======  ===============  ====  ==========  ============================================

Unused bits read 0. Other addresses read 0 and ignore writes. A write that
would put an illegal value in a shadow is refused: the shadow keeps its value
and ``COMMIT`` bit 1 reads 1 until the next accepted write to a shadow.
Illegal values are N = 0, and a window whose first cell is below 1, whose last
cell is above LAGS-2, or whose first cell is above its last. ``GAIN_A0`` and
``GAIN_A1`` take bits [15:0] and ignore the rest.

``COMMIT`` bit 0 reads 1 from a commit write until the ring side has seen the
core take the shadows. A write to ``COMMIT`` while bit 0 reads 1 is ignored, a
clear too. Bit 1 of a ``COMMIT`` write clears the sticky status bits and both
counts in the core when it arrives there, and reads as busy in bit 0 until
then. Both bits may be set in one write, and a write with neither does
nothing. A ring reset clears bit 0.

With R a ``ring_clk`` period and T a ``clk`` period, and times counted from the
``ring_clk`` edge that takes the write's last byte, the transfer follows the
handshake of the configuration crossing:

=======================================================  ================  ========
event                                                    later than        by
=======================================================  ================  ========
core takes the shadows or the clear (one ``clk`` edge)   R + 2T            3R + 8T
sticky bits and counts cleared in the core               R + 3T            3R + 9T
``COMMIT`` bit 0 falls                                   3R + 2T           7R + 8T
=======================================================  ================  ========

The latest times apply to a write that follows the previous transfer's fall
of bit 0 at once, while that transfer's handshake is still closing. Otherwise
the core takes it by R + 4T and bit 0 falls by 5R + 4T. At 12.5 and 75 MHz, 3R + 8T is
347 ns and 7R + 8T is 667 ns. A sub-integration that starts after the core
has taken the shadows uses them, so once bit 0 reads 0 the next first pair
uses the committed setting. One that starts earlier may take either setting.

``STATUS`` bits, all from the core:

====  ===================================================================
bit   meaning
====  ===================================================================
0     ``CLAMP_HIGH``, sticky: the delay was held at its upper limit
1     ``CLAMP_LOW``, sticky: the delay was held at its lower limit
2     ``PAIR_ERR``, sticky: a pairing error
3     ``DROP``, sticky: a dropped sub-integration
4     ``MODEL``: a delay-model record has been applied since ``rst_n``
5     ``FILLED``: the current pair's A is available
====  ===================================================================

The registers ``STATUS`` to ``SEQUENCE`` are a copy of core values that the
block refreshes continuously by the handshake of the status crossing, every
4R + 4T to 8R + 8T (R and T as above). All of them come from one snapshot,
taken in the core at most 12R + 8T before byte 1 of the read arrives (1,067
ns, or 13.3 ring cycles, at 12.5 and 75 MHz). While the core is in reset the
copy keeps its last snapshot. The core loads its next snapshot on the 32nd
``clk`` edge after it leaves reset, or once the ring side has dropped its
acknowledge of the snapshot that the reset cut off if that is later, and the
copy takes it within 4R of the load.

Where requests meet
-------------------

These are the cases where two requests can reach one address or resource in
the same cycle, and what happens.

=========================================  ========================================================
case                                       outcome
=========================================  ========================================================
bank port 0 and port 1 on one address      cannot happen: port 0 writes only the slot being
                                           accumulated and port 1 reads only finished slots
tracker and readout on bank port 1         the tracker wins, and the readout waits until the
                                           tracker has finished with the slot
delay-buffer write and tap read            cannot happen: the delay is at least 7.5 samples, so
                                           every tap is at least 5 addresses behind the write
a record arrives while one waits           ``dm_ready`` is low, so the word is not taken
a record and a sub-integration boundary    a record complete before the first pair of a
                                           sub-integration reaches the delay NCO is applied there,
                                           otherwise at the next boundary
commit while a tracker update runs         the update uses the gains and window taken at its start
commit while a commit is busy              the second commit is ignored
status clear and a count increment         the clear wins, and the count restarts from 0
delay at a limit                           the delay holds, the clamp bit is set, and tracker
                                           updates that would push further are refused
every slot in use                          the next sub-integration is dropped and counted
station valid without the other            pairing error, sample dropped
ring write and read of one register        in frame order, since frames cannot overlap
=========================================  ========================================================

Resets
------

Each reset is asserted asynchronously and released through a synchronizer in
its own domain, so the logic leaves reset on the second rising edge of its own
clock after the pin rises. While a reset is asserted and until that release no
port behind it accepts a transfer: ``dm_ready``, ``ro_tvalid`` and
``pair_valid`` are low and the station streams are ignored under ``rst_n``,
and ``ring_out_valid`` is low and ring bytes are ignored under ``ring_rst_n``.
The first pair taken is the one sampled on the third rising edge of ``clk``
after ``rst_n`` rises (pair 0), and the first ring byte the one sampled on the
third rising edge of ``ring_clk`` after ``ring_rst_n`` rises. ``dm_ready``
rises one cycle after the release, so the first ``dm_*`` word is taken on the
fourth rising edge of ``clk`` at the earliest.

=====================  ==============  ====================================================
reset                  minimum length  what it does alone
=====================  ==============  ====================================================
``rst_n``              4 ``clk``       clears the core: no delay model, buffer empty, all
                       cycles          slots free, pair and sequence numbers restart at 0,
                                       loop state 0, counts and sticky bits 0, the core's
                                       configuration back to its reset values. A packet in
                                       progress is cut off without ``ro_tlast``. The ring
                                       shadows keep their values, so the host must commit
                                       again. A commit that was busy is completed after
                                       the release, or lost if the core had taken it
                                       just before the reset, and ``COMMIT`` bit 0 falls
                                       in both cases.
``ring_rst_n``         4 ``ring_clk``  clears the ring node: shadows to reset values, status
                       cycles          copy to 0, a frame in progress is lost. The core keeps
                                       its configuration and keeps running.
both                   4 ``ring_clk``  as both of the above
                       cycles
=====================  ==============  ====================================================

The two halves of each crossing recover when only one side is reset. A
commit that a ring reset cuts off is applied whole or not at all, because
the ring side holds the data stable through its own reset. The memories keep
their contents across a reset, but the block treats them as empty.
