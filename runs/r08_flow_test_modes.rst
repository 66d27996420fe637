R08 and R09: test controls in the flow's timing
===============================================

After R07 the worst paths of the top started at ``scan_mode``, which the flow
left free together with ``scan_en``::

    -1.35  clk_core  14  scan_mode -> u_tile3
    -1.13  clk_core  12  scan_mode -> u_tile2
    -0.21  asynchronous 22  scan_mode -> u_nonius.level3_26[24]$_DFF_PP0_

``scan_mode`` selects the raw reset in each ``reset_sync`` and is static in
both modes, so these paths do not exist at 6.45 ns. The flow now holds it at 0
by case analysis (R08). The next worst path started at ``scan_en``, which is
static in func and switches only under the 40 ns shift clock. The flow keeps
``scan_en`` free for hold repair of the shift paths, and leaves out its setup
with a false path in the flow's branch of the SDC alone (R09). Sign-off's
modes are unchanged.

=== ===================================== ======== ======== ========
run change                                setup ns TNS ns   hold ns
=== ===================================== ======== ======== ========
R07 scan_en and scan_mode free            -1.354   -7.033   -0.693
R08 scan_mode at 0 in the flow            -0.267   -0.359   -0.681
R09 no setup from scan_en in the flow     -0.298   -0.298   -0.675
=== ===================================== ======== ======== ========

The one path left in R09 ran from ``u_reset_core.second_stage`` through 21
buffers to the reset pin of tile 3. It no longer showed after the RTL update
of R10.
