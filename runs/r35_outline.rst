R35: band utilization and the outline
=====================================

The routed top of R32 held 65.4% of the band's free area against 62 +- 1,
because the band was sized for 15% growth from the scan netlist and the top
grew by more. After R34 cut the hold buffers, the growth was measured on its
routed layout (``make check-routed`` and the floorplan log)::

    floorplan: cell area 391825 um2 with scan, 450599 um2 expected placed
    FAIL utilization: band 63.8% of 720666 um2 free (target 62 +- 1)

The band held 459,785 um2 of cells, 17.3% over the scan netlist. The band
is now sized with a growth of 1.18 (``area_growth`` in
``flow/primula_enc.tcl``), and ``doc/plan.rst`` (section Floorplan) gives
the derivation. The tile's growth was 16% against the 15% allowed, and its
core held 62.5%, so the tile's outline stays.

======== ========= ============ ============== =============== ===========
run      growth    band um      die um         band routed     tile core
======== ========= ============ ============== =============== ===========
R33      1.15      476.3        2990.08 x      65.4%           62.0%
                                1601.14
R34      1.15      476.3        2990.08 x      63.8%           62.5%
                                1601.14
R35      1.18      483.8        2990.08 x      62.2%           62.5%
                                1608.70
======== ========= ============ ============== =============== ===========

The top's die is 4,810,120 um2 against the goal of 4,850,000 um2, and the
tile's 741,106 um2 against 753,000 um2. The top is 1.86:1. The row of tiles
sets the width, and a 2:1 die would need either a band too low for the
SRAM rows or a die of 5.18 mm2.

The band's extra 7.6 um also moved the top's setup at the ECO from +0.054
to +0.198 ns and the flat setup at slow from +0.053 to +0.213 ns.
