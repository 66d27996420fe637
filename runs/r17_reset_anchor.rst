R17: the core reset synchronizer above the tiles
================================================

In R16 the placer put ``u_reset_core`` beside the ``rst_core_n`` pin on the
west edge, 2.36 mm from the reset pin of tile 3, and that path bound the top::

    -0.04  clk_core  20  u_reset_core.second_stage$_DFF_PN0_ -> u_tile3
    +0.04  clk_core  20  u_reset_core.second_stage$_DFF_PN0_ -> u_tile2

The reset port's own path into the synchronizer is asynchronous and bounded
to 6.45 ns, so the synchronizer may stand anywhere. Its flops are now fixed
side by side in the logic strip above the channel between tiles 1 and 2
before the first global placement (``reset_anchor`` in the top's settings).
The worst path to a tile's reset pin went from -0.04 ns (tile 3) to +0.22 ns
(tile 0), and the top met setup at placement.

=== =============================== ======== ========= =========
run synchronizer                    setup ns worst end cells
=== =============================== ======== ========= =========
R16 placed freely (west edge)       -0.041   u_tile3   22,116
R17 fixed above tiles 1 and 2       +0.216   u_tile0   22,059
=== =============================== ======== ========= =========

The note to the RTL in worst_paths.rst on a reset register for each tile
stands, as the margin of 0.22 ns is before the clock tree.
