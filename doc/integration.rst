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

The LEF, Liberty and SDC views of the run of record are committed under
``views/base/`` and ``views/cut/`` by ``make views-commit``, and sign-off
checks that they equal the views that it rebuilds. GDS, netlists and SPEF are
built only.

Both revisions come from the same stitched netlist
(``build/flow/scan/xcor_scan.v``), and each level's sign-off holds its layout
to it.

Outline and pins
----------------

The base core is 2,507.00 x 1,082.56 um in a die of 2,516.20 x 1,093.44 um.
The cut revision keeps the base's coordinates and raises its south edge by
35.36 um (13 rows). West, north and east pins, the supply pins among them,
have the same coordinates in both revisions. South pins keep their order and
rise with the edge.

======  ===================================================================
edge    pins
======  ===================================================================
west    ``clk``, ``rst_n``, ``sta_*``, on met3, inside the central channel
east    ``pair_*``, ``ro_*``, on met3, inside the central channel
north   ``dm_*``, on met2
south   ``ring_*``, ``ring_clk``, ``ring_rst_n``, ``test_mode``, ``scan_en``,
        ``scan_in``, ``scan_out``, on met2
======  ===================================================================

Power
-----

Signals use met1 to met4. The grid is met1 rails, met4 straps north to south
and met5 straps west to east. Every met5 strap above the cut strip ends in a
supply pin at the west and at the east die edge, where the chip's straps
continue, and the block expects to be fed there. The base keeps two more
met5 straps inside the strip, without pins. The supplies are ``VDD`` and
``VSS``, which also feed the SRAMs' ``vccd1`` and ``vssd1``.

Clocks and resets
-----------------

``clk`` (75 MHz) and ``ring_clk`` (12.5 MHz) are independent. Both resets are
asynchronous to assert and are synchronized inside, so the top needs no
reset synchronizer of its own. Port budgets count from the mean clock
arrival at the block's registers, which the sign-off SDC computes after the
tree. In scan shift both clocks run at 25 MHz with ``test_mode`` and
``scan_en`` high, and ``scan_in[8]`` and ``scan_out[8]`` belong to the
``ring_clk`` chain.

Bring-up
--------

After both resets, a host writes the loop gains, the lag window and the
integration length over the ring, commits them, and then sends the first
delay-model record with ``LOAD`` set before station data starts. A core
reset alone returns the core's configuration to its reset values, so the
host commits again after one.
