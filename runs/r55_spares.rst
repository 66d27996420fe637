R55: spare cells and decap in the routed release 1.2 layouts
=============================================================

Release 1.3 lays spare groups, their tie cells and decap into ECO 1's routed
tile and into the release top (``doc/plan.rst``, Spare cells and decap). The
site plan is ``scripts/spare_plan.py``, the stages are
``flow/spares_route.tcl`` (spares, ties and their routing) and
``flow/spares_fill.tcl`` (decap, fill, extraction), and ``make spares``
builds both levels. These runs were made in the work tree at commits d5700cc
to 2ddbc48, with the layouts of R52 as their start.

The stage
---------

============================================ ================ ================
figure                                       tile             top
============================================ ================ ================
groups (grid)                                40 (5 x 8)       82 (21 x 12)
spares placed under Metal1 routes            18               38
nets rerouted (sign-off's frozen)            195              see R56
router violations, antenna nets              0, 0             0, 0
decap (``decap_8``, ``decap_4``)             8,320, 3,756     23,076, 2,915
setup, slow (stage, own extraction)          +0.040 ns        +0.057 ns
hold, fast (stage)                           +0.061 ns        +0.100 ns
release cells moved, resized, removed        0, 0, 0          0, 0, 0
============================================ ================ ================

ECO 1's tile reads +0.046 and +0.061 ns in the same stage timing, and the
ECO top +0.062 and +0.100 ns.

Each spare first looks for free sites within 20 um of its group's anchor
that no signal route on Metal1 comes within 0.22 um of. Only 77,321 of the
tile's 133,015 free sites outside the slice rows are clear of Metal1 in this
sense, and runs of 35 sites, the width of a ``sg13g2_sdfrbpq_1``, are rare.
With the rule as a hard limit the first plan put a spare register 369 um
from some cells, over the reach of 300 um. The spare then takes the nearest
free site instead, and the router moves what it covers. After placement the
plan tops up each function where a cell is still more than 295 um from its
nearest spare of that function, because a spare can stand off its anchor.

Faults found and mended
-----------------------

* ``setPlacementStatus FIXED`` is not a status that the database takes; the
  spares are placed ``FIRM``, which the DEF writes as ``FIXED``.
* The first stage named each tie net after its tie cell. The netlist then
  held a net and a cell of one name, which sign-off's netlist reader refused
  (``Cannot add cell `\spare_g00_tie_0' because a signal with the same name
  was already created``). Tie nets are now ``spare_gNN_tie_K_net``.
* The start list of the fill stage was written as plain text, so that cell
  names with escaped brackets read back wrong and the count of added cells
  took in 2,394 release registers. It is now written as Tcl lists.
* The routed floorplan check failed the tile with ``12 scan flops in no
  chain, such as spare_g03_reg_0``. It now allows a scan flop off the chains
  only if it is named ``spare_*`` and every one of its clock, data, scan and
  reset inputs is on a tie cell. It still fails a copy in which one spare
  register's reset is left open (``make spares-check-bad``).
* Flat timing failed both modes with ``858 drivers without parasitics``:
  the 128 unused SRAM pins that it allowed and the 730 open outputs of the
  spares in the four tiles and the top. The open spare outputs are now
  counted and allowed as well.
* The first design file with case ``live_resets`` added failed sign-off's
  design check (``13 runs (at most 12)``), so the case runs as a bench of its
  own at the spare configurations. At the tile that bench needs the top's
  RTL as the design file's bench has it; without it the tile's run could not
  build it (``Cannot find file containing module:
  'RM_IHPSG13_2P_256x32_c2_bm_bist'``) and failed coverage and mutants.
* A line added to ``model/README.rst`` made ECO 1's patch fail on that file,
  so the change was taken back; ECO 1's patch also edits ``gen_cases.py``,
  which is why the new case has a generator of its own.

Sign-off in the work tree
-------------------------

``signoff run`` of both spare configurations (``--out build/so_spares_tile``
and ``build/so_spares_top``) gave:

================ ============ ============= ============ ====================================
configuration    setup, slow  hold          frozen       failed
================ ============ ============= ============ ====================================
track_tile       +0.040 ns    +0.097 ns     182 added    coverage and mutants (the extra bench
_spares                                                  above), record (no row yet)
primula_enc      +0.066 ns    +0.025 ns     see R56      levels (the tile's report), record
_spares                                     (shift)
================ ============ ============= ============ ====================================

Every other check passed, structure, equivalence, crossings, constrained and
electrical among them, with no entry for the spares beyond ``except =
["spare_*"]`` in ``frozen``. Its ``logic`` and ``clock_tree`` items list
each spare register as a new register, 12 in the tile and 30 at the top.

The tile's worst setup path moved by more than 5 ps. Release 1.2 reads
+0.047 ns with ``harmonics.u_lms.coefficient[1][2]`` to
``harmonics.u_harmonic_estimate.product[1][27]`` as its worst path, and the
path from ``u_config.off_sin[1]`` to ``u_conditioning.slice_y_2[7]`` reads
+0.049 ns. With the spares that path reads +0.040 ns. Its routing is
unchanged, but the output net of ``_46987_`` (``sg13g2_nor2_2``, net
``_22137_``) grew from 53.5 to 54.7 fF at nominal RC, which costs 7 ps in
that gate and 2 ps downstream. The DEFs differ in the wiring of about 140
release nets, which the router laid again as it cleared the spares' sites
and wired the 55 tie nets (sign-off counts 195 nets rerouted), and the
rerouted nets ``_19142_`` and ``_19173_`` run beside ``_22137_``. Decap does
not load the signal nets broadly: 464 nets gained capacitance and 147 lost
some, and the total moved by 0.05%. The top's worst setup moved by 4.5 ps.

Own checks on the hierarchy with spares (work tree): spare check PASS at
both levels, routed floorplan checks PASS (tile 8 of 8, top 15 of 15, tile
core 62.6%, band 62.6%), table loop 13 on every track, flat timing PASS
(``func`` setup +0.040 ns at slow, ``shift`` hold +0.026 ns at fast,
crossing skew 0.141 ns at slow), scan shift PASS through all 11 chains,
slices 0 of 1,124 moved, equivalence of both netlists with ECO 1's patched
RTL, four-state runs of ``resets`` and ``startup`` PASS. The summed drop
was not read here, since the check reads sign-off's reports under their own
names (it failed on the renamed folders, as it should).
