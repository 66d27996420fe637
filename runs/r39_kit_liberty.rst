R39: the R37 layouts with the kit's cell Liberty
================================================

Release 1.0 was timed throughout with the platform's copy of the standard-cell
Liberty (revision 0.1.3, June 2025). The kit's own files under
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib`` are revision 0.1.4
(November 2025). R39 timed the routed layouts of R37 unchanged with the kit's
files at all three corners. The tile's Liberty views were written again from
the R37 tile with the same files, one corner per session, and sign-off read
the cells through ``[[corner]]`` entries (``signoff/corners.toml``). Sign-off
ran ``--only slack,electrical`` at both levels, and ``make check-flat-timing``
timed both routed levels flat.

Baseline
--------

========================================== ============ ============
figure                                     0.1.3 (R37)  0.1.4 (R39)
========================================== ============ ============
tile sign-off setup, func slow             +0.245 ns    -0.094 ns
tile sign-off hold, fast                   +0.111 ns    +0.095 ns
top sign-off setup, func slow              +0.112 ns    +0.031 ns
top sign-off hold, shift fast              +0.045 ns    +0.029 ns
top min_period of the tile view            pass         -0.179 ns
top capacitance limit                      pass         300.6 fF
flat func setup, slow                      +0.042 ns    -0.178 ns
flat func hold, fast                       +0.100 ns    +0.075 ns
flat shift hold, fast                      +0.043 ns    +0.028 ns
flat crossing skew, slow / fast            0.108/0.046  0.110/0.048
========================================== ============ ============

The worst paths by class, in the sign-off reports of R39
(``build/base_slack``, not committed):

================== ======= =========================================================================
class              slack   path
================== ======= =========================================================================
tile setup         -0.094  ``u_projection.advance_22[8]`` to ``u_projection.trk_angle[23]``
tile setup         -0.004  ``u_observer.observer_angle[10]`` to ``u_harmonic_estimate.angle_ahead[23]``
tile setup         -0.003  ``u_harmonic_estimate.cosine[1][1]`` to ``fundamental_cosine_product[25]``
top setup          +0.031  ``u_table.u_lane0.learn_done`` to ``u_table.table_rdata[9]``
top setup          +0.04   ``u_table.u_lane0.slot_forward_update[3][1]`` to ``learn_rdata[22]``
top setup          +0.04   ``u_reg_file.access_addr[5]`` to ``u_table.u_lane2.port_a_din[30]``
top-to-tile setup  +0.650  flat, 9,880 endpoints
tile-to-top setup  +1.184  flat, 236 endpoints
top hold           +0.029  ``rst_reg_n`` to ``u_reset_reg`` (shift, fast)
top-to-tile hold   +0.105  flat, fast
================== ======= =========================================================================

The three tile paths miss by 3 to 94 ps, and the tile view's minimum period
(6.63 ns against 6.45) fails the top's ``min_period`` item for the same
reason. The top's own paths keep 31 ps. The one capacitance miss is
``u_reg_file.access_wdata[26]``, whose flop drives 300.6 fF against the
0.1.4 limit of 300 fF.

What changed between the revisions
----------------------------------

``scripts/compare_liberty.py`` compares the two revisions cell by cell and
re-evaluates every stage of the worst paths in both. Both files hold the same
84 cells with the same pins, functions, areas, timing arcs and table axes.
Every delay, transition and constraint table is equal. What differs is the
pin capacitance. In 0.1.3 each pin's ``rise_capacitance_range`` and
``fall_capacitance_range`` was a single value. In 0.1.4 the upper end is a
median 9% above it (up to 72%) and the lower end a median 10% below, and the
timer takes the upper end for setup and the lower for hold. 24 nominal pin
capacitances of 9 cells also changed, by at most 4.2%. The rest is text: 27
functions rewritten in the same logic, footprints renamed in 48 cells, and
SDF conditions.

So a cell is not slower at a given load, but every load is larger. At the
paths' own slews and loads the ratio of the two revisions' delays is 1.000.
At the 0.1.4 loads it is:

======================== ============ =========== ============ ==========
cell                     setup, tile  setup, top  hold, tile   hold, top
======================== ============ =========== ============ ==========
buf_8, data side         1.012        1.008       0.980        0.988
buf_8, capture clock     0.986        0.988       1.015        1.010
buf_16, data side        1.005        1.007       0.992        0.990
buf_1                    1.005        1.013       0.991        0.977
a21oi_1 (tile)           1.062
inv_1 (top)                           1.035
sdfrbpq_1 clock to Q     1.018        1.009       0.988        0.982
======================== ============ =========== ============ ==========

On the worst tile path the data cells grow from 5.325 to 5.636 ns and the
setup time is unchanged, and the script predicts a slack change of -0.352 ns
where sign-off moved by -0.339 ns. On the worst top path it predicts -0.089
ns against -0.080 ns. The capture clock gets earlier by the same larger
loads, which is why the clock tree's share partly cancels.

Cell views
----------

The same script holds the 0.1.4 Liberty against the platform's LEF and the
kit's cell GDS, from which the flow streams. Pins and directions agree in all
84 cells, and every GDS pin label lies on a pin shape. Two cells differ in
area, in both revisions: ``sg13g2_a22oi_1`` (Liberty 10.849 um2, LEF and GDS
10.886 um2) and ``sg13g2_sdfrbpq_2`` (Liberty 72.576 um2, LEF and GDS 17.28
x 3.78 = 65.318 um2). The layouts' area figures come from the LEF, so
neither affects utilization. The check fails on these two differences, and it
failed as it should on a copy of the slow Liberty with pin B of
``sg13g2_nand2_1`` renamed (``python3 scripts/compare_liberty.py selftest``).

Commands::

    python3 scripts/compare_liberty.py cells
    python3 scripts/compare_liberty.py paths --corner slow_1p08V_125C -n 20 \
        --report R37/timing/func/slow_1p08V_125C/setup.rpt --netlist R37/layout/final.v \
        --against R39/timing/func/slow_1p08V_125C/setup.rpt
    python3 scripts/compare_liberty.py selftest

Follow-up
---------

From R40 on, synthesis, every layout stage, the tile's views, flat timing, the
hand-off SDC check and sign-off read the kit's files (``CELL_LIB_DIR`` in the
Makefile, ``signoff/corners.toml``). The SRAM views were already the kit's.
R40 and R41 are in ``runs/r40_scan_enable.rst`` and
``runs/r41_extraction.rst``.
