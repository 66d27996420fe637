R64, R65: power of release 1.4, and the clock tree measured first
=================================================================

Release 1.4 draws 220.31 mW on the workload in its record (R62): 42.89 mW in
each tile and 48.75 mW in the top's own cells and SRAMs. R64 breaks that
figure down before any change. It sums sign-off's per-instance power
report of R62 (``build/signoff/track_tile_eco2`` and
``build/signoff/primula_enc_eco2`` of R62's clone) with
``make power-breakdown POWER_TILE=track_tile_eco2 POWER_TOP=primula_enc_eco2``
(``scripts/power_breakdown.py``), and counts the SRAM accesses and each clock
gate's enabled cycles in the locked ``workload`` case with ``make
workload-activity`` (``scripts/workload_probe.sv``, bound into the top bench,
on release 1.4's RTL and on the revision's). The power is at the typical
corner and 6.45 ns, as sign-off computes it. R65 tries clock tree settings at
the tree stage and then lays both levels with them alone.

Sign-off's figures
------------------

============== ======== ====================
figure (mW)    tile     top, own cells
============== ======== ====================
total          42.89    48.75 (220.31 with
                        four tiles)
internal       27.41    40.03
switching      15.47    8.69
leakage        0.01     0.03
clock          11.55    18.20
sequential     18.81    25.56
combinational  12.53    1.14
macro          0        3.84 (SRAMs)
============== ======== ====================

By kind of cell
---------------

===================== ============ ============ ============ ============
kind                  tile cells   tile mW      top cells    top mW
===================== ============ ============ ============ ============
registers             2,411        18.81        4,194        25.56
clock tree buf_8      559          10.35        833          15.40
clock tree buf_16     28           1.19         81           2.68
logic                 21,889       7.04         12,443       0.74
repair buffers        8,610        5.44         4,768        0.31
port buffers          179          0.05         275          0.11
hold buffers          0            0            742          0.07
clock gates           1            0.01         4            0.03
SRAMs                                           8            3.84
spares, fill, decap   56,732       0.01         61,193       0.02
===================== ============ ============ ============ ============

The clock tree and the registers' clock pins take 77% of the tile and 90%
of the top's own power. A register costs about 7 uW whether its data moves
or not, because its clock pin switches in every cycle. The tree is built of
``buf_8`` and ``buf_16`` only, and its leaves are clusters of at most 60
um: the tile's 481 leaves drive 5 registers on average (181 drive 5, 148
drive 6, 6 drive 8) at a depth of 8, the top's 613 leaves drive 7 or fewer.
A ``buf_8`` takes about 37 fJ of internal energy at each rising edge
against 10 fJ for a ``buf_2`` (typical Liberty), so each leaf spends more
on itself than on its five clock pins.

Repair buffers (``rebuffer``, ``fanout``, ``load_slew``) are 5.44 mW of the
tile, 4.43 mW of it switching of the nets they drive, which the nets would
switch without them. Hold buffers are none in the tile and 742 at the top
(0.07 mW), mostly the SRAM inputs' delays.

Register groups and their load enables
--------------------------------------

The registers' power by group comes from the per-instance report, and the
enable is the cycles of the workload (24,935 clock cycles of the bench, reset
included) in which the group's load condition holds, counted on the
revision's gate enables, which are exactly those conditions.

=========================== ===== ========== ============= =================
group                       regs  mW         enabled       decision
=========================== ===== ========== ============= =================
tile configuration words    134   0.90       13 (0.05%)    gated
tile ``HCOEF``              64    0.31       2,748 (11%)   gated; now behind
                                                           the LMS gate, open
                                                           in 87 to 89%
tile LMS gate's registers   151   1.02       21,774 to     stays, already
                                             22,078        gated
tile bus input registers    23    0.13       every cycle   free, port
                                                           registers
tile read data              32    0.20       every cycle   free, port
                                                           registers
top access registers        45    0.26       165 (0.7%)    gated
top settings                25    0.17       2             gated
lane write data (four)      256   1.65       10 or 12      gated
lane learning read data     128   0.79       6             gated
lane entry words            256   1.54       6 or 12       free, lookup fills
                                                           and not settings
lane write-back             160   0.92       10,604 (43%)  free, learning
top read data               32    0.18       918 (3.7%)    free, captures the
                                                           tiles' read data
=========================== ===== ========== ============= =================

The ECO 2 registers are spare cells in release 1.4 and stay on the free
clock. The combinational logic cannot be summed by unit, because the flat
netlist keeps module names only on registers.

SRAM accesses in the workload
-----------------------------

========================= ======= ======= ========================
port (each lane)          reads   writes  writes of the word last
                                          written there
========================= ======= ======= ========================
correction table          14, 18  6, 8    0 or 2
learning table, port A    4       0       0
learning table, port B    0       10,604  10,090
========================= ======= ======= ========================

Port B writes back every learning update, 43% of the cycles. 10,090 of them
store the word already there, because the stays in one sector are far
longer than the 255 updates that saturate a word's count. Sign-off gives all
eight SRAMs 3.84 mW, from the learning tables alone, because it weighs the
write energy (33.4 pJ, typical Liberty) by the product of the enable pins'
probabilities.

Ranking
-------

======================= ======================================= ===========
measure                 estimate                                made
======================= ======================================= ===========
clock tree              leaves from ``buf_2`` up and clusters   yes
                        of up to 120 um: tile 11.7 to 5.5 mW
                        and top 17.9 to 10.3 mW at the tree
                        stage (R65), about 32 mW
clock gating            registers 0.9 + 0.3 mW a tile and 2.9   yes
                        mW at the top, with their leaves
                        about 8 mW
learning write-back     at most 3.8 mW of sign-off's figure     no
skipped at count 255
sizing after routing    part of 1.0 mW of repair buffers'       no
                        internal power a tile
hold repair             0.07 mW in all                          no
operand isolation       no idle cycle at one word a cycle       no
======================= ======================================= ===========

The tree and the gates reach the target with room, so the learning
write-back keeps release 1.4's enables. Skipping the writes that store the
word already there would change the SRAM enable registers, which
equivalence with release 1.4 would then list, for a saving that sign-off
puts at 1.7%.

R65: tree settings
------------------

Each variant is the tile's tree stage (``flow/cts.tcl``) on release 1.1's
placed tile, and the top's on its placed top, with the clock network's
power reported by the router at the typical corner.

=================================== ============= ============ ===========
tree                                tile cells    tile clock   top clock
                                                  mW           mW
=================================== ============= ============ ===========
``buf_8``, ``buf_16``, 60 um        587           11.7         17.9
(release 1.4)
``buf_2`` to ``buf_16``, 60 um      587           6.4
``buf_2`` to ``buf_16``, 120 um     389           5.5          10.3
as above, leaves ``buf_2`` and      399           5.4          11.3
``buf_4`` only
=================================== ============= ============ ===========

The third row is ``tools/router_settings_lp.tcl``. With it alone, on
release 1.4's RTL, the flow of ``lp.mk`` laid both levels on release 1.4's
outline and pins. The tile's tree has 384 buffers at a depth of 7 or 8, and
245 of its 315 leaves drive 8 registers. Setup after the ECO stage was
+0.164 ns in the tile (release: +0.048) and +0.075 ns at the top (+0.062).
Sign-off's power check (``--only power``) gave 35.77 mW for the tile (clock
5.31 mW) and 42.49 mW for the top's own cells, 185.6 mW in all, 15.8% under
release 1.4.
