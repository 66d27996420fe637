R56, R57: release 1.3
=====================

R56 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
2ddbc48 with an empty build folder. It built both levels of release 1.1 to
GDS, laid ECO 1 onto the tile, laid the spares and decap into ECO 1's tile and
the release top (``make spares``), signed off ``track_tile_spares`` and then
``primula_enc_spares``, and ran the own checks of the hierarchy with spares
(``make spares-checks check-reset-case``). It ended with exit 0 after 78.8
minutes. Nothing was mended in the clone, and no run of it failed. R57 is
``signoff run --release`` of both spare configurations in the same clone
after R56, with ``--out build/release/NAME``.

Every layout of the clone is byte-equal to the work tree's of R55 (the
release tile, ECO 1's tile and both levels with spares were compared), so the
figures of R55 are those of R56.

Sign-off
--------

================== ======== ============ ====================== ======== =========
configuration      verdict  setup, slow  hold                   IR drop  power
================== ======== ============ ====================== ======== =========
track_tile_spares  PASS, 28 +0.040 ns    +0.097 ns (fast)       0.049%   42.82 mW
primula_enc_spares PASS, 30 +0.066 ns    +0.101 ns (func, fast) 0.256%   220.02 mW
                                         +0.025 ns (shift)
================== ======== ============ ====================== ======== =========

Both list ``lock`` as not applicable in the clone, which has no lock folder
beside it; ``signoff lock`` passes in the work tree. The frozen figures:

================== ============ ============= ========= ======= ===============
configuration      cells added  removed       resized   moved   nets rerouted
================== ============ ============= ========= ======= ===============
track_tile_spares  182          0             0         0       195
primula_enc_spares 334          0             0         0       329
================== ============ ============= ========= ======= ===============

The cells added, by kind (sign-off counts decap with fill, so it is not in
the figure above):

======================= ======== ========
cell                    tile     top
======================= ======== ========
``sg13g2_sdfrbpq_1``    12       30
``sg13g2_a22oi_1``      20       14
``sg13g2_a21oi_1``      10       7
``sg13g2_o21ai_1``      10       7
``sg13g2_nand2_1``      14       28
``sg13g2_nor2_1``       13       27
``sg13g2_nand3_1``      13       27
``sg13g2_mux2_1``       11       27
``sg13g2_inv_4``        12       28
``sg13g2_buf_4``        12       27
``sg13g2_tielo``        55       112
``sg13g2_decap_8``      8,320    23,076
``sg13g2_decap_4``      3,756    2,915
======================= ======== ========

``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``, ``logic`` and
``clock_tree`` passed at both; ``logic`` and ``clock_tree`` allowed the spare
registers (12 and 30) through ``except = ["spare_*"]``. Mutants: tile 28 of 30
(2 more proved equivalent) and 20 of 20, top 30 of 30 and 19 of 20, with
case ``live_resets`` as a bench of its own; the survivors are the three of
``tb/survivors``. Coverage: tile 99.3% of lines and 96.4% of branches, top
96.2% and 93.9%.

The tile's worst setup path is ``u_config.off_sin[1]`` to
``u_conditioning.slice_y_2[7]`` at +0.040 ns, 7 ps below release 1.2's worst
(+0.047 ns); ``runs/r55_spares.rst`` gives the cause. The top's worst setup
path is release 1.2's, ``u_reg_file.access_wdata[15]`` to
``u_table.u_lane3.write_data[15]``, at +0.066 ns against +0.070 ns.

The top's static drop on VDD rose from 0.161% (R52) to 0.256%, at
``clkbuf_leaf_184_clk_core`` (440.6, 1523.8) in the register port's corner,
which read 1.198891 V in R52 and 1.196931 V here. The special nets of the two
DEFs are equal, and the power of the cells differs by 0.08 mW (the decap
leaks 0.79 nW a cell). The drop's own network has 248,133 Metal1 segments
against 140,948 in R52, since the decap cells' supply pins join it. The cause
of the change was not found. The summed drop is 0.31% against 3%.

Own checks
----------

============================ ===========================================================
check                        result
============================ ===========================================================
spares, tile                 SPARES PASS: 40 groups, 127 spares, 55 tie cells; farthest
                             cell 135.9 um from a spare, 293.7 um from a register
spares, top                  SPARES PASS: 82 groups, 222 spares, 112 tie cells; 140.8 um,
                             292.4 um from an AND-OR gate
spares on broken copies      group g20 taken out: fails groups, count and reach; reset of
                             ``spare_g03_reg_0`` left open: fails inputs, and the
                             floorplan check fails scan
routed floorplan             tile 8 of 8 (core 62.6%), top 15 of 15 (band 62.6%)
table loop                   13 on every track (limit 14, held to 13)
flat timing                  PASS; ``func`` setup +0.040 ns at slow, ``shift`` hold
                             +0.026 ns at fast, crossing skew 0.141 ns at slow
summed drop                  0.05% + 0.26% = 0.31%
scan shift                   tile 1,197 and 1,202; top 11 chains
slices                       0 of 1,124 moved
equivalence                  tile and top netlists equal ECO 1's patched RTL
four-state run               ``resets`` and ``startup`` pass
case ``live_resets``         written again from the model, equal to the committed
                             vectors
============================ ===========================================================

``model/lms_speed.py`` was run by hand in the clone after R56 on the patched
case vectors and gave LMS SPEED PASS with release 1.2's figures (-32.7 dB at
0.008, -29.3 and -31.9 dB after slowing). The comparison of ``live_resets``
was seen to fail on a copy with one line of ``expect.hex`` changed.

Not run: ``make signoff-all`` (the four configurations of releases 1.1 and
1.2, last signed off in R52); the extra rule sets of the DRC deck, which the
bars leave out above 10,000 cells; the router stage's own check on the spare
levels (``doc/plan.rst``, Spare cells and decap).

R57 gave SIGNOFF PASS at ``track_tile_spares`` with 29 checks and at
``primula_enc_spares`` with 31, with the same figures, the release bars
leaving out the extra rule sets of the deck above 10,000 cells and the bench
of case ``live_resets``.

CI (``.ci/run`` with an empty home) passed on a clean clone of commit
2ddbc48 in 39.6 minutes, beside R56, and on one of commit 2057d29 in 31.3
minutes.
