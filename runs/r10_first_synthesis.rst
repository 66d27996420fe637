R05, R10 and R11: first synthesis and the outline allowance
===========================================================

The first synthesis of each level on the real RTL, at H = 4:

=========== ================== ======== ========= ============ ==========
level       RTL                cells    registers area um2     planned
=========== ================== ======== ========= ============ ==========
track_tile  rtl/ before commit 37,625   3,179     489,049      27,000
track_tile  84e31ae            38,038   3,179     491,725      27,000
primula_enc rtl/ before commit 17,153   3,943     900,601 [1]_ 22,000
primula_enc b4722da            17,679   4,080     910,262 [1]_ 22,000
=========== ================== ======== ========= ============ ==========

.. [1] with the eight SRAMs (583,020 um2); the tiles are black boxes.

A tile at H = 4 is 40% over its planned 27,000 cells. Its outline grows from
the first estimate of 721 x 1082 um to 820.80 x 1232.28 um, and the top's die
from about 3,030 x 1,545 um to 3,462.40 x 1,714.54 um.

The outlines were first sized for 10% growth after the scan netlist. The tile
then placed at 61.3% (R05) and the top's band at 63.0% (R07), both before the
clock tree and hold repair, so the routed designs would end above 62%. The
allowance is now 15% at both levels (R10, R11), which placed the tile at
59.1% and the band at 59.1%.

=== =========== ========= ========== ======== ========= ========
run level       allowance util.      setup ns cells     area um2
=== =========== ========= ========== ======== ========= ========
R05 track_tile  10%       61.3%      +0.383   43,935    583,658
R07 primula_enc 10%       63.0%      -1.354   22,081    413,128
R10 track_tile  15%       59.1%      +0.383   45,041    598,255
R11 primula_enc 15%       59.1%      +0.010   22,677    425,168
=== =========== ========= ========== ======== ========= ========

Whether 15% lands the routed designs within one point of 62% is open until
the clock tree and routing stages run.

After this count the RTL went to H = 2 (commit 09801a2). R16 synthesized the
tile to 27,024 cells (356,736 um2) and the top to 17,786 cells, and placed the
tile in 702.72 x 1054.62 um and the top in 2,990.08 x 1,601.14 um. The band is
476.3 um high, since the top's cells with scan (391,825 um2) stand beside
narrower tiles. Both levels placed at 59% again.
