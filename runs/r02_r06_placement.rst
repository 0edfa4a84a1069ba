Runs r02 to r06: placement
==========================

r02 placed the 32-lag base revision. Global placement reached WNS -0.675 ns,
but detailed placement ran for more than 20 minutes without output and was
stopped. The half-density blockages that keep global placement out of the
central channels were hard blockages, which the detailed placer treats as
full (DPL-0036 on 1,636 cells once it finished in a later trial), so it
searched far for every cell in a channel. The blockages are now made soft
after global placement.

r04 placed both revisions at 24 lags, with the flops swapped for scan flops
inside placement and no chains yet. r05 placed the netlist that
``flow/scan.tcl`` stitched once for both revisions (DR-14). In r05 the cut
revision ended at -1.33 ns:

::

  u_input/b_valid_q -> u_model_port -> u_delay_nco (one-cycle NCO add)
    -> u_delay_buffer/g_macro[2] addr1[9]          slack -1.991 (global placement)

The NCO add into the read address is one cycle by design, and how far its
wires cross the west cluster moved its slack by more than a nanosecond
between placements. r06 adds ``repair_timing -setup`` after ``repair_design``
in the placement stage.

=====  ========  ==================  ==================  ==============
run    commit    base WNS / TNS      cut WNS / TNS       note
=====  ========  ==================  ==================  ==============
r02    99a6c30   -0.675 / -3.34 gp   not run             stopped in DPL
r04    75585ff   -0.011 / -0.011     -0.073 / -0.073     no chains
r05    856d708   -0.115 / -0.199     -1.334 / -9.533     stitched
r06    016b34a   +0.030 / 0.000      -0.070 / -0.113     setup repair
=====  ========  ==================  ==================  ==============

The commit column names the RTL and case files of each run. The flow scripts
of r02 to r05 were drafts that were first committed, in their r06 form, in
016b34a, so only r06 rebuilds exactly from its commit.

Figures are after detailed placement at ss, 1.60 V, 100 C with 5% OCV and
0.4 ns setup uncertainty, except r02 (global placement, gp). The target
before routing is -0.67 ns. Hold was not judged at placement. The path above
is still the tightest in both revisions and has almost no margin for the
tree and routing, and the cut's second worst path runs from
``u_delay_buffer/phase_3`` into the interpolator's products (about 12.5 ns).
Both are candidates for RTL work.
