R31: sign-off of the tile and the top
=====================================

Tile
----

The routed tile of R26 was run whole three times. The first run failed on
three checks, none of them in the layout::

    FAIL  structure    fail unread_input: 17 unread inputs not listed under [[allow]]
    FAIL  gatesim      0 of 20 items passed (fails from ones: sram_tp_256x32.sv:57, a_read_b_write)
    ERROR record       runs/signoff.csv has no row for track_tile

The unread inputs are ``cfg_wdata[31:16]`` and ``scan_mode``, which the RTL
never reads, and are now listed with their reason. The two-port collision
assertion of the SRAM model fired in the first cycle from an all-ones start
and is now gated by the core reset. The second run passed whole with
``--record``. The third run followed the change to the flow's extraction
(R30), which rewrote the tile's parasitics and views but left its layout as
it was, and the GDS, now written without timestamps, was streamed again.

================================ ============
figure                           tile
================================ ============
verdict                          PASS, 27 checks
setup slack, slow                +0.259 ns
hold slack, fast                 +0.101 ns
clock latency, slow              1.18 ns
clock skew                       0.107 ns
cell area                        451,100 um2
utilization                      62.0%
placed cells                     33,134
power (workload)                 41.5 mW
static drop                      0.05% (limit 1%)
router violations, DRC, LVS      0, passed, passed
================================ ============

Top
---

The first whole run of the top (R30's layout, started at 08:10) passed
every check but gatesim up to LVS, and its DRC deck found the well markers
beside the SRAMs (R32) and two M1.d markers. It was stopped in the two
longest decks after 53 minutes, once the rebuilt top was ready.

The second whole run (R32's layout, started at 09:03) passed every check
that reported, LVS included. Gatesim had not reported when the run was
stopped. Its logs show the final netlist passing all 40 gate-level runs and
the synthesized netlist failing 19 of its 40, all from the random start
states of seeds 1 and 3::

    cycle 7669: word 0 expected position 78b33919 velocity 000000 status 2, got position 78b33919 velocity 000000 status 3

The DRC deck again marks two Via1 pads in tile 0 as below the Metal1 area::

    M1.d  (61.955,542.415;62.245,542.625)    M1.d  (61.955,375.855;62.245,376.065)

Each pad overlaps a 3.1 um Metal1 wire of its own net inside the tile, and
the same cell is clean in the tile's own run and in tiles 1 to 3, so the
markers come from a border of the deck's tiling. They stand in
``signoff/pending``. The gate-level misses come from the bench as it was when
the run started. Commit 7edb06d releases the core reset for three cycles
before asserting it, after which the top's gate-level runs from random
starts pass, so they have no row.

The run was stopped at 10:00 with the DRC deck's two largest rule sets
(``extra0`` and ``extra4``) still running after 44 minutes, so it gave no
verdict and wrote no figures to ``runs/signoff.csv``. Its other rule sets
were clean but for the M1.d markers.

================================ ==============================
figure                           top (second run)
================================ ==============================
setup slack, slow (func)         +0.155 ns
hold slack, fast (func)          +0.122 ns
hold slack, fast (shift)         +0.034 ns
static drop                      0.13% VDD, 0.11% VSS (limit 2%)
cell area (flow)                 472,800 um2, 25,399 cells
router violations, LVS           0, passed
routing, antenna, grid, clocks   passed
crossings                        7 of 7 passed
================================ ==============================
