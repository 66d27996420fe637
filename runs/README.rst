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
======================================= ======================================
