Integration notes
=================

This is what the chip's top level needs from the block. The ports and their
behaviour are in the interface document, the floorplan in the plan.

Hand-off views
--------------

``make views`` writes, for each revision under ``build/flow/<revision>/``:

=====================  ======================================================
view                   file
=====================  ======================================================
layout                 ``final.gds`` (standard cells, the eight SRAM macros
                       and fill merged in)
abstract               ``views/xcor.lef``, pins at die coordinates
timing                 ``views/xcor_ss_100C_1v60.lib``,
                       ``views/xcor_tt_025C_1v80.lib`` and
                       ``views/xcor_ff_n40C_1v95.lib``, each written in a
                       session of its own
netlist                ``final.v`` (scan-stitched, without fill and taps)
parasitics             ``views/xcor_<corner>.spef``, OpenRCX max, nom and min
                       rules for ss, tt and ff
constraints            ``views/xcor_func.sdc`` and ``views/xcor_shift.sdc``
=====================  ======================================================

The SRAM macros have a typical Liberty view only, which the constraints and
the timing views use at every corner with a 10% derate. Setup and hold
through the macros, and so every setup and hold figure of the block, are
therefore estimates, and the margins of those paths are given apart under
Timing margins.

The LEF, Liberty and SDC views of the run of record are committed under
``views/base/`` and ``views/cut/`` by ``make views-commit``, and sign-off
checks that they equal the views that it rebuilds. GDS, netlists and SPEF are
built only.

Revisions
---------

We deliver two revisions of the block, both laid out from the one frozen,
scan-stitched netlist (``build/flow/scan/xcor_scan.v``), to which each level's
sign-off holds its layout. The base revision fills the full outline. The cut
revision is for the stepping in which the tone-extraction block south of us
takes a strip along our whole south edge. Both keep the same coordinate frame,
so a point that exists in both has the same coordinates in both. The figures
below are from the final databases of run r55.

========  ========================  ======================  ==========================
revision  die (um)                  die lower-left (um)     core (um)
========  ========================  ======================  ==========================
base      2,599.00 x 1,096.16       (0.00, 0.00)            (4.60, 5.44) to
                                                            (2,594.40, 1,090.72)
cut       2,599.00 x 1,058.08       (0.00, 38.08)           (4.60, 43.52) to
                                                            (2,594.40, 1,090.72)
========  ========================  ======================  ==========================

In the cut only the south edge moves. It rises by exactly the strip, 38.08 um
or 14 rows, and its 40 pins rise with it in the same order and at the same x.
The south macros (delay macros 2 and 3, banks 2 and 3) move up by the
same amount. Every west, north and east pin, the supply pins among them,
keeps its exact shape and coordinates. ``make check-edges``
(``scripts/compare_edges.tcl``) compares the two final databases, and in r55
it gave::

    PASS west edge: 97 pin shapes in the base, 97 in the cut, 0 changed
    PASS north edge: 34 pin shapes in the base, 34 in the cut, 0 changed
    PASS east edge: 129 pin shapes in the base, 129 in the cut, 0 changed
    PASS outline: cut south edge raised by 38.08 um, other edges kept
    PASS south edge order: 40 pin shapes, same order in both revisions
    PASS south edge: every pin raised by exactly the strip depth

Pins
----

Signal pins are 1.0 um deep and flush with the die edge. They sit on met3 at
the west and east edges, inside the central channel between the macro rows,
and on met2 at the north and south edges, over the middle region. The ranges
below are pin centres in r55 and hold for both revisions, except that the
cut's south pins are at y = 38.58 um instead of 0.50 um.

=====  ==============================================  =====  =========================  =======
edge   pins                                            layer  centres (um)               pitch
=====  ==============================================  =====  =========================  =======
west   ``sta_a_*``, ``sta_b_*``, ``clk``, ``rst_n``    met3   y = 553.18 to 579.02       1.36 um
east   ``pair_*``, ``ro_*``                            met3   y = 531.42 to 600.78       1.36 um
north  ``dm_*``                                        met2   x = 1,244.53 to 1,305.25   1.84 um
south  ``ring_*``, ``ring_clk``, ``ring_rst_n``,       met2   x = 1,239.01 to 1,310.77   1.84 um
       ``test_mode``, ``scan_en``, ``scan_in``,
       ``scan_out``
=====  ==============================================  =====  =========================  =======

Every pin of each revision, with its direction, layer and centre, is listed
under Pin tables at the end. ``scripts/pin_table.tcl`` writes those tables
from the final databases (``make pin-tables RUN=<run>``), so they are
regenerated with each run of record instead of edited.

Clocks
------

``clk`` (75 MHz, west edge) clocks the core. ``ring_clk`` (12.5 MHz, south
edge) clocks the ring node and the ring half of each crossing. The two are
asynchronous. ``ring_clk`` may have any phase to ``clk``, but every
``ring_clk`` period must be 2 to 10 ``clk`` periods long (7.5 to 37.5 MHz with
``clk`` at 75 MHz). Below that range a status capture that a core reset cut
off can land after the core has loaded its next snapshot, and the copy can
then hold half of one snapshot and half of the next until it is refreshed.
Configuration and status cross by four-phase handshakes behind two-flop
synchronizers, and the block's SDC bounds each crossing path with
``set_max_delay -ignore_clock_latency`` instead of timing it. The top should
treat the two clocks as asynchronous as well.

Each clock has its own tree inside the block. The top should take the mean
arrival at the block's registers as the latency of each clock pin. Sign-off
holds every register on a port path within 0.5 ns of that mean for ``clk``
(3% of the period or 500 ps, with macros) and within 2.4 ns for
``ring_clk``, at every corner. The tables below are written from the run of
record's sign-off reports by ``make integration-figures`` and name their run.

.. include:: figures_clocks.rst

The port budgets below are the time that the top may use outside the
block. They count from the mean clock arrival at the block's registers, not
from the clock pin. ``constraints/xcor_func.sdc`` sources the sign-off
helper, which references every input and output delay to the register whose
arrival is nearest that mean. So an input on the west edge may arrive up to
5.3 ns after ``clk`` reaches the block's registers, which at ss in the base
revision of r55 is about 4.50 + 5.3 = 9.8 ns after the edge at the ``clk``
pin. The minimum is 0 for every port, so hold is met inside the block for any
external delay from 0 up.

=========================================================  =====  ========  ==========  =======
ports                                                      edge   clock     direction   budget
=========================================================  =====  ========  ==========  =======
``sta_a_*``, ``sta_b_*``                                   west   clk       in          5.3 ns
``pair_*``, ``ro_tdata``, ``ro_tvalid``, ``ro_tlast``      east   clk       out         6.0 ns
``ro_tready``                                              east   clk       in          6.0 ns
``dm_data``, ``dm_valid``                                  north  clk       in          7.3 ns
``dm_ready``                                               north  clk       out         7.3 ns
``ring_in_data``, ``ring_in_valid``                        south  ring_clk  in          32.0 ns
``ring_out_data``, ``ring_out_valid``                      south  ring_clk  out         32.0 ns
``test_mode``, ``scan_en``, ``scan_in[7:0]``               south  clk       in          5.3 ns
``scan_out[7:0]``                                          south  clk       out         5.3 ns
``scan_in[8]``                                             south  ring_clk  in          32.0 ns
``scan_out[8]``                                            south  ring_clk  out         32.0 ns
=========================================================  =====  ========  ==========  =======

In scan shift both clocks run at 25 MHz. The scan ports, ``scan_en``,
``test_mode`` and the ring ports then have 16.0 ns of the 40 ns period, and
the other ports keep the budgets above (``constraints/xcor_shift.sdc``).

Timing margins
--------------

Sign-off times the block at ss for setup and at ff for hold, in both modes,
on its own extraction. The SRAM arcs come from the macros' typical view with
a 10% derate, so these are estimates, and the paths into the macros' inputs
and out of their clock pins are listed apart. ``make sram-figures RUN=<run>``
writes the table below from the final databases with the constraints of
each mode and the flow's own extraction of each corner.

.. include:: figures_sram.rst

Resets
------

``rst_n`` resets the core and ``ring_rst_n`` the ring node. Both are active
low, asserted asynchronously and released through a two-flop synchronizer in
their own domain, so the top needs no reset synchronizer of its own. Each
reset can be used alone. The reset pins have no timing relation to either
clock and carry no budget. The release timing, the minimum length of each
reset in cycles of a running clock, and what each one clears are given in
the interface document (Resets). In ``test_mode`` each reset bypasses its
synchronizer and follows its pin, so both pins must be held high during scan
shift.

Scan
----

Every flop is a scan flop, stitched once into nine chains in the frozen
netlist. ``flow/scan.tcl`` lists each chain's flops in order in
``build/flow/scan/xcor_scan.chains``. No chain crosses clocks.

=====  ========  ==========================  ======
chain  clock     ports                       flops
=====  ========  ==========================  ======
0-7    clk       ``scan_in[0]`` to ``[7]``,  803
                 ``scan_out[0]`` to ``[7]``  each
8      ring_clk  ``scan_in[8]``,             347
                 ``scan_out[8]``
=====  ========  ==========================  ======

That is 6,771 flops. A full load takes 803 shift cycles, about 32 us at
25 MHz. ``test_mode`` high opens every clock gate and passes each reset pin
straight to its flops. ``scan_en`` high selects the scan input of every
flop. Shift needs both high with ``rst_n`` and ``ring_rst_n`` high. In
functional use the top must hold ``test_mode`` and ``scan_en`` low, and
``scan_out`` then carries no information.

Power
-----

The supplies are ``VDD`` (1.8 V) and ``VSS``. They also feed the SRAMs'
``vccd1`` and ``vssd1``, so the block has no other supply pins. Signals use
met1 to met4. The grid is met1 rails, met4 straps from north to south and
met5 straps from west to east, 1.6 um wide, VSS and VDD alternating every
13.6 um. Every met5 strap that both revisions share ends in a supply pin at
the west and at the east die edge (2.0 x 1.6 um on met5). That gives 39 VSS
straps from y = 46.24 to 1,079.84 um and 38 VDD straps from y = 59.84 to
1,066.24 um, at the same coordinates in both revisions. The top's met5
straps continue them at both edges, and the block is fed only there. The
base also has a VSS and a VDD strap inside the strip (y = 19.04 and
32.64 um), which have no pins and need nothing from the top.

Static IR drop is measured at sign-off at the workload's power (typical
corner, functional mode) with each SRAM taken at 4 mW, from the supply pins
to the cells, with every strap fed at both ends. The SRAM figure is an
assumption, so the drops are estimates.

.. include:: figures_ir.rst

The drop inside the block adds to the top's drop up to the strap ends,
because the block's sign-off holds the pins at the nominal supply. The chip's
budget is 3% per rail, so the top's grid may drop at most the last column
of the table at the block's met5 pins.

Keep-out
--------

The block uses met1 to met5 over its whole outline, so the top must route
around it and place nothing over it. Pins must be reached from outside the
die edge on their own layer. The west and east pins all lie in the central
channel (see Pins), so the top's station and east-side buses should arrive
at that height.

In the cut, the strip from y = 0 to 38.08 um along the full width of
2,599.00 um belongs to the tone-extraction block. Our south edge, with its
40 ring, reset, clock and scan pins, then faces that block directly. The
top must bring those nets to the pins through or around it.

Bring-up
--------

After both resets, a host writes the loop gains, the lag window and the
integration length over the ring, commits them, and then sends the first
delay-model record with ``LOAD`` set before station data starts. A core
reset alone returns the core's configuration to its reset values, so the
host commits again after one.

Pin tables
----------

Base revision
~~~~~~~~~~~~~

.. include:: pins_base.rst

Cut revision
~~~~~~~~~~~~

.. include:: pins_cut.rst
