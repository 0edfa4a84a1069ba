Verification
============

The block is checked against the specification in three ways. A bit-exact
reference model (``model/xcor_model.py``) works at the level of pairs and
generates the expected outputs of each test case. A self-checking testbench
(``tb/xcor_tb.sv``), written from the specification and not from the RTL,
drives only the ports and compares everything the block sends with the
model. The ``signoff`` command then judges the bench, coverage, mutants and,
on the netlists, gate-level simulation. A few scripts of our own cover what
``signoff`` does not measure, among them two formal proofs on the RTL.

Model and cases
---------------

``model/gen_cases.py`` builds the cases under ``tests/cases/`` from fixed
seeds and checks what each one promises before it writes anything (the
pull-in converges within 20 updates, the stall drops exactly sub-integrations
16 to 20, both clamps are reached, every interpolator phase is used, every
out-of-range record of ``clip`` is clipped where it is applied).
Rerunning it rebuilds the folder identically. The model has a self-test of
the plan's worked examples (``python3 model/xcor_model.py --selftest``).

Testbench runs
--------------

Each run is one entry of ``design.json``, run by ``signoff`` on Verilator.
The bench checks every east pair and its six-cycle latency, every packet word
by sequence number, the AXI4-Stream rules, and the status registers read over
the ring at the end. Sign-off takes at most twelve runs, so a short case can
follow another in the same run (``+then=NAME``), after a fresh power-up of
both domains.

Every run but ``reset`` begins with ``rst_n`` alone at its minimum length,
applied to the state that the core powered up with, and the ``ring`` run
powers up from all ones (``+verilator+rand+reset+1``). In every run a readout
word within 256 pairs of a core reset is an error, because no sub-integration
can have finished by then. That bound holds for the sub-integration lengths
the runs configure, not for every legal N (down to 1), so a run with a short
N after a reset would need a lower one.

===============  ===========================================================
run              what it covers
===============  ===========================================================
``workload``     sustained traffic with valid on every cycle, the loop
                 pulling in a 0.4-sample model error, and the figures
                 ``pairs_per_cycle``, ``pair_latency_cycles`` and
                 ``lag_products_per_cycle``; its activity is the one used
                 for power
``gaps``         random valid gaps and pairing errors (DR-1)
``centre``       a known integer delay, peak on the centre cell and A on the
                 east pins equal to the delayed A (DR-2)
``pullin``       a model 5 samples off that must reach the centre cell
                 (DR-3)
``fraction``     a 0.3-sample error that must settle near zero (R-2)
``stall``        ``ro_tready`` low until every slot is full, dropped
                 sub-integrations and the tracker's hold step (DR-4, R-4)
``stall_edge``   ``ro_tready`` released in each cycle around a boundary,
                 packets compared by sequence number and the drop count
                 checked (DR-4)
``clamp``        the delay driven to both limits and away from the upper
                 one by the loop (DR-6, R-1)
``records``      the first record at the shortest delay, a refill that
                 empties the buffer, a rate-only refresh and a source switch
                 (DR-11, R-5, R-6)
``commit``       changes of N, window and gains at stated boundaries, one
                 landing while a tracker update runs (DR-13)
``clip``         records whose delay lies below DMIN, exactly at DMAX,
                 between 4,080 and 4,081 samples or above DMAX, and whose
                 rate lies outside -2^30 to 2^30, with ``LOAD`` set and
                 clear. The headers, the pairs and ``DELAY`` must show the
                 clipped values, and a ``LOAD`` = 0 record must leave the
                 delay alone. It runs in the ``records`` run, after that
                 case
``tail``         both stations stopped for a while once LAGS/2 + 1 pairs of
                 the next sub-integration are in, after sub-integrations 2
                 to 6 at N = 1 and N = 2, each time requiring the finished
                 packet, equal to the model's, within the tracker's deadline
                 plus one cycle a word, in the ``centre`` run after that case
``ring``         every register, refusals (N = 0, illegal windows), busy
                 commits, status clear, hop counts, replies, cut and long
                 frames, record-port timing, readout stalls that meet the
                 tracker's bank reads (DR-12)
``reset``        each reset alone in mid-traffic with an access in the first
                 cycle after it, resets at their minimum length alone and
                 together from a random start, and a reset in each cycle of
                 a configuration transfer, which must then be applied whole
                 or not at all (DR-11)
===============  ===========================================================

Every case run also checks header bit 3 of packet 0 on its own, apart from
the comparison with the model. The first record is sent before any pair, so
it is applied at pair 0 and must set the bit whatever its ``LOAD`` bit says.
The ``clip`` case, in the ``records`` run, is the one whose first record has
``LOAD`` = 0. With the bit masked off in the bench's copy of each header, the
run fails with ``packet 0 header bit 3 is clear after a first record with
LOAD = 0``.

Workload figures
----------------

``pairs_per_cycle`` counts the pairs on the east pins over the window from
the first to the last of them. For ``lag_products_per_cycle`` the bench
takes LAGS from the header of each delivered packet with ``VALID`` = 1 and
exactly 3 + 2 x LAGS words, and multiplies it by the pairs of that
sub-integration. Those pairs are counted at the station pins (both valids
high after the core reset), between the boundaries that the case lists.

The sum is divided by the cycles of the sustained window. That window runs
from the first station pair of the first sub-integration delivered with
``VALID`` = 1 to the last station pair of the last one, in core cycles.
Every sub-integration between the two stays in the window, so a packet that
is dropped or invalid in mid-window lowers the figure. The bench also prints
the products over the ``pairs_per_cycle`` window on a plain line, for
comparison. A workload run in which nothing can be measured fails.

In r55 the workload gave these figures on both levels:

===========================  ========  ==============
figure                       value     goal
===========================  ========  ==============
``pairs_per_cycle``          1.0000    at least 1.0
``pair_latency_cycles``      6         at most 6
``lag_products_per_cycle``   24.000    at least 24
===========================  ========  ==============

The goal is met with no margin, because 24 lags at one pair per cycle is
the most the array can give. A single cycle without a pair inside the window
takes the figure below 24.

In the bench run at c18ee21 (``signoff run signoff/xcor.toml --only
bench``), the workload delivered 46 packets. Packet 0 has ``VALID`` = 0,
because the first 41 of the 12,000 pairs find the buffer still filling and
are not driven east. Packets 1 to 45 carry 24 lags and 256 pairs each, which
gives 276,480 lag products. The log shows::

  lag products: 276480 in valid packets, 23.1190 per cycle over the 11959 cycles of the east pairs
  sustained window: sub-integrations 1 to 45, 11520 cycles
  FIGURE lag_products_per_cycle 24.0000

The whole-run value of 23.119 is lower because its window also holds
sub-integration 0 and the last 224 pairs, which start sub-integration 46.
That one never finishes, so its packet is never sent.

The figure falls when a packet inside the window is missing or the stations
pause. With packet 20 left out of the sum it is 23.467 (270,336 products
over the same 11,520 cycles), and with the stations idle for 100 cycles at
pair 6,000 it is 23.794 over 11,620 cycles. With every packet left out, the
run fails with ``lag products per cycle not measured (0 products, 0
cycles)``. Note that a packet missing at either end of the run only shortens
the window and leaves the figure at 24.

Results
-------

The table gives the bench and coverage figures of r55 (``make signoff``
begun empty of e77830e) on the RTL at 24 lags, and the mutant counts of the
mutant run of 5185602 (``signoff run signoff/xcor.toml --only
bench,coverage,mutants``). The mutant check also passed on both levels in
r55.

=============================  ===========  ==========  ========
check                          result       bar         run
=============================  ===========  ==========  ========
bench runs                     12 of 12     all         r55
bench items                    16 of 16     all         r55
lines covered                  99.7%        90%         r55
branches covered               98.9%        90%         r55
mutants caught                 30 of 30     26 of 30    5185602
control mutants caught         18 of 20     14 of 20    5185602
=============================  ===========  ==========  ========

In r55 gate-level simulation passed 24 of 24 items on each final netlist,
and equivalence with the synthesized netlist and the crossing check passed
on both levels.

A mutant of the model port's clipping of a loaded delay (``int_at_max``)
changes only a record whose delay lies between 4,080 and 4,081 samples. The
``clip`` case sends such a record, so the ``records`` run, which carries
``clip``, catches it.

A mutant that removes the reset of the readout's FIFO count
(``fifo_count``) is caught only from a start state that a power-up can
leave. The count drains by one on every edge of a reset, because
``ro_tvalid`` is low there. The FIFO holds at most four words and a minimum
``rst_n`` lasts six edges with the synchronizer, so any reset after traffic
clears it. A count of 7 ends at 1, and a word leaves the readout right after
the release. From an all-ones start every run but ``reset`` catches this
mutant. The bench starts the ``ring`` run that way, and the mutant check
runs the ``centre`` run from all ones.

Two control mutants survive the port-level bench (108 and 110 in the
mutant report of ``signoff``). Our formal checks (below) cover both, but
``signoff`` counts only its own runs, so its figure is 18 of 20.

* The tracker's lower window bound (``update_lo``) loaded on every cycle
  instead of at the start of an update. This one is equivalent as long as
  ``cfg_lo`` holds while an update runs. The bound is read only during an
  update, and between updates the register holds the current window instead
  of the last one taken, which nothing reads. The tracker miter proves the
  mutant equivalent at the ports of ``xcor_tracker`` under that condition,
  and the crossing proof shows that the window changes only on the ``clk``
  edge after ``subint_start``. What remains an argument is that no
  sub-integration starts while an update runs. That is the plan's tracker
  budget: at 24 lags, with the widest window (cells 1 to 22) and a pair on
  every cycle, an update takes 90 cycles and ends 115 cycles before the next
  sub-integration starts. It is not proved at the scale of the block, since
  it depends on the input stage and the bank engines over more than 256
  cycles.
* The status snapshot (``status_hold``) loaded on every cycle but the
  intended one. This one is not equivalent, but no port-level test written
  from the specification can catch it. The ring side still takes the snapshot
  from one ``clk`` cycle, so the copy is only a few ring cycles fresher, and
  the interface allows that age. What the mutant breaks is that the data
  stays stable while the ring side samples it, and a zero-delay simulation
  does not show that at the ports. The sign-off
  rules keep the testbench at the ports, because the same bench runs on the
  netlists, so the check is a formal proof of the crossing instead. It fails
  on this mutant with a trace from reset.

Formal checks
-------------

``scripts/formal.sh`` runs a task of a proof under ``tests/formal`` with
SymbiYosys on a copy of the RTL in ``build/``, on one thread, and passes only
on ``PASS``. A failed, undecided or unknown result, a time-out (900 s in the
task, 1,200 s around it) or a missing tool fails it. ``make check-formal``
runs the four passing tasks below, and ``make check-formal-bad`` runs each
proof on its bad input through ``scripts/expect_failure.sh``, which passes
only when the expected assertion fails with a trace from reset.

The crossing proof (``config_cdc``) takes ``xcor_config_cdc`` with its
synchronizers and the two reset synchronizers that the top level puts in
front of it. ``clk`` and ``ring_clk`` are independent, with free phase and
coinciding edges allowed, and both reset pins are free after power-up. It
proves:

* ``status_window``: ``status_hold`` does not change from the ``clk`` edge
  that loads it and raises ``status_req`` until the core has seen
  ``status_ack`` fall. That is every span in which the ring side can capture,
  apart from a late capture after a core reset has cleared the request,
  which the next property covers.
* ``status_stable``: every value that the ring side copies has stood
  unchanged through the two ``ring_clk`` edges before the copy, which is the
  depth of the request synchronizer, also across either reset at any time.
* ``config_at_start``: the window and gains (``cfg_lo``, ``cfg_hi``,
  ``cfg_a0``, ``cfg_a1``) change only on the ``clk`` edge after
  ``subint_start``, or in a core reset.

The proof assumes that every ``ring_clk`` period holds 2 to 10 rising edges
of ``clk``, where the design runs at 6. The lower bound matters after a ring
reset. With the bounds at 0 and 15, a bounded run outside ``make`` (100
steps, the handshake invariants left out, 3 min) finds a trace in which both
clocks run at about the same rate, the ring side samples the old request
again after its reset, and the core loads a new snapshot one step before the
copy. The upper bound keeps three ``ring_clk`` edges inside the 32 cycles
that the core waits after its own reset. Twelve handshake invariants, each
proved with the rest, make the induction close at 8 steps. The cover task
shows that a copy, a late copy after a core reset, a second copy and a
configuration change are reached.

The tracker miter (``tracker_window``) puts ``xcor_tracker`` beside a copy
that carries mutant 108 (``tests/cases/tracker_window``), with the same inputs
from reset, and assumes only that ``cfg_lo`` holds while ``trk_busy`` is high.
It proves that the outputs are equal, with every register of the two trackers
in correspondence and ``update_lo`` equal while an update runs. The copy's MAC
repeats the outputs of the original's, because the solver cannot show two
16x16 multipliers equal in reasonable time. That is exact while both MACs see
the same operands, which the miter proves on every cycle. Its cover task
reaches the two copies' windows apart between updates, a read of ``update_lo``
in the peak search and an update's error step, so the assumption leaves the
mutant's difference in play. Without the assumption (task ``free_window``) the
two copies hold different windows during an update three steps after reset,
and a longer bounded run outside ``make`` (60 steps, bank data held at zero, 5
min) finds their outputs apart at step 39.

Figures of ``make check-formal check-formal-bad`` at 2cbaf83:

========================================  ===================  =====  ===============================
task                                      mode and depth       time   result
========================================  ===================  =====  ===============================
``config_cdc prove``                      k-induction, 74      93 s   pass, induction closes at 8
``config_cdc cover``                      cover, 110           42 s   4 of 4 reached (steps 16 to 97)
``tracker_window equivalence``            k-induction, 6       16 s   pass, induction closes at 2
``tracker_window cover``                  cover, 40            4 s    3 of 3 reached (steps 2 to 38)
``config_cdc prove``, mutant 110          k-induction, 74      48 s   fails ``status_window``, step 70
``tracker_window free_window``            k-induction, 6       2 s    fails ``same_window``, step 3
========================================  ===================  =====  ===============================

The crossing proof's depth of 74 lets its base case reach the first load of
``status_hold`` after power-up (step 70), so that a hold that breaks there
fails with a trace rather than as an undecided induction. Depths count
solver steps, and in the crossing proof each step moves one clock or both,
so a ``clk`` cycle takes at least two. The proof's time varies with the
load of the machine, from 60 to 93 s when it is idle to 275 s beside two
routing runs. It runs on yices, because z3 does not finish its base case
within the time-out. The tracker miter runs on z3 (yices also closes it, in
6 s), and its cover on yices.

Own checks
----------

======================================  ==================================================
script                                  what it checks
======================================  ==================================================
``scripts/scan_shift.sh``               a pattern shifted through each of the nine chains
                                        of a netlist arrives after exactly the chain's
                                        length, with no unknown bit
``scripts/four_state.sh``               in a four-state Icarus simulation of the RTL or a
                                        netlist, no control output is unknown at any edge
                                        after reset
``scripts/check_floorplan.tcl``         utilization, keep-outs, pin sides, macro
                                        orientation, chains and routing layers of a placed
                                        database
``scripts/formal.sh config_cdc``        the status snapshot holds while the ring side can
                                        copy it, and the window and gains change only
                                        after ``subint_start`` (proof and cover)
``scripts/formal.sh tracker_window``    the tracker with mutant 108 equals the RTL's
                                        while ``cfg_lo`` holds through each update
                                        (proof and cover)
======================================  ==================================================

Each of them is shown to fail on a planted fault by
``scripts/expect_failure.sh`` (``tests/cases/scan_bad``,
``tests/cases/four_state_bad``, ``tests/cases/status_snapshot_bad``, the
tracker miter without its assumption) and by the floorplan check's bad case
(``tests/cases/floorplan_bad``).

In r55 the scan-shift and four-state checks passed on each final netlist.
