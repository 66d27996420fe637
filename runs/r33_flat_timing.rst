R33: flat timing in both modes, and the cells' Liberty
======================================================

R33 rebuilt the layouts of R31 and R32 from an empty build folder at commit
650e4d4. Every stage gave the same figures as before, and flat timing of
the routed levels read as it had::

    func slow setup                      -0.137 ns  (4 endpoints)
    func slow crossing skew               0.886 ns  u_reg_file.cfg_wdata[5] to u_tile1/u_config.write_data[5]
    FLAT TIMING FAIL: func slow setup -0.137 ns; func skew 0.886 ns ...

Shift
-----

``scripts/flat_timing.tcl`` read the constraints once for func and then for
shift in one session. The second read added to the first, so func's bounds
on the reset ports stayed in force while shift gave those ports 18 ns of
input delay, and shift read -22.35 ns at slow and -15.87 ns at fast. Each
corner and each mode is now timed in a session of its own. On the same
layout shift then read +3.70 ns of setup at slow and +0.017 ns of hold at
fast, and its crossing paths +13.5 ns and +0.22 ns, in line with sign-off.

Setup at slow
-------------

The four failing endpoints were ``u_table.table_done``,
``u_table.u_lane1.write_data[17]``, ``u_reg_file.rdata[21]`` and
``u_tile0/.../fundamental_cosine_product[25]``, each inside one level and
none on a crossing path, so the clock alignment of R34 did not cause them.
The tile's worst path read -0.043 ns in the timer and +0.218 ns in the
router on the same netlist and parasitics, with each cell 3% to 4% slower
in the timer. The check read the kit's cell Liberty (revision 0.1.4,
November 2025), while the flow and sign-off read the platform's copy
(revision 0.1.3, June 2025). With the platform's copy the timer read the
same +0.218 ns as the router.

========================================= ============= =============
worst setup at slow, func                 kit's 0.1.4   platform's
                                                        0.1.3
========================================= ============= =============
tile alone, timer (R34 tile)              -0.043 ns     +0.218 ns
both levels flat (R34 layouts)            -0.112 ns     +0.053 ns
========================================= ============= =============

The check now takes the cell Liberty from the platform, as the flow and
sign-off do. The kit's later revision reads every level 3% to 4% slower.
That is a known weakness of the views, listed in the README, and not a miss
of this design against its own sign-off.

Skew
----

The check took the timer's clock skew of each crossing path as the skew.
That figure is the launch clock's late arrival less the capture clock's
early one, with the 5% derates, the common path's credit and the 0.2 ns
setup uncertainty, which alone is over the 150 ps limit. The check now
judges the difference of the two registers' clock arrivals at the corner,
without derates and uncertainty, which the slack of the same paths already
takes. The timer's figure is reported beside it. Each pair's arrivals are
written to ``build/checks/flat_skew_MODE_CORNER.rpt``.

On R33's layout the worst pair differed by 0.44 ns at slow
(``u_reg_file.cfg_wdata[5]`` at 3.28 ns, ``u_tile1/u_config.write_data[5]``
at 2.84 ns), so the miss was real. R34 takes it up.

Bad input
---------

With the R35 layout's tile entry trims set to zero (``clock_trim.txt`` of
zeros, ECO and final stage rerun in a scratch folder), the check failed::

    func slow crossing skew               0.166 ns  (10036 register pairs, limit 0.150 ns at slow, ...)
    FLAT TIMING FAIL: func slow: func skew 0.166 ns / shift slow: shift skew 0.164 ns
