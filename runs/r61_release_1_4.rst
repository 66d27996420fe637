R61 to R63: release 1.4
=======================

R61 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
fef6eb8 with an empty build folder. It was stopped by hand about six minutes
in, while it was still building release 1.1's top, because the own checks of
the ECO 2 hierarchy in the work tree had just failed flat timing: the 28 tie
nets that ECO 2 left without loads (7 in each tile) have no wires and so no
parasitics, and the check allowed only the unused SRAM outputs and the open
spare outputs (790 drivers without parasitics against 762 allowed). Commit
7b65a7e lets the check allow those ties as well, and the check still fails a
copy with one more net left out (``runs/checks_selftest.rst``). R61 made no
figure.

R62 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
7b65a7e with an empty build folder. It built both levels of release 1.1 to
GDS, laid ECO 1 onto the tile, laid the spares and decap into ECO 1's tile and
the release top, made ECO 2 on the spare tile (``make eco2``), signed off
``track_tile_eco2`` and then ``primula_enc_eco2``, and ran the own checks of
the ECO 2 hierarchy with the regeneration of every case (``make eco2-checks
eco2-cases check-reset-case``). It ended with exit 0 after 57.9 minutes.
Nothing was mended in the clone, and no run of it failed. It wrote the 31
figures of the two configurations to the clone's ``runs/signoff.csv``,
which the work tree took as they are.

Every layout of the clone is byte-equal to the work tree's of R59 (the
spare tile, the ECO 2 tile's DEF, GDS, slow and fast views and synthesized
netlist, and the ECO 2 top's DEF and GDS were compared), so R60's whole DRC
deck on the top holds for R62's top as well.

Sign-off
--------

================== ======== ============ ====================== ======== =========
configuration      verdict  setup, slow  hold                   IR drop  power
================== ======== ============ ====================== ======== =========
track_tile_eco2    PASS, 28 +0.040 ns    +0.098 ns (fast)       0.050%   42.89 mW
primula_enc_eco2   PASS, 30 +0.066 ns    +0.101 ns (func, fast) 0.256%   220.31 mW
                                         +0.025 ns (shift)
================== ======== ============ ====================== ======== =========

Both list ``lock`` and ``record`` as not applicable in the clone, which has
no lock folder beside it and no row for the ECO 2 configurations before the
run; ``signoff lock`` passes in the work tree. The worst slacks against
release 1.3 (R56): tile setup +0.0398 ns against +0.0403 ns on the same path,
tile hold +0.0978 against +0.0971 ns, top setup and hold equal to the
picosecond; ``runs/r59_eco2.rst`` traces the tile's move and the flat
crossing skew.

Frozen: ``track_tile_eco2`` 0 cells added, removed, resized and moved, 112
nets rerouted; ``ports``, ``pins``, ``pin_order``, ``outline``, ``placement``
and ``base_layers`` kept; layers Metal1 to Metal4 and Via1 to Via3 changed
only on the 88 listed release nets and the new ``eco2_*`` nets, with no
listed name unmatched. ``primula_enc_eco2`` kept its ports and netlist.

Mutants: tile 29 of 30 (3 more proved equivalent) and 20 of 20, the survivor
``u_config.cfg_rdata`` of ``tb/survivors``; top 30 of 30 (4 more proved
equivalent) and 20 of 20, with cases ``live_resets`` and ``fault_latch`` as
benches of their own. Coverage: tile 99.58% of lines and 97.13% of branches,
top 96.39% and 94.26%.

Own checks
----------

============================ ===========================================================
check                        result
============================ ===========================================================
top unchanged                ``cmp`` of the top's DEF and netlist with release 1.3's
frozen except list           88 nets and 1 pattern, as the stage changed them; a list
                             with ``u_config.off_sin`` added fails
spares                       SPARES PASS: 40 groups, 103 spares, 55 tie cells; used 7
                             registers and 17 gates; group, reg, cplx, simple, mux and
                             inv listed short
mask list                    Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4; a copy
                             with ``spare_g03_reg_0`` moved fails on Activ.drawing, and
                             the GDS against itself gives none
routed floorplan             tile 8 of 8 (core 62.6%), top 15 of 15 (band 62.6%)
table loop                   13 on every track (limit 14, held to 13)
flat timing                  PASS; ``func`` setup +0.040 ns at slow, ``shift`` hold
                             +0.026 ns at fast, crossing skew 0.135 ns at slow
summed drop                  0.05% + 0.26% = 0.31%
scan shift                   tile chains 1,198 and 1,208; top 11 chains
slices                       0 of 1,124 moved
router stage's check         passes on the spare and ECO 2 levels of both levels, with
                             5 tied spare registers left in the ECO 2 tile
equivalence                  tile and top netlists EQUIVALENT to ECO 2's patched RTL
four-state run               ``resets`` and ``startup`` pass on the patched RTL
cases                        every locked case, ``lms_speed``, ``live_resets`` and
                             ``fault_latch`` written again by the patched model, equal
                             to the committed vectors
============================ ===========================================================

Not run: ``make signoff-all`` (the six configurations of releases 1.1 to
1.3, last signed off in R52 and R56); ``model/lms_speed.py`` on ECO 2's
vectors, which are byte-equal to ECO 1's.

R63 is ``signoff run --release`` of both ECO 2 configurations in the same
clone after R62, with ``--out build/release/NAME``. It gave SIGNOFF PASS
at ``track_tile_eco2`` with 29 checks and at ``primula_enc_eco2`` with 31,
with R62's figures, every recorded figure within its band (``record``),
``lock`` not applicable in the clone, and the release bars leaving out the
kit's extra rule sets above 10,000 cells. The tile's run took 22.8 minutes
and the top's 8.8.

At a release the mutation bars count only the design file's bench, whose
twelve runs are all that sign-off allows, so cases ``live_resets`` and
``fault_latch``, which run as benches of their own, do not count there. The
tile's draw then left 27 of 30 (3 more proved equivalent): beside
``u_config.cfg_rdata``, the two mutants of ``fault_seen``'s clear term
(line 155 of the patched ``tile_config.sv``), which ``fault_latch`` catches
in R62. The top's left 29 of 30, the arming mutant of tile 3 that
``fault_latch`` catches since fef6eb8. Both stay above the bar of 85%, and
the control draws caught 20 of 20.

Hand-off
--------

``make handoff HANDOFF_COMMIT=7b65a7e`` in the same clone after R63 built
every view from the ECO 2 layouts in 2 minutes. Each of the four SDC files
read cleanly in a fresh timer session (tile ``func`` setup +0.040 ns at slow,
hold +0.098 ns at fast; top ``func`` +0.065 and +0.101 ns, ``shift`` hold
+0.026 ns), and the test summary gave 131,654 compared words in the 12 runs
of each level's bench, for commit 7b65a7e. ``doc/integration.rst`` lists the
views.

CI
--

CI (``.ci/run`` with an empty home) passed on a clean clone of commit
7b65a7e in 23.1 minutes, beside R62, and on one of commit 1d38e61 in 26.2
minutes.
