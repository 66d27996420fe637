R74 to R77: sign-off and release of the 170 MHz grade
=====================================================

R74 signed off the layouts of R73 (``make hs`` at a6f0883) in the work tree,
one whole run at each level. Every check passed at both levels but three.
The tile's RTL check failed::

    FAIL  rtl          4 of 5 items passed, 1228 s
            fail registers: 110 of 2062 registers' next states differ from the RTL: harmonics.u_harmonic_estimate.fundamental_cosine_product[10], ...
            note: 344 registers of the RTL have no partner: harmonics.regressors[19], harmonics.u_lms.accumulator[31], harmonics.u_lms.hold[35], ...
            note: every difference comes through those registers: rebuild if the RTL changed; if synthesis moved or recoded them, keep their names or list them in [[retimed]] (signoff help logic)

The unpaired bits are those of the two-level arrays of the harmonic
estimate (``product``, ``sine``, ``cosine``, ``phase``) and of the LMS
(``hold``, ``accumulator``, ``coefficient``). The netlist names a bit
``x[k][b]`` and the RTL's reading ``x[n]``; release 2.0's check paired them by
behaviour, but in the netlist of the highest synthesis effort it could not.
the equivalence checker proves the routed tile equal to the RTL (``make hs-equiv``), so
``track_tile_170.toml`` lists those arrays under ``[[retimed]]`` (9b4f53c), and
the RTL check then passed on its own (``--only rtl``) with 319 of 6,285
points on random runs. The top failed only ``levels``, because the tile's
report said FAIL, and both levels failed ``record``, which has no row
before the first ``--record``.

R75, ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 8a63c33,
was stopped by hand in the build once R74 had found the RTL check failing.

R76 is ``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of 9a50bbe,
with an empty build folder and nothing mended in the clone:

it rebuilt releases 1.1 to 2.0, laid both levels of release 3.0 from
synthesis, and signed off ``track_tile_170`` (SIGNOFF PASS, 28 checks) and
``primula_enc_170`` (SIGNOFF PASS, 30 checks), then ran every own check of
the grade's hierarchy and the regeneration of ``live_writes``, all passing,
in 68.9 minutes. Its layouts and netlists are byte-equal to R73's in the work
tree. The own checks laid release 1.3's top and every level after it again
before they ran, because the two-target rule of each tile's slow view and LEF
had run the view session twice and left the next level's spare plan older
than the LEF; the layouts came out byte-equal, and b0bc666 makes that rule a
grouped one.

::

    SIGNOFF PASS track_tile_170: 28 passed; not applicable: lock, macros, rebuilt, levels, faults, record
    SIGNOFF PASS primula_enc_170: 30 passed; not applicable: lock, rebuilt, faults, record
    FLAT TIMING PASS: both modes at both corners met, crossing skew within 150.0 ps
    IR SUM PASS: tile 0.05% + top 0.20% = 0.24% of the supply (limits 1.0, 2.0, 3.0%)
    SCAN SHIFT PASS: 11 chains intact, lengths 1203 1203 1203 1203 1203 1203 1203 1203 2037 2037 90, 2293 shifts each (primula_enc, 6_final.v)
    SLICES MOVED PASS: 0 of 1124 slice registers moved, 0 missing, 0 new (3_place.def to 6_final.def)
    live_writes regenerates equal under the unchanged model

R77 is ``signoff run --release`` at both ``_170`` configurations, in R76's
clone after it took the record's figures (a8a367e): SIGNOFF PASS at
``track_tile_170`` with 29 checks and at ``primula_enc_170`` with 31. The
mutation bars count the design file's bench alone: the tile caught 27 of 30
mutants (90%, bar 85%) and 20 of 20 control mutants, and left the two
mutants of ``fault_seen``'s clear term, which ``fault_latch`` catches as a
bench of its own, and the lost reset of ``u_config.cfg_rdata``, as in
release 2.0; the top caught 28 of 30 (93%) and 20 of 20.

::

    SIGNOFF PASS track_tile_170: 29 passed; not applicable: lock, macros, rebuilt, levels, faults
    SIGNOFF PASS primula_enc_170: 31 passed; not applicable: lock, rebuilt, faults

``make handoff`` then built both grades' views in R76's clone, into
``build/handoff/155`` and ``build/handoff/170``, in 66 s. Every hand-off SDC
read cleanly; those of the grade gave worst setup at slow of +0.170 ns in the
tile's ``func`` file and +0.046 ns in the top's, and worst hold at fast of
+0.085 and +0.062 ns (``shift``: +0.038 ns at the top), within 1 ps of
sign-off. Release 2.0's test summary was written from R68's reports
(``HANDOFF_TESTS_155``), since R76 signed off only the grade.

Figures
-------

============================== =================== ===================
figure                         release 2.0 (R68)   release 3.0 (R76)
============================== =================== ===================
core period                    6.45 ns             5.88 ns
tile setup, slow               +0.035 ns           +0.170 ns
tile hold                      +0.100 ns           +0.085 ns
top setup, slow                +0.047 ns           +0.046 ns
top hold (shift removal of     +0.009 ns           +0.037 ns
``rst_reg_n``, fast)
flat setup, slow (func)        +0.035 ns           +0.046 ns
flat crossing skew, slow /     129 / 91 ps         114 / 75 ps
fast
worst clock-pin slew, typical, 104 / 108 ps        61 / 65 ps
top / tile
workload power, block          182.66 mW           205.12 mW
one tile                       35.91 mW            40.36 mW
top's own cells and SRAMs      39.00 mW            43.67 mW
tile cell area (routed         454,273 um2 (62.1%) 452,522 um2 (61.9%)
utilization)
top band utilization           62.7%               61.9%
synthesized cells, tile / top  27,747 / 17,788     26,964 / 17,746
============================== =================== ===================

Margins against release 2.0
---------------------------

Setup. The tile closes 5.88 ns with 170 ps, against 35 ps at 6.45 ns in
release 2.0, because its netlist was synthesized for the shorter clock and
every router stage ran at high effort (R71). The top closes with 46 ps
against 47 ps. Its worst path runs from ``u_reg_file.access_addr`` behind the
access registers' clock gate to ``u_table.waiting``; that launch clock still
comes 0.37 ns after the capture clock, as in R70.

Shift removal of ``rst_reg_n``. The input's budget counts from the mean clock
arrival of the ``clk_reg`` port registers, and its path into the
synchronizer's reset pin is two cells (62 to 64 ps at fast). The margin is
that path less the synchronizer's clock lead over the mean, the uncertainty
and the removal time. In release 2.0 the synchronizer sat on a branch of an
eleven-level ``clk_reg`` tree and was clocked 75 ps after the mean (0.602
against 0.527 ns at fast), which left 9 ps. The grade's tree is eight levels
deep and clocks the synchronizer 47 ps after the mean (0.424 against 0.377
ns), which leaves 37 ps, above release 1.4's 25 ps. The flow still does not
repair that arc, since func takes the resets as asynchronous inputs::

    R68  0.5270 ^ u_reg_port.held_write/CLK ... 0.6016 ^ u_reset_reg.second_stage/CLK ... 0.0088 slack (MET)
    R76  0.3772 ^ u_reg_port.reg_rdata[23]/CLK ... 0.4237 ^ u_reset_reg.first_stage/CLK ... 0.0368 slack (MET)

Clock slew. The worst clock pin at the typical corner reads 61 ps at the top
and 65 ps in the tile, against 104 and 108 ps in release 2.0 and the limit of
150 ps, with leaves from ``buf_4`` up in clusters of 90 um.

Hold and repair cells
---------------------

=========================================== ============ ============
cells (sign-off's per-instance report)      release 2.0  release 3.0
=========================================== ============ ============
top: hold buffers                           1,004        569
tile: hold buffers                          0            18
top: repair buffers                         4,736        9,512
tile: repair buffers                        8,953        13,843
clock tree cells, tile / top                397 / 972    450 / 940
=========================================== ============ ============

Counted in the final DEFs by cell and name, the top's hold cells (delay cells
and hold buffers) are 1,141 in release 2.0 and 716 in release 3.0, and those
that drive an SRAM pin 243 and 3; 114 and 112 drive tile pins. The repair
buffers of the grade include the cells that the router's high effort writes
anew around the late paths. In the tile they take 38,790 um2 against 36,336
in release 2.0, and its logic 214,132 against 222,106 um2.

The SRAM clock advance of 1.5 ns ended hold padding at the SRAM inputs. The
rest of the top's hold cells feed registers behind the gates, whose clocks
come late, and the tile pins, as in release 2.0.

Power by level
--------------

From ``make power-breakdown POWER_TILE=track_tile_170
POWER_TOP=primula_enc_170`` on R76's reports, at 5.88 ns and the typical
corner:

=========================== ========== ========== ========== ==========
part (mW)                   2.0 tile   3.0 tile   2.0 top    3.0 top
=========================== ========== ========== ========== ==========
clock tree                  5.47       7.51       11.39      13.30
registers                   17.27      18.76      22.40      24.70
logic and repair buffers    13.12      14.02      1.08       1.16
hold buffers                0          0.01       0.11       0.09
SRAMs, port and other cells 0.06       0.07       4.02       4.42
total                       35.91      40.36      39.00      43.67
=========================== ========== ========== ========== ==========

The clock's ratio (6.45 over 5.88, 1.097) accounts for 3.5 mW of a tile's
4.45 mW rise and 3.8 of the top's 4.67 mW; the rest is the clock leaves from
``buf_4`` up (1.5 mW more a tile, 0.8 mW at the top beyond the ratio).

What was not run
----------------

``make signoff-all`` was not run. The top's DRC leaves the kit's extra rule
sets out, as release 2.0's does (``[decks] extra_rules = false``).
