R59, R60: ECO 2 on release 1.3's tile, and the top's whole DRC deck
===================================================================

ECO 2 latches each track's fault in its tile (``doc/plan.rst``, ECO 2), in
metal only on release 1.3's spare cells. ``make eco2`` builds it: the
patched tile's synthesis (the netlist that equivalence and sign-off compare
with), the four steps of the stage on ``build/spares/track_tile``, the GDS,
the tile's views one corner a session, and the top's retiming with the new
views. R59 is the whole sign-off of ``track_tile_eco2`` and then of
``primula_enc_eco2`` in the work tree at commit ff6ac96, where the layouts
were built. R60 is the top's DRC deck with the extra rule sets, run alone
with ``--only drc``. Both without ``--record``; the record of release 1.4
is R61.

The routing of the stage
------------------------

Every variant started from the same edit (``flow/eco2_edit.tcl``: the
spares rewired, 2 read-back pins and 7 chain links cut, the wires of the 51
release nets whose pins changed taken away). They differ in how the router
treats the other wires. Setup is the stage's own timing at slow with its own
extraction; release 1.3's tile reads +0.040 ns there.

================================================ ============ ====================
routing                                          tile setup   nets laid again
================================================ ============ ====================
incremental route, every wire free               +0.039 ns    about 50 more than
                                                              the changed nets
other wires held as special wires, Metal2 to     +0.029 ns    32 freed beside
Metal4                                                        markers
held, new nets on Metal2 and Metal3 only         +0.011 ns
keep-out obstructions around the clock trunks    failed       45,000 router
                                                              violations
held, new nets with the tree's double spacing    +0.031 ns    32 freed
held, new nets double spaced, held clock trunks  +0.039 ns    30 of 32 freed
widened by their rule's extra spacing                         changed
================================================ ============ ====================

In the held variants the worst path was release 1.3's, ``u_config.off_sin[1]``
to ``u_conditioning.slice_y_2[7]``, with the launch clock late. Tracing it at
4 digits against release 1.3 gave 3.1 ps more at ``clkbuf_2_1_0_clk_core``
and 4.7 ps at the next stage, from 6.3 fF more on the trunk net
``clknet_2_1_0_clk_core``. Its coupling in the slow SPEF named ``_00727_``
(8.9 fF), the read mux net of ``cfg_rdata[3]``, which now drives the spare
``read3_n`` in group 32. The rerouted net ran 71 um beside the trunk on
Metal4 at 0.22 um, the layer's least spacing, where the trunk's rule asks
for 0.56 um. A special wire carries no rule, so the router kept only the
least spacing to the held trunk. The stage now widens the held wires of
every net with a non-default rule (the 13 clock nets of the tree, 168
shapes) by the rule's extra spacing, and counts a router marker only where a
routed net is one of its sources: the 37 markers between widened trunks,
supply and cells come from the widening alone, since the spliced DEF takes
the held wires as they were. The spliced wiring is then checked again with
the router's own rule check, which found 0 violations.

A second fault: the first edit removed the 7 tie nets left without loads and
disconnected their ties, and sign-off's frozen check counted those 7 ties as
removed cells. The ties now keep their nets as the only pin, and the frozen
figures read 0 cells added, removed, resized and moved.

The stage
---------

============================================ ===================================
figure                                       tile
============================================ ===================================
spares used                                  7 registers, 6 ``cplx``, 6
                                             ``simple``, 2 ``mux``, 3 ``inv``
pins cut                                     2 read-back D pins, 7 scan inputs
nets routed                                  24 new, 51 release nets whose pins
                                             changed, 32 freed (round 1 freed
                                             28, round 2 freed 4; the stage
                                             starts from the 32)
freed nets whose wiring changed              30
router violations, antenna nets              0, 0
setup, slow (stage, own extraction)          +0.039 ns
hold, fast (stage)                           +0.063 ns
release cells changed                        0
============================================ ===================================

With ``eco/eco2/freed_nets.txt`` holding the 32 nets, one round routes 107
nets and gives a final DEF byte-equal to that of the three rounds that
found them. The stage took 12 minutes from the edit with three rounds and
under 3 minutes with one, at 8 threads. The top's stage gave +0.057 ns and
+0.099 ns, as release 1.3's (+0.057, +0.100).

Sign-off, R59
-------------

=================== ================ ============ ====================== ======== =========
configuration       verdict          setup, slow  hold                   IR drop  power
=================== ================ ============ ====================== ======== =========
track_tile_eco2     29 passed,       +0.040 ns    +0.098 ns (fast)       0.050%   42.89 mW
                    ``record`` fails
primula_enc_eco2    30 passed,       +0.066 ns    +0.101 ns (func, fast) 0.256%   220.31 mW
                    ``levels`` and                +0.025 ns (shift)
                    ``record`` fail
=================== ================ ============ ====================== ======== =========

``record`` fails in the work tree because ``runs/signoff.csv`` has no row of
the ECO 2 configurations until the record run writes it, and the top's
``levels`` fails because the tile's report says FAIL for that reason. Every other check
passed or had nothing to judge (macros, rebuilt, levels and faults at the
tile).

Frozen figures of ``track_tile_eco2``: 0 cells added, removed, resized and
moved, 112 nets rerouted (24 new ``eco2_*`` nets, the 51 release nets whose
pins changed, the 7 tie nets that lost their wires and 30 freed nets). The
except list names the 88 release nets and the pattern ``eco2_*``, and
``scripts/check_frozen_except.py`` holds it equal to the stage's lists.
Layers Metal1 to Metal4 and Via1 to Via3 pass with the list, and the check's
``listed`` item fails a name that matches no change, as the first run with
the 2 freed nets that came back unchanged showed.

Slack moves against release 1.3 (R56):

* Tile setup +0.0398 ns against +0.0403 ns, on the same path; the launch
  clock moved by under 1 ps.
* Tile hold +0.098 ns against +0.097 ns.
* Top setup +0.0655 ns on release 1.3's path (``u_reg_file.access_wdata[15]``
  to ``u_table.u_lane3.write_data[15]``), hold +0.101 ns at fast and the
  ``shift`` figure +0.0247 ns, all equal to release 1.3's to the picosecond.
  The top's static drop reads 0.256% as in R56 (R58 gives the cause).
* Power of a tile +0.07 mW and of the block +0.29 mW, from the seven new
  registers on ``clk_core`` in each tile.
* Flat crossing skew at slow 135 ps against 141 ps. The flat check on release
  1.3's hierarchy with the same script (``make check-flat-timing
  CHECKS=build/spares/checks CHECKS_TILE=build/spares/track_tile
  CHECKS_TOP=build/spares/primula_enc``) gives 141 ps from
  ``u_tile3/u_config.cfg_rdata[23]`` to ``u_reg_file.rdata[23]``. In the ECO 2
  tile that register's clock arrives 7.9 ps later at slow (1.2448 against
  1.2369 ns): 1.6 ps at the port, where ``clk_core`` carries 1.3 fF more, and
  4.6 ps in the next three trunk stages, of which 2.7 fF on
  ``clknet_4_5_0_clk_core`` come from the reset net ``net10847``, which took
  ``status_select``'s reset and was laid again beside that trunk at the
  trunk's double spacing (3.2 fF of coupling). The crossing then reads less
  skew, and another pair, ``u_reset_core.second_stage`` to
  ``u_tile0/u_harmonic_subtract.slice_x_6[15]``, is the worst at 135 ps. The
  skew moved away from its limit of 150 ps, and the top's sign-off slack with
  the new tile views did not move.

Mutants: tile 29 of 30 (3 more proved equivalent) and 20 of 20, with the
known survivor ``u_config.cfg_rdata``; four mutants fell in the ECO 2
logic and all were caught, two by ``fault_latch``. Coverage of the tile:
99.58% of lines, 97.13% of branches. Top: 29 of 30 (4 more proved
equivalent) and 20 of 20. Its survivor lay in the new logic:
``'fault_armed || status_22[0]' stuck at 1`` in ``u_tile3.u_config``, an
arming that does not wait for settled, which the case never tried on tile
3. Commit fef6eb8 adds that to ``fault_latch``, and the same draw with the
new case (``signoff run signoff/primula_enc_eco2.toml --only
bench,coverage,mutants --out build/so_eco2_top_mut``) caught 30 of 30, the
survivor by ``fault_latch`` (``doc/verification.rst``, Mutation check).
Coverage of the top: 96.39% of lines, 94.26% of branches.

R60: the whole DRC deck at the top
----------------------------------

R60 is ``signoff run signoff/primula_enc_eco2_deck.toml --only drc --out
build/so_eco2_deck`` on the ECO 2 top's GDS of R59, started at 12:08 beside
R59 and ended after 71 minutes (``drc`` took 4,271 s, with ``patience = 4``).
``signoff/primula_enc_eco2_deck.toml`` is ``primula_enc_eco2`` with the
deck's extra rule sets left on, which sign-off's bars leave out at the top
above 10,000 cells. It ran 862 KLayout rules in nine parts (front, back,
wells and six parts of the extra sets) and gave SIGNOFF PARTIAL with
``drc`` passing: 0 violations, every one of the nine marker databases empty,
the GDS holding every shape of the database, and the SRAMs checked as black
boxes. R45 had found one ``M1.d`` marker of the extra rules inside tile 0 on
release 1.1's top; none is left on the ECO 2 top, whose tiles are the ECO 2
tile with decap and spares. Density was not checked, as in every run.

The ECO 2 tile's own sign-off (R59, and R62 in the record) runs the extra
rule sets by default, and its ``drc`` passed there.
