R32: cells beside the SRAMs
===========================

The first whole sign-off of the top (R30's layout) found well violations in
the DRC deck while its other layout checks passed::

    wells.lyrdb   NW.b1 280, NBL.d 78, NBL.c 19
    NW.b1 at (2659.31, 1565.24)   right edge of u_table.u_lane3.u_learn_ram.u_macro
    NW.b1 at (2243.04, 1338.53)   left edge of u_table.u_lane3.u_cor_ram.u_macro

Every marker lay within about 1 um of the left or right side of an SRAM,
between the SRAM's own wells and buried layer and the N-well of cells and
fill in the rows beside it (NW.b1 asks 1.8 um between N-wells of different
nets, NBL.c 3.2 um between buried layers). The floorplan keeps the SRAMs
apart, but the rows in the gaps run up to their sides.

The clock tree stage now puts a hard placement blockage of 5 um on both
sides of each SRAM, over its height and 5 um beyond, before the first
legalization, so that neither logic nor fill stands there. On the rebuilt
top no instance lies in these blockages, and the well deck of the second
whole sign-off run found no marker.

=== =============================== ========= ======== ======== ======== =======
run cells beside SRAMs              setup ns  hold ns  router   well     cells
                                    (ECO)     (ECO)    DRC      markers
=== =============================== ========= ======== ======== ======== =======
R30 up to the SRAM sides            +0.050    +0.119   0        377      25,126
R32 5 um keep-out                   +0.085    +0.107   0        0        25,399
=== =============================== ========= ======== ======== ======== =======
