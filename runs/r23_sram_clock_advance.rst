R23: the planned SRAM clock advance, tried with ideal clocks
============================================================

The clock tree stage is to clock the SRAMs about 0.7 ns ahead of the lane
registers. On the placed top of R22 this was tried with ideal clocks, by
``set_clock_latency -0.7`` on the twelve SRAM clock pins (``A_CLK`` of the
correction tables, ``A_CLK`` and ``B_CLK`` of the learning tables), in a
session of its own. The layout was not changed.

=================================== ================ ==================
figure                              ideal clocks     SRAM clocks -0.7 ns
=================================== ================ ==================
hold WNS, both corners              -0.66 ns         +0.04 ns
setup WNS, slow                     +0.29 ns         +0.38 ns
=================================== ================ ==================

The hold misses at the learning tables' data inputs all close, and the SRAM
read paths gain the advance while the SRAM inputs, with 3.6 ns to spare,
lose it. The worst setup path then becomes the core reset to tile 0 (+0.38
ns), followed by lane 1's read data capture (+0.40 ns)::

    u_tile0/rst_core_n (track_tile)         2.72    2.34    0.38 (MET)
    u_table.u_lane1.learn_rdata[23]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)    5.84    5.43    0.40 (MET)

Nothing of this is in the flow yet: the figures show that an advance of
0.7 ns suits the placed top, with 0.04 ns of hold left for the tree's skew.
