R79 to R85: sign-off and release of releases 2.1 and 3.1
=========================================================

Releases 2.1 and 3.1 are the two grades of the mended RTL of R78
(``runs/r78_mends.rst``). Each record below is ``make signoff
SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder: it
rebuilds releases 1.1 to 1.4, lays both grades, signs off ``track_tile_lp``,
``primula_enc_lp``, ``track_tile_170`` and ``primula_enc_170`` one after the
other, and then runs the own checks of both hierarchies (``lp-checks``,
``lp-cases``, ``hs-checks``, ``hs-cases``).

Runs that did not sign off
--------------------------

R79, on a clean clone of 3eb3480, failed sign-off's constrained check at the
155 MHz top (``runs/r78_mends.rst``, Second round); 5284a87 took the shift
false path out.

R80, on a clean clone of 5284a87, was ended in its build by a stop of the
machine and gave no result.

R81, on a clean clone of 124b8e4 (the design of 5284a87), built everything in
19 minutes and passed sign-off at three configurations, then failed the
antenna check of the 170 MHz top on one net::

    SIGNOFF PASS track_tile_lp: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    SIGNOFF PASS primula_enc_lp: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS track_tile_170: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    FAIL  antenna      0 of 1 items passed, 59 s
            fail nets: 1 nets break an antenna rule: net18757 on Metal4 at u_tile0/cor_angle[14] (ratio 219.29, at most 200.00)
    SIGNOFF FAIL primula_enc_170 (not signed off): 29 passed; failed: antenna; not applicable: lock, rebuilt, faults, record

The work-tree runs of R78 had checked the tops with ``--only`` and left
antennas out. The router's own check passed the same net at every stage,
and read on the final DEF with the same LEFs it gives 177.8 against the
cumulative bound of 200. The two checks count the net differently: the
router's reads the tile pin's gate from Metal3, the layer that the tile's
abstract names, and adds the top's wire from there (Metal3 84.2, Metal4 89.8),
while sign-off's counts the top's Metal2 as well (Metal2 56.2, Metal3 73.3,
Metal4 89.8). The route stage's diode margin of 10% was therefore too small
for that net.

3adab6c adds an antenna ECO stage to the 170 MHz top, between the spares
route and the fill (``flow/antenna_eco.tcl``; ``flow/README.rst``, Antenna
ECO). It runs the router's diode repair on the routed database with a ratio
margin of 25%, which keeps the router's ratio under 150, so the factor of
1.23 that this net showed would still stay under the rule. The stage then
wires the diodes. On R81's layout it added 54 diodes on 53 nets, the failing
net among them, and the route had no violation and no antenna net left. The
band rose from 62.92% to 62.96% of its free area, and setup and hold stayed
as they were. With that layout in R81's clone, a whole sign-off of
``primula_enc_170`` (without ``--record``) passed with 31 checks in 6.8
minutes. The other levels keep their stages.

R82: the record
---------------

R82 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 3adab6c
with an empty build folder. The build took 16.7 minutes, and the layouts are
byte-equal to those of R81 and of its antenna ECO. All four configurations
passed::

    SIGNOFF PASS track_tile_lp: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    SIGNOFF PASS primula_enc_lp: 30 passed; not applicable: lock, rebuilt, faults, record
    SIGNOFF PASS track_tile_170: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    SIGNOFF PASS primula_enc_170: 30 passed; not applicable: lock, rebuilt, faults, record

The own checks then stopped at ``lp-equiv-bad``, which must see each level
fail equivalence with one term taken out of a clock gate's enable::

    enable of \u_reg_file.u_setting_gate.u_cell comes from sg13g2_nor2b_2 _14507_, which has no term to take out

The mended top's synthesis forms that enable in a ``nor2b`` cell, which the
script did not know. 5f34a08 takes out its ``A`` input. In the same clone at
that commit, both broken copies then failed equivalence as they must (the
tile differs at ``cfg_rdata[0]``, the top at ``u_tile0.proj_cycles[4]``).
``make lp-checks lp-cases hs-checks hs-cases`` followed. Everything of the
155 MHz grade passed: floorplans, spares, table loop 13, flat timing (setup
+0.035 ns at slow, crossing skew 85 ps at slow and 52 ps at fast), IR sum
0.20%, scan shift of all 11 chains, no slice moved, the router's check,
equivalence with the grade's RTL and with release 1.4's RTL with the mends,
the four-state run, the mends' checks and the cases. The 170 MHz grade's flat
timing failed::

    func slow crossing skew   0.162 ns  (10136 register pairs, limit 0.150 ns at slow) u_tile1/u_projection.trk_residual[2]$_DFFE_PN0P_/CLK to u_nonius.residual_24[18]$_DFF_PP0_/CLK
    FLAT TIMING FAIL: func slow: func skew 0.162 ns / shift slow: shift skew 0.162 ns

The ECO stage had trimmed the tile entries from flat timing of the route
stage (tile 1 by +0.082 ns against a trim of +0.106 ns), and its repair then
moved the top's register clocks. Flat timing of the routed top, measured by
the same script, put tile 1 at -55 to +170 ps against the top registers that
it talks to, with a trim of +58 ps. The other tiles were within -147 to
+116 ps.

78eda00 and 387bd81 add the clock ECO stage (``flow/README.rst``, Clock ECO).
It measures the trims on the routed top after its antenna ECO and sizes each
tile's trim buffer again. On this layout it took tile 1's from ``buf_16`` to
``buf_4``, which moved its entry later by 85 ps in the extracted layout
(51 ps in the stage's estimate), to -139 to +85 ps. It left tiles 0, 2 and 3,
with no router violation or antenna net. The fill stage counts that one
resized cell apart (``FILL_RESIZED``).

R84: the 170 MHz top again
--------------------------

R84 is ``make hs`` in R82's clone at 387bd81, which laid the 170 MHz top again
from its antenna ECO on: the new views stage, the trim, the clock ECO, the
fill, the GDS. It then ran ``signoff run signoff/primula_enc_170.toml
--record`` (7.0 minutes) and ``make hs-checks hs-cases``::

    SIGNOFF PASS primula_enc_170: 30 passed; not applicable: lock, rebuilt, faults, record
    FLAT TIMING PASS: both modes at both corners met, crossing skew within 150.0 ps
    SPARES PASS: 40 groups, 128 spares, 54 tie cells
    SPARES PASS: 83 groups, 223 spares, 114 tie cells
    TABLE LOOP PASS: track 0 13..13, track 1 13..13, track 2 13..13, track 3 13..13 register stages (limit 14, plan 13)
    IR SUM PASS: tile 0.05% + top 0.12% = 0.16% of the supply (limits 1.0, 2.0, 3.0%)
    SCAN SHIFT PASS: 11 chains intact, lengths 1203 1203 1203 1203 1203 1203 1203 1203 2037 2037 91, 2293 shifts each (primula_enc, 6_final.v)
    SLICES MOVED PASS: 0 of 1124 slice registers moved, 0 missing, 0 new (3_place.def to 6_final.def)
    live_writes regenerates equal under release 3.0's model

The router's check of both final layouts, equivalence of both routed levels
with the grade's RTL and with the 155 MHz grade's RTL, which it equals file for file (mode replace), the failing
broken copy, the four-state run and the mends' checks passed as well, in
10.4 minutes in all.

Setup stayed +0.159 ns. The top's hold fell from +0.078 to +0.052 ns, on
``adc_cos1[6]`` into tile 1, whose clock now comes later. The flat crossing
skew is 140 ps at slow (tile 0 against ``u_reset_core``) and 73 ps at fast.
The band holds 62.96% of its free area, and the workload power is
204.39 mW.

R83 and R85: release sign-off
-----------------------------

R83 is ``signoff run --release`` at ``track_tile_lp``, ``primula_enc_lp`` and
``track_tile_170`` in R82's clone after it took the record's figures, each
with its own ``--out``::

    SIGNOFF PASS track_tile_lp: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS primula_enc_lp: 31 passed; not applicable: lock, rebuilt, faults
    SIGNOFF PASS track_tile_170: 29 passed; not applicable: lock, macros, rebuilt, levels, faults

The fourth release run, on R82's 170 MHz top, was stopped by hand once the
flat-timing check had failed. R85 is ``signoff run --release`` at
``primula_enc_170`` on R84's top::

    SIGNOFF PASS primula_enc_170: 31 passed; not applicable: lock, rebuilt, faults

The mutation bars count the design file's bench alone. Each tile caught 27
of 30 mutants (90%) and 20 of 20 control mutants, and each top 28 of 30
(93%) and 20 of 20. The survivors are release 2.0's: in the tile, the two
mutants of ``fault_seen``'s clear term, which ``fault_latch`` catches, and
the lost reset of ``u_config.cfg_rdata``; at the top, the arming mutant in
tile 3, which ``fault_latch`` catches, and ``u_tile0.u_config.ka[0]`` stuck
at 0, which ``gate_enables`` catches.

``make handoff`` then built both grades' views in the clone, at 387bd81 with
the mends' cases added to the hand-off (126 s, then 1 s for the cases). Every
hand-off SDC read cleanly, with worst setup at slow of +0.198 ns (155 MHz
top), +0.035 ns (155 MHz tile), +0.159 ns (170 MHz top) and +0.170 ns
(170 MHz tile) in the ``func`` files, as at sign-off.

Not run
-------

No single clean-clone record of 387bd81 was run: the 155 MHz grade and the
tiles stand on R82 at 3adab6c, whose layouts 387bd81 does not change, and
the 170 MHz top on R84 in the same clone. ``make signoff-all`` was not run.
The mends were not carried onto release 1.4's layout.
