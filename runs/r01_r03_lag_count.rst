Runs r01 and r03: first synthesis and the lag count
===================================================

r01 synthesized the whole block at 32 lags with the flow's ORFS settings
(hierarchical, ABC area script, no adder map, slow-corner Liberty). The
report counted 58,024 cells and 416,343 um2 of standard cells. The lag array
took 26,642 cells, but the units around it came to about 31,000 cells where
the architecture had planned 16,000. The largest were the sub-integration
table (7,537 cells, 1,344 flops that carry each slot's delay and rate to its
packet) and the tracker with its multiply-accumulate (8,337).

Since a lag costs about 800 cells and no legal lag count reaches 36,000, we
set LAGS to 24, the nearest, and r03 synthesized that.

========  ========  =========  ============  =================
run       lags      cells      cell area     from commit
========  ========  =========  ============  =================
r01       32        58,024     416,343 um2   99a6c30
r03       24        50,754     360,067 um2   75585ff
========  ========  =========  ============  =================

The choice of synthesis script was measured on the 32-lag RTL before
placement (worst flop setup slack at the slow corner, SRAM and reset paths
left out):

=================================  ========  ========
setting                            cells     slack
=================================  ========  ========
area script, no adder map (used)   58,900    +2.9 ns
``-noabc``                         70,600    +4.7 ns
speed script                       48,700    -0.8 ns
stock settings                     34,400    -7.0 ns
=================================  ========  ========

The stock adder map builds ripple chains of full adders, about 1.2 ns a bit
at the slow corner, which no 17-bit accumulator survives in 13.3 ns.
``-noabc`` would leave too little room under the size limit.
