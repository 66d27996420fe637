The floorplan check on bad layouts
==================================

``scripts/check_floorplan.py`` was run on copies of placed DEFs that were
broken on purpose, in a scratch folder. Each copy fails the item that it
breaks and exits 1, and a missing DEF fails as a check that could not run.

============================= ===================================== ==========
copy                          change                                result
============================= ===================================== ==========
tile_slice_moved.def          ``slice_y_12[5]`` moved 30 um east    slices FAIL
top_macro_keepout.def         learning table 2 turned to FS,        macro_orientation,
                              ``req_q`` moved into the keep-out     keepout_cells FAIL
missing.def                   no file                               could not run, FAIL
top_sram_row.def              learning table 1 moved down to the    sram_rows FAIL
                              lower row (real top of R21)
============================= ===================================== ==========

The stand-in tile::

    PASS scan: chains 0:927 1:926 (chain:flops), one domain each, none of 78 synchronizer first stages at an end
    FAIL slices: 1 out of column, such as slice_y_12[5]$_DFF_PN0_
    6 passed, 1 failed

The stand-in top::

    FAIL macro_orientation: not R0: u_table.u_lane2.u_learn_ram.u_macro
    FAIL keepout_cells: 1 instances in the keep-out: req_q$_DFF_PP0_
    10 passed, 3 failed

the real top with learning table 1 in the lower row::

    FAIL sram_rows: the north row is not level; the north row is not above the lower row
    14 passed, 1 failed

and with no DEF::

    FAIL check_floorplan could not run: CheckError('no DEF build/flow_scratch/bad/missing.def')
    0 passed, 1 failed

The stand-in top also failed ``utilization`` (band 52.6%), which was then
real (see r04_top_band.rst). The first keep-out check on the real top failed on
flops that only touched the keep-out's edge, a rounding fault of the check,
since mended.

The same test now runs in ``flow-ci`` as ``make check-bad``
(``scripts/break_layout.py``) on every build: it breaks copies of the placed
DEFs under ``build/check_bad`` and fails unless the check fails on exactly the
items broken. On R22::

    FAIL slices: 1 out of column, such as u_conditioning.slice_y_2[0]$_DFF_PN0_
    break_layout: the check failed on slices, as it must
    FAIL macro_orientation: not R0: u_table.u_lane0.u_learn_ram.u_macro
    FAIL keepout_cells: 1 instances in the keep-out: u_nonius.angle0_25[0]$_DFF_PP0_
    break_layout: the check failed on keepout_cells, macro_orientation, as it must
