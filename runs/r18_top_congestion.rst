R17, R18, R20 and R21: global-route congestion of the placed top
================================================================

A trial global route of the placed designs (Metal2 to Metal4 in the tile,
Metal2 to Metal5 at the top, the platform's layer adjustments) ran in 2 s on
the tile with no congestion, and in 18 s on the top of R17 with 354
congested cells and a summed overflow of 453, most of it vertical::

    (0, 1300) 84
    (1000, 1200) 61
    (0, 1200) 47
    (750, 1200) 33

The cells lay in the 40 um west margin beside the learning table of track 0,
at the west end of the lower SRAM row, and in the 40 um gaps between the
lower row's SRAMs. The position outputs had their pins beside that SRAM, so
all 61 of their wires ran up or down the margin. They now have their pins at
the logic strip, beside the clock and reset pins, and the SRAMs stand 50 um
apart (R18).

=== ========================================== ========== ======== ========
run change                                     congested  overflow setup ns
=== ========================================== ========== ======== ========
R17 ``pos_*`` beside the lower row, 40 um gaps 354        453      +0.216
R18 ``pos_*`` at the strip, 50 um gaps         80         96       +0.307
=== ========================================== ========== ======== ========

The rest lies in the same margin and at the west end of the first gap. Its
nets belong to lane 1's learning logic, which the placer puts in the free
north-west corner beside the register port. The placement stage now ends with the same trial route and writes
``route_overflow`` and ``route_congested_cells`` into ``3_place.metrics``. It
counts every entry of the congestion report, and gives 71 cells and an
overflow of 87 for the layout of R18, where the count above, which paired
each entry with its box, gave 80 and 96.

On commit 0b07d5b (R20) the same trial route gave 225 cells and an overflow
of 273, in the same places, with the tile's new grid and the RTL of the
day. The top's target density for global placement went from 0.66 to 0.58
(R21), which spreads the strip's logic into the channel between the SRAM
rows and the north-west corner. A density of 0.52 gave the same layout as
0.58, since the placer raises a target below what the cells need. The
placer's routability mode changed nothing here.

=== ================ ========== ======== ========
run density          congested  overflow setup ns
=== ================ ========== ======== ========
R20 0.66             225        273      +0.311
R21 0.58             82         101      +0.287
=== ================ ========== ======== ========
