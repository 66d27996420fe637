R67 to R69: release 2.0
=======================

R67 was ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
ea58126. It was stopped by hand 24 minutes in, while still building the
levels of release 1.4, because two make files of the work tree were then
changed so that none outside ``tools/`` names a tool (commits ea8482c and
6166f06); nothing of it was judged.

R68 is the record of release 2.0: ``make signoff SIGNOFF_FLAGS=--record`` on
a clean clone of commit 6166f06 with an empty build folder and nothing
mended in the clone. It rebuilt releases 1.1 to 1.4, laid both levels of
release 2.0 from synthesis, signed off ``track_tile_lp`` and then
``primula_enc_lp``, and ran the own checks of the revision's hierarchy and
the case regeneration (``make lp-checks lp-cases``). It ended with exit 0
after 65.8 minutes, with CI's run of the same commit beside it. The layouts
are byte-equal to those of R66 in the work tree.

::

    SIGNOFF PASS track_tile_lp: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    SIGNOFF PASS primula_enc_lp: 30 passed; not applicable: lock, rebuilt, faults, record
    SPARES PASS: 40 groups, 127 spares, 55 tie cells
    SPARES PASS: 81 groups, 221 spares, 115 tie cells
    TABLE LOOP PASS: track 0 13..13, track 1 13..13, track 2 13..13, track 3 13..13 register stages (limit 14, plan 13)
    FLAT TIMING PASS: both modes at both corners met, crossing skew within 150.0 ps
    IR SUM PASS: tile 0.05% + top 0.13% = 0.18% of the supply (limits 1.0, 2.0, 3.0%)
    SCAN SHIFT PASS: 11 chains intact, lengths 1203 1203 1203 1203 1203 1203 1203 1203 2037 2037 90, 2293 shifts each (primula_enc, 6_final.v)
    SLICES MOVED PASS: 0 of 1124 slice registers moved, 0 missing, 0 new (3_place.def to 6_final.def)
    every case regenerates equal under the revision's model

The clone has no ``../shared``, so the lock check had nothing to compare
there; ``signoff lock`` passes in the work tree. The figures went into
``runs/signoff.csv``.

================================= =========== =========== ========
figure                            release 1.4 release 2.0 limit
                                  (R62)       (R68)
================================= =========== =========== ========
workload power, block             220.31 mW   182.66 mW   209.2 mW
workload power, one tile          42.89 mW    35.91 mW
top's own cells and SRAMs         48.75 mW    39.00 mW
tile setup, slow                  +0.0398 ns  +0.0351 ns  0
tile hold, fast                   +0.098 ns   +0.100 ns   0
top setup, slow                   +0.0655 ns  +0.0468 ns  0
top hold (shift removal), fast    +0.0247 ns  +0.0088 ns  0
flat setup, slow                  +0.040 ns   +0.035 ns   0
flat crossing skew, slow / fast   135 / 96 ps 129 / 91 ps 150 ps
tile clock latency, slow          1.203 ns    1.223 ns
static drop, tile + top           0.05 +      0.05 +      3%
                                  0.26%       0.13%
synthesized cells, tile / top     27,555 /    27,747 /
                                  17,720      17,788
================================= =========== =========== ========

The slack moves over 10 ps are traced in ``runs/r66_release_2_0.rst``
(section Slack against release 1.4). The direct proof of the revision's tile
against release 1.4's RTL is not part of the record; it stays a listed miss
(``make lp-equiv-14-tile``, R66).

R69 is ``signoff run --release`` at both configurations in R68's clone,
after the record (19 minutes):

::

    SIGNOFF PASS track_tile_lp: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS primula_enc_lp: 31 passed; not applicable: lock, rebuilt, faults

A release counts the mutants of the design file's bench alone. The tile
scored 27 of 30 and 20 of 20 control mutants; it left the two mutants of
``fault_seen``'s clear term, which ``fault_latch`` catches as a bench of its
own, and ``u_config.cfg_rdata`` never reset (``tb/survivors``). The top scored
28 of 30 and 20 of 20; it left the arming mutant of ECO 2 in tile 3, which
``fault_latch`` catches, and ``u_tile0.u_config.ka[0]`` stuck at 0, which
``gate_enables`` catches. Both are above the bars of 85% and 70%.

``make handoff`` then built the views from R68's layouts in the same clone
(86 s). The four hand-off SDC files read cleanly on the final netlists (top
``func``: setup +0.047 ns at slow, hold +0.101 ns at fast; tile ``func``:
+0.035 and +0.097 ns), and the test summary counts 131,654 compared words
in 12 cases at each level.
