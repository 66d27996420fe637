R52 and R53: release 1.2
========================

R52 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit
65cf5e5 with an empty build folder. It rebuilt release 1.1 to GDS, laid ECO 1
onto it and ran sign-off of the four configurations in turn. Two faults that
it found were mended in the same clone, whose layouts of release 1.1 no later
commit touches:

* ``primula_enc_eco1`` stopped on its frozen check with "frozen.start is the
  final layout itself", because the ECO top's DEF is byte-equal to release
  1.1's. The check now compares the top's ports and netlist with the release
  netlist, and ``make eco1-checks`` holds the DEF and netlist byte-equal to
  the release's (9e79d97).
* The own checks then found the 1,124 slice registers of the ECO tile no
  longer fixed: the ECO stage had set the release cells back to PLACED after
  legalizing the patch, not to their own status. The stage now restores each
  cell's status (592744a).

The clone was brought to 592744a, ECO 1 was laid again (the same 71 cells
added and 11 removed, with the slice registers fixed), and the two ECO
configurations were signed off again with ``--record``, followed by the own
checks of both hierarchies. R53 is ``signoff run --release`` at both ECO
configurations on those layouts.

Sign-off
--------

=================== ========= ============== ============ =============== =========== ==============
configuration       verdict   checks passed  setup, slow  hold, fast      frozen      commit
=================== ========= ============== ============ =============== =========== ==============
track_tile          PASS      27             +0.048 ns    +0.097 ns       n/a         65cf5e5
primula_enc         PASS      29             +0.070 ns    +0.101 ns,      n/a         65cf5e5
                                                          shift +0.025 ns
track_tile_eco1     PASS      28             +0.047 ns    +0.097 ns       6 of 6      592744a
primula_enc_eco1    PASS      30             +0.070 ns    +0.101 ns,      2 of 2      592744a
                                                          shift +0.025 ns
=================== ========= ============== ============ =============== =========== ==============

::

    SIGNOFF PASS track_tile_eco1: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    SIGNOFF PASS primula_enc_eco1: 30 passed; not applicable: lock, rebuilt, faults, record

The lock is not applicable in a clone outside the project's own folder;
``signoff lock`` passes in the checkout. The tile's frozen check gives 71
cells added, 11 removed, 0 resized, 0 moved and 275 nets rerouted. Its bench
ran all twelve cases on the patched RTL, and gate simulation ran them on the
patched synthesis and on the ECO's routed netlist. The mutants caught 28 of
30 in the tile (survivors ``slice_x_6`` and ``cfg_rdata``, where the release tile's run
of R52 proved ``slice_x_6`` equivalent, as R45 had not) and 30 of 30 at the top, with 19 of 20 control
mutants at the top: the lost reset of ``lms_enable_last`` survived there,
where the release top's run of R52 had proved the same mutant equivalent
(``tb/survivors``).

Release 1.1's two configurations gave the same figures as R48, whose
layouts R52 rebuilt byte for byte.

Own checks
----------

Both hierarchies passed every own check. The release hierarchy ran them from
``make signoff`` (``check-routed``, ``checks``, ``xcheck``), and the ECO's
from ``make eco1-checks``:

====================================== ================================= =================================
check                                  release 1.1 hierarchy             ECO 1 hierarchy
====================================== ================================= =================================
speed-gate targets                     n/a                               LMS SPEED PASS (32.7 dB; 29.3 and
(``model/lms_speed.py``)                                                 31.9 dB under LMS off; no cold
                                                                         start above LMS off)
top DEF and netlist against release    n/a                               byte-equal
routed floorplan, tile and top         pass                              pass (core 62.3%, all 1,124 slice
                                                                         registers fixed)
table loop                             13 on every track                 13 on every track (held to 13)
flat timing, ``func`` setup, slow      +0.048 ns                         +0.047 ns
flat timing, ``shift`` hold, fast      +0.026 ns                         +0.026 ns
crossing skew, slow and fast           0.142 and 0.098 ns                0.141 and 0.098 ns
``scan_en`` into ``clk_reg``, slow     +18.40 ns setup, +1.37 ns hold    +18.40 ns setup, +1.37 ns hold
summed static drop                     0.21%                             0.21%
scan shift, tile and top               2 and 11 chains intact            2 and 11 chains intact, tile
                                                                         chain 1 of 1,202 flops
slice registers moved                  0 of 1,124                        0 of 1,124
equivalence with the RTL               tile and top EQUIVALENT           tile and top EQUIVALENT with the
                                                                         patched RTL
four-state run (resets, startup)       BENCH PASS                        BENCH PASS on the patched RTL
====================================== ================================= =================================

``make eco1-checks`` passed the patched sources to equivalence as
``TILE_FILES``, which the release tile's layout stages also depend on, so in
the clone it re-synthesized the release tile from the patched RTL and ran its
stages up to the route before it was stopped. CI had done the same, unseen,
in its run of 8a28d1a. The release tile's final checkpoints, views and GDS,
which the sign-off runs had read, were untouched. Its earlier checkpoints were
restored from R48's build, which R52 had matched byte for byte, and
equivalence now takes its own lists (1b2d578, e533e1c). The equivalence and
four-state runs of the ECO then passed in the clone at e533e1c.

Release runs
------------

``signoff run --release`` with its own output folder, at both ECO
configurations on the final layouts of R52:

::

    SIGNOFF PASS track_tile_eco1: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS primula_enc_eco1: 31 passed; not applicable: lock, rebuilt, faults

The release bars add the ``record`` check, which compared the runs with the
figures that R52 recorded, and at the top the ``macros`` and ``levels``
checks judge the patched tile. The top's DRC left the extra rule sets out, as
the release bars do above 10,000 cells.

Hand-off
--------

``make handoff HANDOFF_COMMIT=592744a`` built the views from the ECO 1
layouts in the same clone, at commit e533e1c and, for the test summary, whose
reading of the ECO bench's run names was mended, at c84ad4b. Every hand-off SDC read cleanly
with sign-off's worst slacks: tile ``func`` setup +0.047 ns at slow and hold
+0.097 ns at fast, top ``func`` +0.070 and +0.101 ns, top ``shift`` hold
+0.026 ns. The test summary names commit c84ad4b, the newest whose sources
equal those that the reports hash.
