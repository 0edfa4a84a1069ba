Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. Each finding below is a
failing case that they worked through the plan, with the fix now in the
specification and the test or run that covers it. A second review of the plan
added the cases R-1 to R-6. Severity is serious where the block would give
wrong results or lose data in normal use, and moderate where it fails at a
limit or after a reset.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Valid high for 100 cycles, low for one, high again. An NCO stepped on
       an earlier pair's valid sends B(100) with A(101), so 20% of pairs are
       mispaired at 90% valid.
     - serious
     - No read-ahead. The NCO steps on the pair's own registered valid, and A
       and B pass the same six registers.
     - bench run ``gaps`` (random gaps and pairing errors, every pair and
       packet against the model)
   * - DR-2
     - With B entering the array directly, the cells hold lags 0 to 31 and
       the tracker pulls the peak to lag 16, leaving the east pairs 16
       samples off.
     - serious
     - B enters the array through a delay of LAGS/2 pairs, so cell k holds
       lag k - LAGS/2 and the centre cell sees the east pairing.
     - bench run ``centre`` (peak on the centre cell, A on the east pins
       equal to the delayed A)
   * - DR-3
     - A model 5 samples off puts the peak on lag 21 with early-minus-late
       near 0, so the loop holds the wrong lag.
     - serious
     - The error is (j - LAGS/2) plus the fractional term.
     - bench run ``pullin`` (centre lag within 20 updates)
   * - DR-4
     - With every slot full, a slot frees between group 0's and group 1's
       boundary, so engine 0 drops a sub-integration that engines 1 to 3
       keep.
     - serious
     - The slot and drop decision is made once at the input stage and
       travels with the block strobe.
     - bench runs ``stall`` and ``stall_edge`` (release of ``ro_tready`` in
       every cycle around a boundary, packets compared by sequence number)
   * - DR-5
     - A 0 shifted into the reset synchronizer's output flop clears every
       flop of the domain in mid-shift.
     - serious
     - In ``test_mode`` each domain's reset follows its pin through a
       multiplexer after the synchronizer.
     - ``scripts/scan_shift.sh`` through every chain of the stitched netlist (9 passed), and of each final netlist in ``make signoff`` (r25, r30)
   * - DR-6
     - A saturated correction moves the delay from 2,048 to 4,095 in about
       1.8 s, after which port 1 reads the address that port 0 writes.
     - serious
     - The delay is clamped to 8 to 4,080 samples on the registered value,
       with sticky status, and tracker updates that push into the limit are
       refused.
     - bench run ``clamp``
   * - DR-7
     - A bank's read data facing the north edge sees 36 to 56 fF to the
       nearest rows, over the 27.56 fF limit.
     - serious
     - Delay macros face port 1 to the central channel, rows are kept along
       both sides of both clusters, and capture flops stand beside the pins.
     - placed design: no capacitance or slew miss on the read-data pins (r06), and ``scripts/check_floorplan.tcl``
   * - DR-8
     - The interpolator needs about 0.030 mm2 of a delay-cluster channel
       that holds 0.035 mm2 in the cut revision.
     - serious
     - Only input registers, write path, capture flops and address drivers
       stay in that channel. Each channel has a cell-area budget.
     - ``scripts/channel_density.tcl`` on both placed revisions (delay channel 8.8% in the base of r17 and 6.8% in the cut of r20; plan, Floorplan), held there by the density screens of global placement
   * - DR-9
     - A cut of 32.2 um is not a whole row, and straps offset from the cut's
       core edge move every supply pin.
     - serious
     - The cut is a whole number of rows and keeps the base's coordinate
       frame, rows, tracks and straps.
     - ``scripts/compare_edges.tcl``, which passes 6 of 6 on the power-grid databases since the grid fix (r09) and 6 of 6 on the final databases in ``make signoff`` (r25, r30)
   * - DR-10
     - A round outline gives 43.3% in the base and 48.3% after the cut.
     - moderate
     - The base outline is sized from the measured area to at most 43.0%,
       and the cut must stay at or below 48.0%.
     - ``scripts/check_floorplan.tcl`` on both placed revisions and on both final databases in ``make signoff``, with utilization on the stitched netlist: 42.90% and 47.95% for the netlist of a1dfbb9 (r55). Before the change it measured the netlist before scan (42.91% and 47.99% for 0b1ca52, r17, r20 and r30), which understated utilization by about 5 points
   * - DR-11
     - The first record waits a whole sub-integration, the taps read
       unwritten words, and X enters the NCO for good.
     - moderate
     - The first record is applied at once. Pairs are not driven and
       sub-integrations are not ``VALID`` until the buffer holds their A,
       and the tracker skips them.
     - bench runs ``records`` and ``reset``, and ``scripts/four_state.sh`` on the RTL and netlists
   * - DR-12
     - N = 65,536 overflows a bank word with a full-scale input.
     - moderate
     - N is a 16-bit field from 1 to 65,535 and 0 is refused.
     - bench run ``ring`` (refusal of N = 0) and the arithmetic in the plan
   * - DR-13
     - Kp changed as two separate writes lets one update use the new a0 with
       the old a1.
     - moderate
     - Shadow registers moved together by one commit at a sub-integration
       boundary, and each update takes its gains at its start.
     - bench run ``commit``
   * - DR-14
     - Stitching scan in each revision's placement gives two netlists.
     - moderate
     - Scan is stitched once and that netlist is frozen for both revisions.
     - ``[frozen]`` against the stitched netlist in both levels' sign-off: 0 changes on both final databases (r25, r30)
   * - R-1
     - At the delay limit the integrator held its state, so an error of the
       other sign could never free the loop.
     - serious
     - Only updates that push further into the active limit are refused,
       for the delay and for the correction limit.
     - bench run ``clamp``
   * - R-2
     - Early-minus-late had the opposite sign to the integer term, so the
       loop hunted around half a sample.
     - serious
     - The fractional term is late minus early, (P(j+1) - P(j-1)) over the
       sum of the three powers.
     - bench run ``fraction`` (error settles near zero)
   * - R-3
     - The delay applied to each sub-integration was not reported, so the
       differential delay was lost once the tracker centred both sources.
     - serious
     - Each packet carries the delay and the delay rate at its first pair.
     - every packet header is compared with the model in every run
   * - R-4
     - With the readout stalled, the last correction kept moving the delay
       until the peak left the lag window.
     - serious
     - Each dropped sub-integration runs a hold step with E = 0, which
       removes the proportional part and keeps the learned rate.
     - bench run ``stall``
   * - R-5
     - A later record that lengthens the delay makes the taps read unwritten
       words while the sums stay marked valid.
     - serious
     - Buffer fill is checked on every pair, and a sub-integration is
       ``VALID`` only if every pair from LAGS before it to LAGS/2 after it
       had its A.
     - bench run ``records``
   * - R-6
     - A refreshed record for the same source either loses the tracked
       offset or can't switch sources.
     - serious
     - The record's ``LOAD`` bit chooses between loading the delay and
       clearing the loop, and loading only the rate.
     - bench run ``records``

Closure findings of r30
-----------------------

A review of r30's sign-off sorted the misses that were left on both levels
by class. Each finding below has its cause, what was changed and the run
that covers it. The records named in the last column hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 34 26

   * - id
     - finding
     - fix
     - covered by
   * - CL-1
     - The placer leaves 13 of 21 clock gates over 100 um from their sinks'
       centre (up to 956 um), so their trees cross or circle the banks.
       Lag group 1's trees give the base's clock pins over 150 ps at tt.
     - The tree builder itself moves every gate to the middle of its
       output net's box, and undid r31's move of the gates beside their
       sinks (bank 3's engine gate went back to where r29's tree had it).
       r31's changes at sign-off came from routing, not from the move. A
       split of leaf nets whose sinks span over 250 um took the judged
       clock pins over 150 ps at tt from 26 to 2 (base), but moved the cut's
       judged port skew to 0.617 ns, so it is not on main. Two other causes
       of clock pins over 150 ps were found on r37 and r40 and fixed in the
       tree stage (fd7f2f5): registers that share a leaf with an SRAM clock
       pin, whose wire ran up to 533 um to the macro and took the ECO
       round's antenna diodes (all nine of the cut's misses in r37), and
       registers that the builder leaves on branch nets (the base's
       ``u_bank_1/done``, 860 um from its driver). Each SRAM clock pin now
       has a twin of its leaf buffer, and each such register a leaf below
       its branch or one of its own.
     - r31, r35 (judged at the tree stage), r40 (base at sign-off: 2 pins,
       449.92 ps on ``u_bank_1/done``), r41 (judged at the tree stage:
       clock pins over 150 ps at tt, base 16 to 0, cut 6 to 0), r43 (the
       cut at sign-off: 0 pins over, 111.67 ps), r46 (the cut at sign-off:
       0 pins over, 120.3 ps; the base: 1 pin, 155.44 ps on
       ``u_bank_3/done``, a register 471 um from its leaf buffer, which
       85ae0b9 gives a leaf buffer of its own), r50 (with 85ae0b9, the base
       at sign-off: 0 of 6,763 pins over, 105.52 ps; the cut: 0, 115.66 ps)
   * - CL-2
     - The ``clk`` trunk from the west pin to the macro tree's root was one
       1.7 mm net with 8 antenna diodes and 0.94 ns of slew at ss.
     - A repeater halfway along the channel between the macro rows carries
       every load over 600 um from the root buffer. Repeaters every 500 um
       made the macro tree 0.26 ns late and were not kept.
     - r33 (tree stage only, not yet through sign-off)
   * - CL-3
     - The cut's port skew swings with one 877 um level-5 net that clocks
       45 of the 81 readout port registers: on met3 and met4 in r29 (0.415
       ns at sign-off), with 698 um of met1 in r31 (0.525 ns).
     - The spine repeater of CL-2 brought the register spread at ss from
       1.389 to 1.036 ns (base) and from 1.052 to 0.757 ns (cut) at the tree
       stage, with no port register over 0.3 ns from the mean there. The
       readout net's layer is not yet held by the flow. In r43 the same
       readout branch (``clkbuf_5_29_0``, left west of bank 0 with its
       leaves at the east edge) extracted over its slew limit, the ECO
       round buffered it, and the cut's port skew went to 0.778 ns at ss.
       Branch buffers over 600 um from their farthest load now move
       halfway between parent and loads at the tree stage (03b7c95), so
       that the balance is set there and not by the round's buffers.
     - r33 (tree stage), r35, r43 (the cut at sign-off: 0.778 ns, open),
       r44 (03b7c95 judged at the tree stage: 0 clock nets over 0.75 ns in
       either revision, the cut's worst port register +0.428 ns), r46 (with
       03b7c95, the cut at sign-off: 0.312 ns at ss, 0 of 166 port
       registers over), r47 (with 210b0d1's tree stage, the cut at
       sign-off: 0.276 ns at ss, 0 of 166 over), r50 (the base at sign-off:
       0.312 ns at ss, 0 of 166 over; the cut as r47)
   * - CL-4
     - Clock ideas could only be judged on a routed database: the placement
       estimate misses macro detours, takes leaf clock nets as met1
       signals, and the platform RC is low for clock nets at ss.
     - Estimates compared with extraction net by net (base slew slope 1.23
       to 1.02 with a calibrated RC on a global route). A tree-stage judge
       (``scripts/clock_judge.tcl``) routes the tree afresh with that RC and
       names the same worst port register as sign-off in the base, within
       0.07 ns outside the cut's readout and 0.1 to 0.2 ns there. The cut's
       global-route database read back gives no wire, because the guides
       snap to a grid counted from y = 0.
     - r34, r35
   * - EL-1
     - A scan hop with 16 antenna diodes and 1.8 ns of slew. It was 592 um
       of route in r29 and 1,730 um, mostly met1 and met2, after r30's ECO
       reroute round a congested patch.
     - Long nets are split at 600 um before the antenna repair, and the
       antenna repair tries a jumper to a higher layer before each diode.
       A net that still extracts over its slew limit in the ECO round gets
       a buffer for its loads over 80 um from the driver, halfway to their
       centre, and its near loads stay on the driver (EL-2). Where the rows
       themselves are full, the reroute detours anyway: the cut's rows under
       banks 2 and 3 hold 82% of their row area after routing (the base's
       44%), and a screen there is judged at global route only (r38).
       Tie loads get tie cells of their own before global placement
       (1e9cf5a), so no tie net spans the block. A gate that two diode
       rounds leave over its antenna ratio (r40: a nor2_1 pin reached by
       257 um of met1, each diode joined by met2) takes a larger drive of
       its family from the third round on (6c00025).
     - r36 (the scan hop buffered, 0 data-net misses at the next pass), r33
       (24 nets buffered in the cut's first pass), r37 (open), r38, r43
       (the routed cut: 20 data-net slew pins, 156 in r33 and r40), the
       upsizing on r40's final base (1 gate, 0 antenna nets after)
   * - EL-2
     - The ECO round repaired on Steiner estimates for the nets it changed
       (12 slew misses estimated in the cut, 91 at sign-off).
     - Up to three passes, each judged on its own extraction. The repair's
       estimate is the platform's met1 RC times 1.8, from r33's rerouted
       nets (median 1.3 to 1.5 times their estimate, 1.6 to 1.9 at the 90th
       percentile); far loads, tie nets and clock nets get buffers or tie
       cells of their own; antennas wait for the last pass. The passes still
       do not converge: each pass's reroutes detour other nets in the same
       congested rows (the cut's rows under banks 2 and 3, the base's bank
       channel). After r30, r33 and r37 missed with three different
       repairs, the round ends with its last finished database and its
       verdict, which ``make signoff`` fails as a step of its own, and the
       flow goes on to sign-off; the cause is taken to placement (r38, r39).
       A further cause lay in the round's own legalizer: it took resized
       cells in full rows 30 to 212 um from their places, and its fallback
       freed 12,301 of the cut's cells for two wire buffers. A resized cell
       that lands over 20 um away now goes back to its master and place and
       the repair runs again; the fallback frees only the named cells'
       neighbours (926be18). In r40 the base's passes went 19, 0, 0 and
       3 data-net pins, the last three on a tie net that the last antenna
       rounds had loaded; the round put five held cells back flipped and
       stopped the cut on a held cell's dont_touch (RSZ-3006). 7016421
       restores the orientation and drops the dont_touch. Its split of
       spread tie nets inside the round stopped the round (EST-0104) and
       was taken out; such nets are to be split before routing. After
       r46, 715227a repairs once more on a fresh estimate when the repair
       after a legalization stops on RSZ-0074, and lets a held cell that
       the repair resizes again stand where the legalization puts it;
       c5ec546 reads the extraction before the SDC, so that the port
       budgets count from the register that sign-off picks (r46's base
       hold miss). In r50 the base's round left two nets. Lag group 3's
       dump branch drives 16 leaves round bank 3, and the round's one
       buffer at their centre, which lay on the bank, was legalized under
       it and chained over three passes. The flop of ``sum_i[2]`` was sized
       up twice and put back twice, its legalization 87.1 um away, while
       its net detoured. d32dc1b gives such a branch a level of buffers at
       the tree stage, groups a clock net's far loads in the round, and
       buffers a detouring near-load net beside its driver when a second
       pass finds it again.
     - r36 (cut of r30: 79, 43, 0 data-net misses), r33 (cut: 156, 18,
       20), r37 (base 75, 16, 69; cut 156, 133, 52), r42 (legalization on
       r37's pass inputs), r40 (base 19, 0, 0, 3; cut 156, 49, stopped),
       r43 (cut 20, 0, clean at the third pass; 0 slew pins at sign-off);
       r46 (cut 32, 0, 0, clean at the third pass, 0 pins at sign-off; base
       0, 4, 4 data-net pins and 17, 9, 0 clock pins, its third pass's
       repair stopped on RSZ-0074 and went on with repair_timing alone, and
       4 pins at 0.7553 ns at sign-off on a cell put back to its old size),
       r50 (cut 37, 0, 0, clean at the third pass, 0 pins at sign-off; base
       19, 7, 7, 5 data-net pins and 17, 10, 6, 5 clock pins, and 10 pins at
       sign-off on two nets), r51 and r52 (trials of the base from r50's
       placement; r51, the round's changes alone: 19, 10, 2, 0 data-net
       pins and 17, 0, 0, 0 clock pins, 0 slew pins at sign-off, hold
       missed by 0.55 ps; r52, with the tree stage's level too: 21, 3, 0, 0
       and no clock pin, clean, and every design check passed at sign-off)
   * - EL-3
     - Three SRAM read-data pins over their load limit on each level.
     - A buffer beside each macro output over its limit (b06bfb9).
     - r31, r32 (0 at sign-off), r33 (cut: 4 buffered, 0 at the second
       pass's extraction), r37 (the cut: 0 capacitance pins at sign-off;
       the base: 6, the worst two flop outputs in the bank channel, EL-2),
       r40 (the base: 0 capacitance pins at sign-off), r43 (the cut: 0),
       r46 (one pin buffered in each revision's first pass; the cut: 0 at
       sign-off), r50 (0 capacitance pins at sign-off in either revision)
   * - RT-1
     - The cut's ECO route stopped on DRT-1231 at two RESET_B pins, which
       cost a second attempt of about an hour.
     - Both pins reach into a router tile by under 170 nm while their nets
       keep wires into it. Such nets lose their wires before every detailed
       route of the ECO round and are routed with the changed ones. The
       route steps of r36 and r33 then took one attempt each, but r33's cut
       stopped in an antenna round that ran without the clearing, at
       another such pin (6624138 clears there too).
     - r34 (cause), r36, r33, r37 (every route of both rounds, antenna
       rounds included, in one attempt without DRT-1231), r40 (the same in
       the base's round and the cut's first pass), r43 (every route of the
       cut's round in one attempt), r46 (every route of both rounds in one
       attempt)
   * - RT-2
     - Global routing went on to detailed routing with up to 1,000
       congested edges.
     - The stage stops on any overflow or congested edge, before and after
       its repair.
     - r33 (0 and 0), r40 (0 and 0 in both revisions), r43 (the same),
       r46 (the same; both revisions then routed with 0 router markers, the
       base in 1 h 23 with 0c21aa9's corner screen), r47 (the same; the
       cut routed with 0 markers in 1 h 07, and the base's detailed route
       was stopped after 53 iterations with 3 markers left at the east
       mouth of the delay macros' channel, a 50 um square at 93% cells;
       95d336c lets the ECO round route those nets again), r48 and r49
       (117ae19 holds that window to 60%: the base routed with 0 markers
       in 15 and 14 iterations, 1 h 08 and 56 min, with no marker in the
       window at the fifth or tenth iteration; r48's ECO round then ended
       clean; trials of the base alone), r50 (with 117ae19, both revisions
       0 and 0, then 0 router markers: the base in 14 iterations and
       1 h 03, the cut in 17 and 1 h 21)
