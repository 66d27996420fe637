R70: release 2.0 timed at 5.88 ns
=================================

Before any change for the 170 MHz grade, release 2.0's routed layouts of its
record (R68, ``build/lp`` of R68's clone) were timed at 5.88 ns at the slow
corner with the grade's constraints (``constraints/170``): the tile alone,
the top with the tile's slow view, and the whole block flat with the tile's
netlist and parasitics in every copy. The run is ``make hs-breakdown
BREAKDOWN_FROM=<R68 clone>/build/lp``. ``scripts/timing_breakdown.tcl``
writes one path to each failing setup endpoint, and
``scripts/timing_breakdown.py`` counts them by unit and path class. A report
that holds a path it cannot read stops the count (seen on a one-line report).

=============== ========= ========== ==========
level           endpoints worst (ns) total (ns)
=============== ========= ========== ==========
``track_tile``  789       -0.535     -212.0
``primula_enc`` 172       -0.523     -32.7
flat            3,328     -0.535     -880.8
=============== ========= ========== ==========

Flat timing finds the four tiles' ends and the top's, and no more. No
top-to-tile crossing and no port path fails at 5.88 ns: the crossings kept
more than 0.57 ns at 6.45 ns, and the port budgets are in nanoseconds.

Failing endpoints by class
--------------------------

The tile's figures are one copy; flat timing has four of each.

============================== ============================ ==== ====== =======
class                          end unit                     ends worst  total
============================== ============================ ==== ====== =======
observer update loop           ``u_observer``               39   -0.384 -9.43
LMS multiply and coefficient   ``harmonics.u_lms``          46   -0.362 -8.65
write
lane forwarding and            ``u_table`` (lanes)          78   -0.523 -13.72
read-modify-write
conditioning                   ``u_conditioning``           51   -0.491 -8.82
harmonic estimate and products ``u_harmonic_estimate``,     129  -0.497 -27.48
                               ``u_lms``,
                               ``u_harmonic_subtract``
CORDIC                         ``u_cordic``, ``u_observer`` 460  -0.535 -143.72
projection                     ``u_projection``,            21   -0.346 -2.75
                               ``u_sector_correction``
nonius                         ``u_nonius``                 16   -0.210 -1.27
table interpolation            ``u_table``                  30   -0.444 -5.77
SRAM reads and writes          ``u_table``                  13   -0.188 -0.95
top-to-tile crossings                                       0
configuration bus, tile        ``u_conditioning``,          43   -0.398 -11.15
                               ``u_lms``, ``u_config``
configuration bus, top         ``u_table``, ``u_nonius``    35   -0.513 -11.02
port paths                                                  0
============================== ============================ ==== ====== =======

Worst path of each class
------------------------

Cell delay includes the launch register's clock-to-output. Skew is the
capture clock's arrival less the launch clock's, with the reconvergence
credit, so a negative figure costs slack. Load is the largest capacitance
that a cell of the path drives.

======================= ====== ===== ===== ===== ====== ===== ====== ==============================
class                   slack  depth cell  wire  fanout load  skew   start, end
                        (ns)         (ns)  (ns)         (pF)  (ns)
======================= ====== ===== ===== ===== ====== ===== ====== ==============================
observer update loop    -0.384 40    5.591 0.026 4      0.030 -0.121 ``observer_angle[10]``,
                                                                     ``observer_velocity[14]``
LMS multiply,           -0.362 24    5.558 0.020 8      0.041 -0.068 ``sweep_index[0]``,
coefficient write                                                    ``coefficient[0][13]``
lane read-modify-write  -0.523 26    5.123 0.445 6      0.491 -0.285 ``u_lane0.cor_capture[28]``,
                                                                     ``u_lane0.product_low_32[23]``
conditioning            -0.491 23    5.567 0.107 8      0.181 -0.151 ``slice_y_2[15]``,
                                                                     ``quad_low[23]``
harmonic estimate       -0.497 20    5.719 0.023 8      0.045 -0.094 ``phase[1][1]``,
and products                                                         ``sine[1][10]``
CORDIC                  -0.535 27    5.516 0.075 6      0.119 -0.096 ``slice_y_10[25]``,
                                                                     ``slice_y_11[14]``
projection              -0.346 32    5.534 0.024 5      0.035 -0.134 ``angle_22[7]``,
                                                                     ``trk_angle[23]``
nonius                  -0.210 23    5.231 0.036 5      0.075 -0.130 ``angle0_27[10]``,
                                                                     ``position_28[29]``
table interpolation     -0.444 17    5.221 0.270 7      0.318 -0.263 ``position_28[28]``,
                                                                     ``table_done``
SRAM reads              -0.188 2     5.943 0.017 1      0.064 +0.530 ``u_lane1.u_learn_ram``,
                                                                     ``u_lane1.learn_capture[11]``
configuration bus, tile -0.398 29    5.549 0.062 7      0.077 -0.040 ``u_config.address[0]``,
                                                                     ``sine_gain_high[15]``
configuration bus, top  -0.513 7     5.402 0.216 7      0.271 -0.221 ``u_reg_file.cor_enable``,
                                                                     ``u_lane0.cor_angle[9]``
======================= ====== ===== ===== ===== ====== ===== ====== ==============================

The tile fails as a wall: every unit misses by 0.3 to 0.54 ns, the CORDIC
holds 460 of the 789 ends, and the worst paths are logic of 20 to 40 cells
with short wires. Each CORDIC stage is two micro-rotations, two 26-bit sums
in a row with the second direction from a compare beside the first sum, and
all twelve stages are alike, so there is nothing to move between them, and a
carry-save form of the pair keeps the second direction ahead of the second
sum. The synthesized netlist of release 2.0 was built for 6.45 ns: the
synthesizer's own layout estimate met 6.45 ns by 0.04 ns, and its carry
networks are narrow where 6.45 ns left time (the harmonic sums end in a
ripple of 12 NAND-NOR pairs at 0.3 ns each).

At the top, two kinds of path fail. The lanes' interpolation multiply starts
at ``cor_capture``, which drives 491 fF over 0.445 ns of wire, and the
registers behind the top's clock gates (``cor_enable``, the access
registers) are clocked 0.22 to 0.35 ns after the lanes that they feed. The
SRAM read into ``learn_capture`` has 0.7 ns of clock advance and takes 5.94
ns through two cells.

Area
----

Both levels keep release 2.0's outline, so a level's room is its area up to
63% of its core (``scripts/check_floorplan.py --routed``).

============================= =========== =========== =================
level                         utilization core (um2)  room to 63% (um2)
============================= =========== =========== =================
``track_tile``                62.1%       731,385     6,582
north band of ``primula_enc`` 62.7%       744,808     2,234
============================= =========== =========== =================

Release 2.0's tile holds 222,106 um2 of logic, 153,809 of registers, 36,336
of repair buffers and 5,997 of clock tree. Its top holds 13,481 um2 of hold
cells (615 delay cells and 526 buffers): 243 drive SRAM pins, 114 tile pins
and 784 registers behind late gated clocks.

Measures, ranked
----------------

========================= ==================== ================== ===================================
measure                   timing, estimated    area, estimated    from the record
========================= ==================== ================== ===================================
synthesis for 5.88 ns     0.5 ns on the wall   +5,500 um2 (medium every tile class; the synthesizer's
                                               effort), -3,500    estimate meets 5.88 ns by 0.008 to
                                               (max effort)       0.05 ns
router effort and repair  not estimated        not estimated      the wall is logic, which sizing
margins                                                           reaches in every class
SRAM clock advance, 0.7   +0.8 ns on reads     -5,000 um2 at the  the SRAM read class; 243 hold
to 1.5 ns                                      top                cells at SRAM pins
clock tree                up to 0.1 ns (tile), +1,000 to +3,000   skew of -0.07 to -0.13 ns in the
                          0.35 ns (gated top   um2                tile, -0.22 to -0.35 ns behind
                          registers)                              the top's gates
copies of ``cor_capture`` 0.3 ns on the lanes  +4,100 um2 (band   the lane class; larger than the
                                               room 2,234)        band's room
loop restructuring        0.1 to 0.2 ns        +2,000 to 6,000    two loop classes, 0.36 to 0.38
(observer, LMS)                                um2                ns short, below the CORDIC's 0.54
retiming in the CORDIC    none                 none               twelve equal stages
========================= ==================== ================== ===================================

The grade makes the first four, in that order, and judges each at placement
and global route (runs R71 to R73, ``runs/r71_grade_170.rst``). Copies of
``cor_capture``, the loop changes and retiming are not made, because the
first four close 5.88 ns with room to spare at both levels.
