Runs
====

``runs.csv`` has a row for each stage of each run: setup WNS and TNS at the
slow corner, hold WNS over both corners (all with ideal clocks at
placement), the summed overflow of a trial global route and the router's
DRC count (``n/a`` where they did not run), cell area without fill, the cell count and the commit. A commit
with ``+`` had uncommitted flow or RTL changes in the work tree. The stand-in
rows come from the flow's own test RTL, with the tile's and top's ports.

======================================= ======================================
record                                  runs
======================================= ======================================
``r01_slice_columns.rst``               R01 to R03, slice columns
``r04_top_band.rst``                    R04, R06, R07, top logic in the band
``r08_flow_test_modes.rst``             R08, R09, test controls in the flow
``r10_first_synthesis.rst``             R05, R10, R11, first synthesis, outline
``r13_grids.rst``                       R12 to R16, R19, static drop of the grids
``check_floorplan_bad_input.rst``       the floorplan check on bad layouts
``r17_reset_anchor.rst``                R17, core reset synchronizer placement
``r18_top_congestion.rst``              R17, R18, R20, R21, congestion of the top
``r23_sram_clock_advance.rst``          R23, the planned SRAM clock advance
``worst_paths.rst``                     R16, R17, worst paths at placement
``sizing.rst``                          first synthesis at H = 1 to 4, choice of H
``r24_tile_clock_tree.rst``             R24, the tile's clock tree
``r25_tile_route.rst``                  R25, R26, tile routing and port buffers
``r27_tile_abstract.rst``               R27, pin access on the tile's abstract
``r28_top_clock_tree.rst``              R28, top tree, SRAM advance, tile latency
``r29_top_route.rst``                   R29, top routing and the grid ECO
``r30_routed_timing.rst``               R30, timing the routed top as sign-off
``r31_signoff.rst``                     R31, whole sign-off runs of both levels
``r32_sram_keepout.rst``                R32, cells beside the SRAMs
``r33_flat_timing.rst``                 R33, flat timing in both modes, cell Liberty, skew
``r34_clock_alignment.rst``             R34, tile clock entries, via resistance, hold repair
``r35_outline.rst``                     R35, band utilization and the outline
``r36_signoff.rst``                     R36 to R38, whole sign-off, pins, make signoff, release
``r39_kit_liberty.rst``                 R39, the R37 layouts with the kit's cell Liberty
``r40_scan_enable.rst``                 R40, scan_en timed in shift
``r41_extraction.rst``                  R41, the flow's parasitics against sign-off's
``r42_closure.rst``                     R40 to R44, closure with the kit's Liberty
``r45_release.rst``                     R45 to R49, release 1.1 and the top's whole DRC deck
``check_route_bad_input.rst``           the routed-layout check on a bad input
``checks_selftest.rst``                 the own checks on bad inputs
``equiv_selftest.rst``                  the equivalence check on a bad netlist
``r50_scan_en_related.rst``             R50, scan_en with both clocks related
``r51_eco1.rst``                        R51, ECO 1 on the routed release tile
``r52_release_1_2.rst``                 R52, R53, release 1.2
``r54_decap_deck.rst``                  R54, decap after routing and rule M1.b
``r55_spares.rst``                      R55, spare cells and decap, the stage
``r56_release_1_3.rst``                 R56, R57, release 1.3
``r58_top_ir.rst``                      R58, the top's static drop with decap
``r59_eco2.rst``                        R59, R60, ECO 2 stage, sign-off, deck
``r61_release_1_4.rst``                 R61 to R63, release 1.4
``r64_power_breakdown.rst``             R64, R65, power of release 1.4, tree settings
``r66_release_2_0.rst``                 R66, release 2.0's layouts and sign-off
``r68_release_2_0.rst``                 R67 to R69, release 2.0
======================================= ======================================

``signoff.csv`` holds the figures of each level's last whole sign-off run
made with ``--record``, which the sign-off command compares later runs with.
