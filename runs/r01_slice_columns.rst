R01 to R03: slice columns on the stand-in tile
==============================================

The first placements ran on a stand-in tile of 31,700 cells with the tile's
ports and slice registers (22-bit x and y words, a 26-bit z word), before the
RTL was in the repository.

R01 stopped in ``check_placement`` with 29 cells out of their rows::

    [WARNING DPL-0004] Placed in rows check failed (29).
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The slice registers of the outer columns stood half a flop beyond the core,
because each flop was centred on a column centre half a pitch inside the
edge, and a scan flop (16.8 um) is wider than a pitch (10 um). Clamping the
flops into the core (R02) then laid column 0 over column 2 in 16 stages::

    [WARNING DPL-0005] Overlap check failed (16).

The column centres now run from half a flop inside the west edge to half a
flop inside the east edge, with the pitch over the rest of the width, and
columns narrower than a flop are staggered over ``ceil((flop + site) /
pitch)`` rows. The grid is computed from the scan twins' width, so the ADC pins
placed at the floorplan (plain flops) line up with the slice columns placed
after the swap. R03 placed all 1,077 slice registers.

=== =============================== ================ ======== ==========
run change                          result           setup ns cells
=== =============================== ================ ======== ==========
R01 flops centred on the columns    29 out of rows   n/a      n/a
R02 flops clamped into the core     16 overlaps      n/a      n/a
R03 centres half a flop inside      placed, 0 out    +0.200   37,831
=== =============================== ================ ======== ==========
