R04, R06 and R07: top logic outside the band
============================================

The band above the tiles is sized for the top's cells at 62%, but the first
placements of the top left much of its logic beside and between the tiles.
On the real RTL (R06) the band held 52.5% against the target of 62%, and the
cells outside it were spread as follows (um2)::

    {'band': 344716, 'channels': 26677, 'south': 7145, 'east': 15910, 'west': 22587}

The rows in the channels and margins are there for port buffers, hold delays
and repeaters, not for the lanes and the register file. Soft placement
blockages now cover the south margin, the side margins beside the tiles and
the three channels. The placer keeps out of them and repair can still put
buffers there. R07 placed 63.0% of the band's free area, with no cell in the
keep-out.

=== ========================== ========== ======== ======== ========
run change                     band util. setup ns TNS ns   cells
=== ========================== ========== ======== ======== ========
R04 stand-in top, no blockage  52.6%      -0.740   -37.788  18,898
R06 real RTL, no blockage      52.5%      -1.260   -21.674  22,358
R07 soft blockages             63.0%      -1.354   -7.033   22,081
=== ========================== ========== ======== ======== ========

The first keep-out check of R07 reported 14 flops inside the keep-out. They
ended exactly on its west edge, and the check's overlap test had taken a
rounding error of 1e-12 um for an overlap. The check now allows 1e-6 um.
