# Primula-ENC

Primula-ENC is the four-track sin/cos interpolation and absolute-position
engine of an industrial encoder ASIC, hardened in IHP SG13G2 in two grades,
at 155 MHz (release 2.1) and at 170 MHz (release 3.1). Each of its four
`track_tile` partitions corrects one track's 14-bit ADC pair, subtracts
adaptively estimated harmonics, computes the angle in a pipelined CORDIC and
tracks angle and velocity with a second-order observer. The top,
`primula_enc`, merges the four tracks into a 32-bit single-turn position
(nonius), keeps a correction and a learning table in SRAM for every track,
and holds the register port on its own 25 MHz clock. One position word leaves
the block every cycle, 29 cycles after its samples.

Both grades are built from one RTL: release 2.0's with four mends at resets
and table contention (`runs/r78_mends.rst`). A core reset up to the edge at
which `reg_ack` would rise now sends the access round again, a
learning-table access that finds no free SRAM cycle ends after 256 cycles
like a correction-table access, a register-clock reset leaves the held
access whole for the core, and an SRAM write at the first edge of a core
reset is carried out whole or not at all. Release 2.1 is release 2.0's
layout flow on that RTL at 6.45 ns, and release 3.1 release 3.0's at
5.88 ns, each on its predecessor's outlines, pins and tiles (the tile's RTL
did not change), with the tops laid again from synthesis. Release 2.0 was the
all-layer revision of release 1.4 that recovered power, with ECO 1 (a speed
gate on the tiles' LMS), ECO 2 (a latched fault in `TRACK_STATUS[3:2]`) and
clock gates in its RTL; release 3.0 was its 170 MHz grade. Release 1.5 carries
the same mends onto release 1.4's routed top in metal only (ECO 3), for chips
that hold release 1.3's base layers.

![Routed top of release 3.1: four tiles along the south edge, the SRAM rows and the top's logic in the north band, the fuse keep-out at the north-east corner](doc/primula_enc_170.png)

The picture shows the routed top of release 3.1 (run R84, the layout that
R84 signed off, drawn by `make doc/primula_enc_170.png`); release 2.1's is
`doc/primula_enc_lp.png` (R82, byte-equal to the picture of R78L2), and
release 1.5's, with ECO 3's wiring, `doc/primula_enc_eco3.png` (R87, `make
doc/primula_enc_eco3.png`). The picture of release 1.1's top, which ECO 1 and
ECO 2 kept, is `doc/primula_enc.png`; the routed tile of release 1.3 with its
spare groups and decap is in `doc/track_tile_spares.png`, and the ECO 2 tile
with its new nets in `doc/track_tile_eco2.png`.

## Targets and results

The block is signed off as release 2.1, the 155 MHz grade, and release 3.1,
the 170 MHz grade, both built from the mended RTL (`runs/r78_mends.rst`).
The record is `runs/r79_release_2_1_3_1.rst`, and it spans commits 3adab6c
to 387bd81:

- `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit 3adab6c,
  with an empty build folder, rebuilt releases 1.1 to 1.4, laid both grades
  and signed off all four configurations (run R82): SIGNOFF PASS at
  `track_tile_lp` and `track_tile_170` with 28 checks each, and at
  `primula_enc_lp` and `primula_enc_170` with 30 each.
- Its own checks then stopped twice. `lp-equiv-bad` could not build its
  broken netlist of the 155 MHz top, which 5f34a08 mended. The flat-timing
  check of the 170 MHz top found a crossing skew of 162 ps at slow, over the
  bound of 150 ps, which the clock ECO stage of 78eda00 and 387bd81 mends.
  With 5f34a08 in the same clone, the 155 MHz grade's own checks and cases
  passed. The clock ECO changes the 170 MHz top alone, and the layouts of
  the 155 MHz grade and of the tiles stay as R82 laid them.
- The 170 MHz top was laid again from its antenna ECO on, signed off with
  `--record` (run R84, SIGNOFF PASS with 30 checks), and its hierarchy's own
  checks and cases then all passed.
- `signoff run --release` passed at `track_tile_lp`, `primula_enc_lp` and
  `track_tile_170` (run R83), and at `primula_enc_170` on R84's top (run R85).

No single clean-clone record of 387bd81 was run. The figures are in
`runs/signoff.csv`, and the runs are listed in `runs/runs.csv` with their
commits. In the table below, the figures of the 155 MHz grade and of both
tiles come from R82, and those of the 170 MHz top from R84, own checks
included. `make signoff` runs the four configurations of the two grades
and the two of release 1.5, and `make signoff-all` all thirteen with the own
checks of every hierarchy; neither was run whole for releases 2.1, 3.1 and
1.5.

| target (specification) | limit | release 3.1 (5.88 ns) | release 2.1 (6.45 ns) | run |
|---|---|---|---|---|
| core clock, setup at slow with 5% OCV | 5.88 ns (3.1), 6.45 ns (2.1), slack >= 0 | tile +0.170 ns, top +0.159 ns | tile +0.035 ns, top +0.198 ns | R82, R84 |
| hold at fast and slow | slack >= 0 | tile +0.085 ns, top +0.052 ns (`adc_cos1[6]` into tile 1) | tile +0.100 ns, top +0.062 ns (shift removal of `rst_reg_n`) | R82, R84 |
| shift removal of `rst_reg_n` into `u_reset_reg` | at least release 1.4's +25 ps | +95 ps at fast | +62 ps at fast | R82, R84 |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.159 ns at slow; into the tiles +0.477 ns, out of them +0.492 ns | func setup +0.035 ns at slow; into the tiles +0.345 ns, out of them +0.279 ns | check-flat-timing, R82, R84 |
| skew, top register to tile register | <= 150 ps at slow | 140 ps at slow (tile 0), 73 ps at fast | 85 ps at slow, 52 ps at fast | check-flat-timing, R82, R84 |
| worst clock-pin slew, typical | <= 150 ps | top 69 ps, tile 65 ps | top 97 ps, tile 108 ps | R82, R84 |
| workload power | <= 220.3 mW at 5.88 ns; <= 209.2 mW at 6.45 ns | 204.39 mW; each tile 40.36 mW, the top's own cells and SRAMs 42.94 mW | 182.62 mW; each tile 35.91 mW, the top's own 38.97 mW | R82, R84 |
| latency and throughput | 29 cycles; 1,000 words per 1,000 cycles | 29 and 1,000 on every case | 29 and 1,000 | bench, R82, R84 |
| table loop | 13 | 13 on every track | 13 on every track | check-table-loop, R82, R84 |
| function | release 2.0's at every port, register read, position word and SRAM word, but for the four mended faults (`doc/interface.rst`) | the locked bench and every case, `ack_reset`, `learn_busy` and `held_access` included, pass at RTL and on the final netlists; `live_writes` from release 3.0's model | the same | bench, gatesim, R82, R84 |
| equivalence | routed netlists against the grade's RTL | both levels proved against the mended RTL, in mode replace; the broken copy fails | both levels proved against the mended RTL; the top against release 1.4's RTL with the mends, and release 1.4's routed tile against the mended RTL | lp-equiv, lp-equiv-14, hs-equiv, hs-equiv-20, R82, R84 |
| ports, pins, pin order, outline, macro places | release 2.0's | equal at both levels | equal at both levels | frozen, hs-floorplan, lp-floorplan, R82, R84 |
| tile utilization | 62% +- 1 | core 61.9% routed | 62.1% | floorplan checks, R82, R84 |
| top band utilization | 62% +- 1 | 63.0% routed (62.96%) | 62.2% | floorplan checks, R82, R84 |
| hold buffers at the top | fewer where the SRAM clock advance allows | 727 | 975 | power-breakdown, R82, R84 |
| spares, reach | no standard cell over 150 um from a group, over 300 um from each function | tile 40 groups, top 83 groups, both within reach | tile 40 groups, top 80 groups, both within reach | check_spares, R82, R84 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.12%, 0.16% in all | tile 0.05%, top 0.15%, 0.20% in all | R82, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both `_170` configurations (the top after its antenna ECO) | clean at both `_lp` configurations | R82, R84 |
| scan chains | every chain shifts | all 11 chains of the routed netlists, chain 10 of 91 registers | all 11 chains of the routed netlists, chain 10 of 91 registers | check-scan-tile, check-scan-top, R82, R84 |
| slices | 0 out of column, 0 moved, 0 new | 0 of 1,124 out, 0 moved, 0 new | 0 of 1,124 out, 0 moved, 0 new | floorplan checks, check-slices-moved, R82, R84 |
| four-state run | no control output unknown after reset | passes | passes | lp-xcheck, hs-xcheck, R82, R84 |
| size | about 130,000 cells | 4 x 26,964 + 17,765 synthesized | 4 x 27,747 + 17,809 | R82, R84 |

Power by level on the workload, from sign-off's per-instance reports (`make
power-breakdown` on the reports of R82 and R84). The tiles are those of
releases 2.0 and 3.0, and their figures are unchanged.

| part (mW) | release 2.1, tile | release 3.1, tile | release 2.1, top's own | release 3.1, top's own |
|---|---|---|---|---|
| clock tree | 5.47 | 7.51 | 11.40 | 12.42 |
| registers | 17.27 | 18.76 | 22.38 | 24.76 |
| logic and repair buffers | 13.12 | 14.02 | 1.09 | 1.22 |
| hold buffers | 0 | 0.01 | 0.09 | 0.13 |
| SRAMs, port and other cells | 0.06 | 0.07 | 4.01 | 4.41 |
| total | 35.91 | 40.36 | 38.97 | 42.94 |

A chip team takes release 3.1 where its interpolator must follow a faster
shaft or deliver the 29-cycle latency sooner (171 ns against 187 ns), at
204 mW against 183 mW; otherwise release 2.1 keeps more margin at less
power. Both drop into the same place with the same pins.

## Release 1.5 figures

Release 1.5 is ECO 3, the mends of releases 2.1 and 3.1 made in metal only on
release 1.4's routed top (`doc/plan.rst`, ECO 3). In the work tree at
commit 95868f7, `make eco3` laid it on release 1.4 as `make eco2` rebuilds
it, and `signoff run` passed at `track_tile_eco2` (release 1.4's tile, 30
checks) and then, with `--record`, at `primula_enc_eco3` (31 checks); `make
eco3-checks` then passed (run R87, `runs/r86_eco3.rst`). Its configuration
repeats release 1.4's limits in `signoff/primula_enc_eco3.limits.toml`.
Figures below come from R87; release 1.4's from R62.

| target (specification) | limit | release 1.5 | release 1.4 | run |
|---|---|---|---|---|
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | top +0.053 ns; tile +0.040 ns (release 1.4's) | top +0.066 ns | R87 |
| hold at fast and slow | slack >= 0 | top +0.101 ns (func), +0.023 ns (shift) | +0.101, +0.025 ns | R87 |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.040 ns at slow, shift hold +0.024 ns at fast | func +0.040 ns, shift +0.026 ns | check-flat-timing, R87 |
| skew, top register to tile register | <= 150 ps at slow | 136 ps at slow, 97 ps at fast | 135 and 96 ps | check-flat-timing, R87 |
| function | release 1.4's, but for the four mended faults (`doc/interface.rst`) | the locked bench, `live_resets`, `fault_latch`, `ack_reset`, `learn_busy` and `held_access` pass at RTL and on the final netlist; each of the last three fails on release 1.4's RTL, and the reset skew bench finds 94 of 511 SRAM writes differing there and none of 1,464 on the mended RTL | | bench, gatesim, eco3-before, eco3-skew, R87 |
| equivalence | the routed netlist against the mended RTL | all 4,165 registers and 94 outputs proved against the mended synthesis; against the RTL, 128 multiplier compare points rest on random runs | | equiv, rtl, eco3-equiv, R87 |
| metal only | ports, pins, pin order, outline, placement, base layers; Metal1 to Metal5 and Via1 to Via4 change | 0 cells added, removed, resized or moved; 1,391 release nets and 46 new nets listed in the except list and matched by the frozen check | | frozen, R87 |
| mask list | layers that ECO 3 changes; none below Metal1 | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4, Metal5 of the top | (tiles: Metal1 to Metal4) | mask_list, R87 |
| latency and throughput | 29 cycles; 1,000 words per 1,000 cycles | 29 and 1,000 on every case | 29 and 1,000 | bench, R87 |
| table loop | 13 | 13 on every track | 13 | check-table-loop, R87 |
| spares used and left at the top | reported; functions short of reach listed, limits kept | used 1 register, 6 simple gates, 12 multiplexers, 9 inverters, 18 buffers; left 29, 28, 76, 15, 19, 9; short: group, register, multiplexer, inverter, buffer | 82 groups, 222 spares untouched | check_spares, R87 |
| band utilization | 62% +- 1 | 62.6% routed | 62.6% | floorplan check, R87 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.26%, 0.31% in all | the same | R87, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both configurations | clean | R87 |
| scan chains | every chain shifts | all 11 chains of the routed netlists, chain 10 of 91 registers with `core_live` | chain 10 of 90 | check-scan-top, R87 |
| four-state run | no control output unknown after reset | passes on the mended RTL | passes | xcheck, R87 |
| power, workload | | 220.36 mW (each tile 42.89 mW) | 220.31 mW | R87 |

## Release 3.0 figures

Release 3.0 was signed off as the 170 MHz grade (`doc/plan.rst`,
Release 3.0), beside release 2.0, the 155 MHz grade. `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 9a50bbe, with an empty
build folder and nothing mended in the clone, rebuilt releases 1.1 to 2.0,
laid both levels of release 3.0 from synthesis on release 2.0's outlines and
pins, and signed off both `_170` configurations (run R76): SIGNOFF PASS at
`track_tile_170` with 28 checks and at `primula_enc_170` with
30, and every own check of the grade's hierarchy passed but the
listed miss below (`runs/r75_release_3_0.rst`). `signoff run --release`
then passed at both (run R77). The figures are recorded in
`runs/signoff.csv`; runs are listed in `runs/runs.csv` with their commits.
In the table below, release 3.0's figures come from R76 (commit 9a50bbe) and
release 2.0's from R68 (commit 6166f06), own checks included.
`make signoff-all` was not run for release 3.0.

| target (specification) | limit | release 3.0 (5.88 ns) | release 2.0 (6.45 ns) | run |
|---|---|---|---|---|
| core clock, setup at slow with 5% OCV | 5.88 ns (3.0), 6.45 ns (2.0), slack >= 0 | tile +0.170 ns, top +0.046 ns (tile by its Liberty view) | tile +0.035 ns, top +0.047 ns | R76, R68 |
| hold at fast and slow | slack >= 0 | tile +0.085 ns, top +0.037 ns (shift removal of `rst_reg_n`) | tile +0.100 ns, top +0.009 ns (the same arc) | R76, R68 |
| shift removal of `rst_reg_n` into `u_reset_reg` | at least release 1.4's +25 ps | +37 ps at fast | +9 ps | R76, R68 |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.046 ns at slow; into the tiles +0.295 ns, out of them +0.591 ns | func setup +0.035 ns | check-flat-timing, R76 and R68 |
| skew, top register to tile register | <= 150 ps at slow | 114 ps at slow, 75 ps at fast | 129 ps, 91 ps | check-flat-timing, R76 and R68 |
| worst clock-pin slew, typical | <= 150 ps | top 61 ps, tile 65 ps | top 104 ps, tile 108 ps | R76, R68 |
| workload power of `primula_enc_170` | <= 220.3 mW at 5.88 ns | 205.12 mW; each tile 40.36 mW, the top's own cells and SRAMs 43.67 mW | 182.66 mW at 6.45 ns (about 200 mW scaled to 5.88 ns) | R76, R68 |
| latency and throughput | 29 cycles; 1,000 words per 1,000 cycles | 29 and 1,000 on every case | 29 and 1,000 | bench, R76 |
| table loop | 13 | 13 on every track | 13 | check-table-loop, R76 and R68 |
| function of release 2.0 | every port, register read, position word and SRAM word as release 2.0's | the grade's RTL is release 2.0's file for file; the locked bench, `lms_speed`, `live_resets`, `fault_latch`, `learn_reset`, `gate_enables` and `live_writes` pass at RTL and on the final netlists | (release 1.4's) | bench, gatesim, hs-equiv-20, R76 and R68 |
| equivalence with release 2.0's RTL | proved; register by register where nothing moved | both routed levels proved against release 2.0's RTL in mode replace; the register-paired proof ends in no answer (a listed miss) | | hs-equiv-20, R76; hs-equiv-paired on R73's layouts (work tree of 9b9153b), equal to R76's |
| ports, pins, pin order, outline, macro places | release 2.0's | equal at both levels | release 1.4's | frozen, hs-floorplan, R76 and R68 |
| tile utilization | 62% +- 1, die as release 2.0 | core 61.9% routed | 62.1% | hs-floorplan, R76 and R68 |
| top band utilization | 62% +- 1 | 61.9% routed | 62.7% | hs-floorplan, R76 and R68 |
| hold buffers at the top | fewer where the SRAM clock advance allows | 569 (hold cells at SRAM pins: 3) | 1,004 (at SRAM pins: 243) | power-breakdown, R76, R68 |
| spares, reach | no standard cell over 150 um from a group, over 300 um from each function | tile 40 groups, 143.3 um and 291.8 um; top 80 groups, 145.3 um and 294.6 um | tile 40, top 81 | check_spares, R76 and R68 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.20%, 0.24% in all | tile 0.05%, top 0.13% | R76, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both `_170` configurations | clean | R76 |
| scan chains | every chain shifts | all 11 chains of the routed netlists | all 11 | check-scan-tile, check-scan-top, R76 and R68 |
| slices | 0 out of column, 0 moved, 0 new | 0 of 1,124 out, 0 moved, 0 new | 0, 0 | hs-floorplan, check-slices-moved, R76 and R68 |
| four-state run | no control output unknown after reset | passes | passes | hs-xcheck, R76 and R68 |
| size | about 130,000 cells | 4 x 26,964 + 17,746 synthesized | 4 x 27,747 + 17,788 | R76 |

Power by level on the workload, from sign-off's per-instance reports (`make
power-breakdown`; release 3.0 at 5.88 ns in R76, release 2.0 at 6.45 ns in
R68). At the same activity per cycle, power scales with the clock by 1.097.

| part (mW) | release 2.0, tile | release 3.0, tile | release 2.0, top's own | release 3.0, top's own |
|---|---|---|---|---|
| clock tree | 5.47 | 7.51 | 11.39 | 13.30 |
| registers | 17.27 | 18.76 | 22.40 | 24.70 |
| logic and repair buffers | 13.12 | 14.02 | 1.08 | 1.16 |
| hold buffers | 0 | 0.01 | 0.11 | 0.09 |
| SRAMs, port and other cells | 0.06 | 0.07 | 4.02 | 4.42 |
| total | 35.91 | 40.36 | 39.00 | 43.67 |

The clock tree takes most of the rise beyond the clock's ratio: leaves from
`buf_4` up in clusters of 90 um, against `buf_2` up in 120 um, spend 1.5 mW
more in a tile and 0.8 mW more at the top (`doc/plan.rst`, Release 3.0).

## Release 2.0 figures

Release 2.0, the all-layer revision of release 1.4 for power (`doc/plan.rst`,
Release 2.0), is timed with the kit's own standard-cell Liberty (revision
0.1.4). `make signoff SIGNOFF_FLAGS=--record`, then the target of release
2.0, on a clean clone of commit 6166f06, with an empty build folder and
nothing mended in the clone, rebuilt releases 1.1 to 1.4, laid both levels of
release 2.0 from synthesis on release 1.4's outlines and pins, and signed off
both `_lp` configurations (run R68): SIGNOFF PASS at `track_tile_lp` with 28
checks and at `primula_enc_lp` with 30, and every own check of the
revision's hierarchy passed (`runs/r68_release_2_0.rst`). `signoff run
--release` then passed at both (run R69). Figures name the run that made
them.

| target (specification) | limit | measured, release 2.0 | run |
|---|---|---|---|
| workload power of `primula_enc_lp`, tiles at their own runs' power | <= 209.2 mW, 5% under release 1.4's 220.3 mW | 182.66 mW (17.1% under release 1.4); each tile 35.91 mW, the top's own cells and SRAMs 39.00 mW | R68 sign-off |
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | tile +0.035 ns, top +0.047 ns (tile by its Liberty view) | R68 sign-off |
| hold at fast and slow | slack >= 0 | tile +0.100 ns, top +0.009 ns (shift removal of `rst_reg_n`) | R68 sign-off |
| worst slack against release 1.4 | a fall over 10 ps is explained | tile -4.7 ps; top setup -18.7 ps and shift removal -15.9 ps, explained in `runs/r66_release_2_0.rst` | R68 against R62 |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.035 ns at slow | check-flat-timing, R68 |
| skew, top register to tile register | <= 150 ps at slow | 129 ps at slow, 91 ps at fast (135 and 96 in release 1.4) | check-flat-timing, R68 |
| latency, sample to position word | <= 34 cycles; ECO 1: 29 | 29 cycles on all twelve cases | bench, R68 |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, R68 |
| table loop | <= 14 cycles; ECO 1: 13 | 13 on every track | check-table-loop, R68 |
| function of release 1.4 | every port, register read, position word and SRAM word as release 1.4's | every locked case, `lms_speed`, `live_resets`, `fault_latch`, `learn_reset` and `gate_enables` pass at RTL and on the final netlists; every case regenerates byte-equal under the unchanged model | bench, gatesim, lp-cases, R68 |
| equivalence with release 1.4's RTL | proved, clock gates as enables, changed registers listed | top proved directly; the tile's direct proof ends in no answer, and the tile stands on release 1.4's routed tile proved against the revision's RTL with the revision's routed tile proved against the revision's RTL; no register changed | lp-equiv-14, lp-equiv, R68 |
| ports, pins, pin order, outline, macro places | release 1.4's | equal at both levels | frozen, lp-floorplan, R68 |
| spares, reach | no standard cell over 150 um from a group, over 300 um from each function | tile 40 groups, 136.8 um and 289.2 um; top 81 groups, 130.2 um and 289.9 um | check_spares, R68 |
| tile outline and utilization | 1:1.5, 62% +- 1, die <= 753,000 um2 | 703.68 x 1058.40 um, 744,775 um2, core 62.1% routed | R68 sign-off, lp-floorplan |
| top outline and band utilization | about 2:1, 62% +- 1 | 2993.92 x 1612.48 um, 1.86:1; band 62.7% routed | R68, lp-floorplan |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.13%, 0.18% in all | R68 sign-off, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both `_lp` configurations | R68 sign-off |
| scan chains | every chain shifts | all 11 chains of the routed netlists, through every clock gate in shift | check-scan-tile, check-scan-top, R68 |
| four-state run | no control output unknown after reset | passes on the revision's RTL, and all 26 gate enables are known after the first core reset | lp-xcheck, R68 |
| size | about 130,000 cells | 4 x 27,747 + 17,788 synthesized | R68 sign-off |

Power before and after, from sign-off's per-instance reports (R62 and
R68, `make power-breakdown`):

| part (mW) | release 1.4, tile | release 2.0, tile | release 1.4, top's own | release 2.0, top's own |
|---|---|---|---|---|
| clock tree | 11.54 | 5.47 | 18.08 | 11.39 |
| registers | 18.81 | 17.27 | 25.56 | 22.40 |
| logic and repair buffers | 12.48 | 13.12 | 1.05 | 1.08 |
| hold buffers | 0 | 0 | 0.07 | 0.11 |
| SRAMs, port and other cells | 0.07 | 0.06 | 4.00 | 4.02 |
| total | 42.89 | 35.91 | 48.75 | 39.00 |

Clock gates of release 2.0 (`doc/plan.rst`, Release 2.0), each a
`clock_gate` with `scan_en` on its test enable; the enabled share is that of
the workload (R64):

| gate | level | enable | registers | enabled |
|---|---|---|---|---|
| `u_config_gate` (new) | each tile | `write_request` | 134 configuration words | 0.05% |
| `u_coefficient_gate` (new) | each tile | `sweep_active` or a coefficient write | 64 (`HCOEF`) | 11% |
| `u_clock_gate` (LMS) | each tile | LMS enabled, the cycle after, a sweep or a coefficient write | 151 | 88% |
| `u_access_gate` (new) | top | `IDLE` with a request | 45 access registers | 0.7% |
| `u_setting_gate` (new) | top | a top register write | 25 (`CTRL`, `NONIUS_TOL`) | 0.01% |
| `u_wdata_gate` (new) | each lane | a table write of the lane | 64 write data | 0.05% |
| `u_rdata_gate` (new) | each lane | a learning read return | 32 learning read data | 0.02% |
| `u_learn_gate` (learning) | each lane | as release 1.4 | as release 1.4 | 69% |

## Release 1.4 figures

Release 1.4 is ECO 2 on the spare cells of release 1.3. `make signoff
SIGNOFF_FLAGS=--record` (then the target of release 1.4) on a clean clone of
commit 7b65a7e, with
an empty build folder and nothing mended in the clone, rebuilt both levels of
release 1.1 to GDS, laid ECO 1, the spares and then ECO 2 onto them, and
signed off both ECO 2 configurations (run R62): SIGNOFF PASS at
`track_tile_eco2` with 28 checks and at `primula_enc_eco2` with 30, and every own
check of the ECO 2 hierarchy passed (`runs/r61_release_1_4.rst`). `signoff
run --release` then passed at both (run R63). The figures are recorded in
`runs/signoff.csv`, and no item was open. `make signoff-all` was not run
for release 1.4.

| target (specification) | limit | measured, release 1.4 | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | tile +0.040 ns, top +0.066 ns (tile by its Liberty view) | R62 sign-off |
| hold at fast and slow | slack >= 0 | tile +0.098 ns, top +0.101 ns (func), +0.025 ns (shift) | R62 sign-off |
| worst slack against release 1.3 | a move over 5 ps is explained | tile -0.5 ps, top 0.0 ps | R62 against R56 |
| scan shift at 25 MHz, `scan_en` timed | slack >= 0 | setup tile +8.89 ns, top +3.54 ns; `scan_en` into the `clk_reg` registers +18.4 ns setup and +1.37 ns hold at slow (flat) | R62 sign-off, check-flat-timing |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.040 ns at slow, hold +0.026 ns at fast (shift) | check-flat-timing, R62 |
| skew, top register to tile register | <= 150 ps at slow | 135 ps at slow, 96 ps at fast (141 and 98 in release 1.3) | check-flat-timing, R62 |
| latency, sample to position word | <= 34 cycles; ECO 1: 29 | 29 cycles on all twelve cases | bench, R62 |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, R62 |
| table loop, observer register to tile correction register | <= 14 cycles; ECO 1: 13 | 13 on every track | check-table-loop, R62 |
| ECO 2 function: `FAULT_SEEN`, `FAULT_LATCH`, arming, resets | as `doc/interface.rst` (ECO 2) | case `fault_latch` passes at both ECO 2 configurations; every locked case, `lms_speed` and `live_resets` regenerate byte-equal under the patched model | bench, eco2-cases, R62 |
| ECO 2 in metal only at the tile | ports, pins, pin order, outline, placement, base layers; only Metal1 to Metal4 and Via1 to Via3 change | 0 cells added, removed, resized or moved; 112 nets rerouted (24 new, 51 whose pins changed, 7 ties left without loads, 30 freed beside router markers), all named in the except list | R62 sign-off, check_frozen_except |
| ECO 2 at the top | netlist and layout of release 1.3 | netlist unchanged (frozen), DEF byte-equal | R62 sign-off, eco2-checks |
| mask list | layers that ECO 2 changes; none below Metal1 | Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4 | mask_list, R62 |
| no new load on a path under 0.2 ns (ECO2-01) | every loaded net listed with its release slack | worst loaded data net 1.74 ns; the clock leaves 0.203 to 2.575 ns | `mapping.txt`, R62 |
| spares used and left | reported; functions short of reach listed, limits kept | used 7 registers, 6 AND-OR, 6 simple, 2 multiplexers, 3 inverters; left 5, 34, 34, 9, 9 and 12 buffers; short: group (264.1 um), register, AND-OR, simple, multiplexer, inverter | check_spares, R62 |
| LMS suppression at 0.008 period per cycle, `LMS_MIN_SPEED` 7 (ECO 1) | >= 30 dB | 32.7 dB | `model/lms_speed.py` on the vectors of case `lms_speed` (R56; the case regenerates byte-equal under ECO 2, R62) |
| error after slowing to 0.003 and 0.001 with the LMS on (ECO 1) | >= 20 dB under LMS off | 29.3 and 31.9 dB under | `model/lms_speed.py`, R56 |
| cold start from standstill to 0.01 with the LMS on (ECO 1) | never above LMS off | never above, at 8 speeds | `model/lms_speed.py`, R56 |
| spare groups and reach (release 1.3) | no standard cell over 150 um from a group, over 300 um from each function | top 82 groups, 140.8 um and 292.4 um, untouched by ECO 2; the tile's after ECO 2 above | check_spares, R62 |
| decap | every free site the deck allows, with margin | tile 12,076 cells (362 pF), top 25,991 (871 pF) | spare stage, R56; deck R54 |
| tile outline and utilization | 1:1.5, 62% +- 1, die <= 753,000 um2 | 703.68 x 1058.40 um, 744,775 um2, core 62.6% routed | R62 sign-off, eco2 checks |
| top outline and band utilization | about 2:1, <= 4,850,000 um2, 62% +- 1 | 2993.92 x 1612.48 um, 1.86:1, 4,827,636 um2; band 62.6% routed | R62 sign-off, eco2 checks |
| channels between tiles | <= 20 um | 19.68 um | floorplan check, R62 |
| keep-out, pin edges, macro orientation | as specified | floorplan check passes | floorplan check, R62 |
| slice registers in column, not moved | 0 out, 0 moved | 0 of 1,124 out of column, 0 moved | floorplan and slice checks, R62 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.26%, 0.31% in all (0.21% on the chip, R58) | R62 sign-off, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both ECO 2 configurations; the tile's run holds the extra rule sets; the top's whole deck with them has no marker | R62 sign-off, deck run R60 |
| scan chains | every chain shifts | all 11 chains of the routed netlists, the tile's chains 1,198 and 1,208 flops with the 7 new registers | check-scan-tile, check-scan-top, R62 |
| four-state run | no control output unknown after reset | passes on the ECO 2 patched RTL (cases resets and startup) | xcheck, R62 |
| power, workload | | 220.3 mW (each tile 42.9 mW) | R62 sign-off |
| size | about 130,000 cells | 4 x 27,555 + 17,720 synthesized (ECO 2's patched tile); 730 spares and 332 ties added in release 1.3, 24 spares used by ECO 2 in each tile (H = 2) | R62 sign-off |

## Status

Closed for release 1.5: the four mends made in metal only on release 1.4's
top by one scripted stage (`make eco3`: the planner, the edit inside an
incremental route, the final stage); the tests of the mends run on release
1.4's sources, failing on release 1.4's RTL and passing on the mended one
(`make eco3-before`, `make eco3-skew`, the configuration's benches); sign-off
of `track_tile_eco2` and `primula_enc_eco3` and every own check of the
hierarchy (R87); the integration notes' ECO 3 section and `make handoff`'s
third set of views. The record is `runs/r86_eco3.rst`.

The bench takes the locked acknowledge check, which fails a rise of
`reg_ack` at any `clk_reg` edge after a core reset falls until core-ready.
With it the bench passed at all thirteen configurations (`make ci`), and
sign-off's gatesim passed at every one of them (`--only gatesim` in the work
tree with the locked bench for the twelve earlier ones, R87 for
`primula_enc_eco3`).

Weaknesses of release 1.5:
- equivalence and the RTL check compare with `scan_mode` and `scan_en` at 0,
  and no test runs with `scan_mode` high, so the new multiplexers' scan-mode
  inputs (`rst_core_n` into the edge-aligned reset, `rst_reg_n` into
  `core_live`) rest on the scan shift check and on reading the gate list;
- the first mend's gates stand 200 to 930 um from the register port, in the
  spare-poor north-west corner, on `clk_reg` paths with most of 40 ns to
  spare;
- the top keeps 9 spare buffers, 15 multiplexers and 19 inverters, which
  leaves parts of the band over 300 um from those functions and the
  north-west corner over 150 um from any group;
- three spares (`spare_g43_buf_0`, `spare_g43_mux_0`, `spare_g49_buf_0`) are
  left out of the plan after a routing method that the stage no longer uses
  left markers on their tie nets;
- ECO 3 was laid and signed off in the work tree, not on a clean clone, and
  `signoff run --release` of `primula_enc_eco3` was run in the same work
  tree (R88).

Closed for releases 2.1 and 3.1: the four mends in one RTL patch for both
grades (`eco/mends/rtl.patch`) and the same mends on release 1.4's RTL as the
reference of the 155 MHz top's proof; a test for each fault that fails on
release 2.0's RTL and passes on the mended one at both periods (cases
`ack_reset`, `learn_busy` and `held_access`, the reset skew bench, `make
mends-before`, `make mends-skew`); the model's grant and time-out of learning
accesses, under which every earlier case regenerates byte-equal; both tops laid
again from synthesis on the tiles, outlines and pins of releases 2.0 and 3.0
(R78); the 170 MHz top's margins that bring its band from 63.8% to 62.9%;
the 170 MHz top's antenna ECO and clock ECO stages on the routed layout;
sign-off of all four configurations and every own check of both hierarchies
(R82, R84); the interface's reset and contention tables, the integration notes,
the plan and the verification notes. The records are `runs/r78_mends.rst`
and `runs/r79_release_2_1_3_1.rst`.

Weaknesses of releases 2.1 and 3.1:
- `ack_reset` reaches from 1.03 to 2.92 `clk_reg` periods after the
  capture, so the last 3.3 ns before the edge at which `reg_ack` would rise
  is not hit, and it accesses only `OFF_SIN`;
- `held_access` decides 74 of its 258 trials, and no test reaches the mixed
  copy that a spread register-clock reset gave release 2.0;
- the reset skew bench delays the reset to whole modules and to slot
  registers of lane 0 only; correction and port-A writes take address, data
  and write flag from the access registers, which no partition splits, so
  it never sees them split. It runs at 6.45 ns with `scan_mode` low and
  models no metastability;
- the clear of `core_live` by the core reset is a crossing that sign-off
  takes on its reason (scheme `other`); its release during a capture is
  left to the synchronized core-ready. With `scan_mode` high the flag
  follows `rst_reg_n`, so in that test mode an access rests on core-ready
  alone, as in release 2.0;
- the mended model cannot write `live_writes` again (its learning reads
  depend on the landing of the case's `CTRL` write), so `make hs-cases`
  writes it from release 3.0's model;
- the 170 MHz top fills 62.96% of its band with its diodes, just inside the
  bound of 63%; runs that changed its tree stage lost 1.7 to 4 ns at route
  to detours round a crowded spot near lane 1, which stays (R78);
- the antenna ECO stage covers the difference between the router's antenna
  check and sign-off's with a margin of 25%, set from one net (a factor of
  1.23), and adds diodes on 53 nets where one was needed;
- after the clock ECO the crossing skew of the 170 MHz top is 140 ps at
  slow, on tile 0, close to the bound of 150 ps; the stage leaves tile 0's
  entry, since resizing its trim buffer moved it no nearer its trim of
  -15 ps; the flat hold of `adc_cos1[6]` into tile 1 fell to +0.039 ns at
  fast with tile 1's later clock;
- no single clean-clone record of the final commit was run: the layouts of
  the 155 MHz grade and the tiles come from R82 at 3adab6c, and the 170 MHz
  top from R84 in the same clone at 387bd81 (`runs/r79_release_2_1_3_1.rst`);
- `make signoff-all` was not run for releases 2.1 and 3.1.

Closed for release 3.0: the timing breakdown of release 2.0 at 5.88 ns and
the ranking of the measures with their timing and area estimates (R70); the
plan's derivations of the tile's port budgets, the SRAM clock advance, the
clock leaves and the area budgets; the grade's constraints; the case
`live_writes` for HS-01, passed on release 2.0's RTL; both levels laid from
synthesis at 5.88 ns on release 2.0's outlines, pins and macro places (R71
to R73); sign-off of both `_170` configurations with the power goal of
220.3 mW; every own check of the grade's hierarchy (routed floorplan and
utilization, table loop at 13, flat timing in both modes at both corners
with the crossing skew, summed drop, scan shift through all 11 chains,
slices, equivalence with the grade's RTL and with release 2.0's, the
four-state run, the spare check and its broken copies); the review rows
HS-01 to HS-05. The records are `runs/r70_timing_breakdown.rst`,
`runs/r71_grade_170.rst` and `runs/r75_release_3_0.rst`.

Weaknesses of release 3.0:
- the register-paired proof of the grade's routed netlists against release
  2.0's RTL ends in no answer (`make hs-equiv-paired`, a listed miss with its
  row in `signoff/pending`): 28 reference register bits in the tile and 32
  at the top that synthesis drops, the clock gates' latches and the spare
  registers have no partner. The grade's RTL equals release 2.0's file for
  file, and both levels are proved against it in mode replace;
- sign-off's RTL check pairs the 344 register bits of the harmonic
  estimate's and the LMS's two-level arrays neither by name nor by
  behaviour in the netlist of the highest synthesis effort, so they are
  listed under `[[retimed]]` in `track_tile_170.toml`, and what they feed
  rests there on random runs; the equivalence checker proves the routed tile equal to the
  RTL;
- the router's results scatter by some 0.2 ns and 40,000 um2 between
  neighbouring settings (R71), so the grade's settings hold only at four
  threads, where the results repeat exactly; another thread count or any
  change upstream lays a new tile whose margins must be judged again;
- setup closes with 46 ps at the top, on the access registers' paths into
  the table behind their clock gate, whose clocks still come late; the tile
  keeps 170 ps;
- the shift removal of `rst_reg_n` into `u_reset_reg` is +37 ps because the
  grade's `clk_reg` tree puts the synchronizer's clock 47 ps after the port
  registers' mean arrival (75 ps in release 2.0); the flow still does not
  repair that arc, so the margin rests on the tree's shape;
- case `live_writes` cannot see a register that reaches its logic one edge
  late, since a write in traffic may not depend on its landing cycle; it
  sees stale values, and equivalence covers the lag. `COR_ENABLE` is not
  written in traffic, and the case runs as a bench of its own, so a
  release's bars do not count it;
- the grade draws 205 mW, 22 mW over release 2.0, of which about 18 mW is
  the clock's ratio and the rest the stronger clock leaves;
- `make signoff-all` was not run for release 3.0.

Closed for release 2.0: the power breakdown of release 1.4 and the ranking
of the measures (R64); the revision's RTL patch with 18 new clock gates and
its cases `learn_reset` and `gate_enables`; both levels laid again on release
1.4's outlines, pins and macro places with the new clock tree, fresh spares
with full reach and decap; sign-off of both `_lp` configurations with the
power goal of 209.2 mW; every own check of the revision's hierarchy (routed
floorplan and utilization, table loop at 13, flat timing in both modes at
both corners with the crossing skew, summed drop, scan shift through all 11
chains, slices, equivalence with the revision's RTL, equivalence with
release 1.4's RTL at the top, the four-state run, the spare check and its
broken copies); releases 1.1 to 1.4 rebuild byte-equal from the same
checkout. The records are `runs/r64_power_breakdown.rst`,
`runs/r66_release_2_0.rst` and `runs/r68_release_2_0.rst`.

Closed before: the specification and the bit-exact reference model; the RTL of
both levels, frozen at 5df6fc8 for release 1.1, with ECO 1 and ECO 2 as
patches (`eco/eco1/`, `eco/eco2/`); the testbench (eleven locked cases, case
`lms_speed` in ECO 1's patch, case `live_resets` beside them and case
`fault_latch` in ECO 2's patch, every position word and compared read checked
against the model), at 96% line and 94% branch coverage at the top and over
99% and 97% in the tile, with the mutation bars met (release 1.4: top 30 of
30 and 20 of 20 control mutants with the final case, tile 29 of 30 and 20 of
20); both levels placed, clocked, routed and streamed to GDS on their
designed floorplans, ECO 1 laid onto the routed tile, the spares and decap
into both routed levels, and ECO 2 made on the tile's spares in metal only,
without adding, moving, resizing or removing a cell; a whole sign-off that
passes at both ECO 2 configurations, and earlier at the six of releases 1.1
to 1.3 (R52, R56); flat timing of the ECO 2 hierarchy in both modes at both
corners; equivalence of the routed netlists with the RTL, and of each ECO
level's with its patched RTL; the scan shift through all 11 chains with the
new registers in them; `scan_en` timed in shift; the table-loop latency; the
summed static drop; a four-state run in which every control output is known
after reset; the mask list of ECO 2; the top's whole DRC deck with the extra
rule sets on release 1.1 and on release 1.4 (R60, 862 rules, no marker). The records of release 1.4 are
`runs/r59_eco2.rst` and `runs/r61_release_1_4.rst`; `runs/r58_top_ir.rst`
traces the top's static drop.

Weaknesses of release 2.0:
- the tile's equivalence with release 1.4's RTL does not decide directly:
  the equivalence checker leaves 103 to 130 data inputs behind the multipliers
  open after 15 to 27 minutes, because the revision's synthesis built its
  multipliers otherwise than the reference of release 1.4's RTL, and hints
  from the synthesis did not help (`make lp-equiv-14-tile`, a listed miss that fails,
  with its row in `signoff/pending`).
  The tile stands on two proofs that decide: release 1.4's routed tile
  against the revision's RTL, and the revision's routed tile against the
  revision's RTL. Every proof compares registers in mode replace, not paired
  one to one, since paired registers leave the new gates' latches without
  partners;
- hold is repaired as released, with delay cells: the top's hold buffers rose
  from 742 to 1,004, mostly into the data and scan inputs of the gated lane
  registers, whose clocks arrive behind their gates later than those of the
  registers that feed them (0.11 mW in all). No cell was downsized after
  routing, a measure that the breakdown put under 1 mW a tile;
- setup closes with 35 ps in the tile and 47 ps at the top (40 and 66 ps in
  release 1.4), and the top's shift removal of `rst_reg_n` into
  `u_reset_reg` with 9 ps (25 ps), because the `clk_reg` tree's smaller
  cells made it 0.28 ns later; the flow does not repair that arc, since func
  takes the resets as asynchronous inputs (`runs/r66_release_2_0.rst`);
- the clock slew at the registers is 104 ps at the top and 108 ps in the tile
  against sign-off's 150 ps, where release 1.4 had 35 and 38 ps, because the
  leaves are now `buf_2` and `buf_4` with eight registers each;
- case `learn_reset` stops its samples 35 cycles before each reset, so the
  last learning update has reached the SRAM when the reset lands; a reset with
  an update still in flight is not in the case. It and `gate_enables` run as
  benches of their own, so a release's bars do not count them: the mutants
  of `u_wdata_gate`'s `learn_request` term and of `ka[0]` are caught by
  `gate_enables` alone;
- the learning tables still write back every update, though 10,090 of 10,604
  writes in the workload store the word already there; skipping them saves
  at most 3.8 mW in sign-off's figure and would change the SRAM enable
  registers (`runs/r64_power_breakdown.rst`). The lanes' entry words (256
  registers, 1.5 mW) stay on the free clock, as no setting;
- `make signoff-all` was not run for release 2.0.

Weaknesses carried from earlier releases:
- the tile lost 7 ps of setup to the spares of release 1.3
  (`runs/r55_spares.rst`), and ECO 2 moved no worst slack by more than
  0.5 ps (`runs/r59_eco2.rst`);
- in shift, sign-off times `scan_en` against `clk_core` and leaves the
  checks of the 90 scan enables of the `clk_reg` registers out; only flat
  timing times those 90 against `clk_reg`. One attempt to time both clocks
  together in shift passed the crossing search but failed hold by up to
  1.57 ns on the register port's crossings into `clk_core`, paths that the
  shift never uses, so the scheme stayed (R50,
  `runs/r50_scan_en_related.rst`);
- the LMS keeps its suppression at low speed only once software sets
  `LMS_MIN_SPEED`; at its reset value of 0 the function is release 1.1's,
  whose coefficients drift below about 0.004 period per cycle. At setting 7 a
  cold start between 0.004 and 0.0078 period per cycle learns nothing, and a
  shaft held at the gate's threshold after learning ends at 67.8 LSB against
  30.2 LSB at speed (`doc/plan.rst`, Speed gate);
- three mutants survive, each shown in `tb/survivors` to change no port: the
  lost resets of `u_config.cfg_rdata` and `u_harmonic_subtract.slice_x_6` in
  the tile, and of `lms_enable_last` at the top. Case `live_resets` brings a
  core reset while each of them holds its other value and reads back at once
  after it, and all three pass it, because each is overwritten at the first
  edge after a reset; the case runs as a bench of its own, since the
  locked bench already has the twelve runs that sign-off allows, so it does
  not count at a release. Release 1.4's draws left only
  `u_config.cfg_rdata` in the tile; at the top a mutant of the new arming
  in tile 3 survived the first `fault_latch`, which was then extended to
  catch it (`doc/verification.rst`, Mutation check). At a release the bars
  count only the design file's bench, so R63 left the two mutants of
  `fault_seen`'s clear term in the tile and the arming mutant of tile 3 at
  the top, which `fault_latch` catches as a bench of its own (R62), above
  the bars of 85% (`runs/r61_release_1_4.rst`);
- `FAULT_SEEN` follows the track's status one core cycle late, since the
  fault compare had 0.172 ns of setup slack, under ECO 2's load rule of
  0.2 ns; `fault_latch` sees neither that delay nor a fault meeting a clear
  in the same cycle, which rest on the RTL and equivalence; by reasoning a
  lost reset of `fault_armed`, `fault_seen` or the `status_*` registers
  would survive if drawn, as `u_config.cfg_rdata` does;
- in release 1.4, after ECO 2 a tile's spares leave cells beyond the reach
  of 300 um for registers (960 um), AND-OR and simple gates (383 and 386 um),
  multiplexers and inverters (465 and 466 um), and 820 cells over 150 um
  from any group; release 2.0 lays fresh spares with full reach
  (`doc/integration.rst`, ECO 2 and Release 2.0);
- ECO 2's stage holds every other wire fixed; only the 13 clock nets with
  the tree's double-spacing rule keep that spacing to the new wires, and the
  other held nets keep the layer's least spacing, as before;
- decap keeps 0.22 um from signal Metal1, more than the 0.18 um of M1.b that
  R54 found met with decap in every free site, which leaves about 1,200
  sites of a tile (9% of the decap) to plain fill; the route stage's comment
  that decap breaks M1.b is not borne out for decap placed after routing
  (R54), and the route stage stays as released;
- the top's static drop reads 0.26% since the spares, against 0.16%
  before; R58 traced the rise to the drop analysis, which gives a 5 nm
  overlap of a decap cell's and a flop's supply fingers 38 ohm, so the drop
  on the chip is release 1.2's (`runs/r58_top_ir.rst`);
- the top carries 30 spare registers against 12 in a tile, more than its
  share of logic, because its cells stand in long strips (the south margin,
  the band's strip and the channel between the SRAM rows) that the reach of
  300 um sets, not the logic count;
- a four-state run of the startup case reads unknown position words while
  unwritten correction words are looked up, which `doc/interface.rst`
  states; the bench then checks only the control outputs until a reset;
- the tile clock entries of releases 1.1 to 1.4 are trimmed by one buffer
  each, whose 0.11 ns is the smallest step (135 ps of crossing skew in R62);
  release 2.0 sizes its trim buffers on the pin's whole arrival and lands
  within 20 ps of each trim (129 ps);
- the kit's Liberty and the platform's LEF and GDS differ in the area of
  two cells, `sg13g2_a22oi_1` and `sg13g2_sdfrbpq_2`; layout area figures
  come from the LEF (`runs/r39_kit_liberty.rst`);
- the top is 1.86:1, because the row of tiles fixes its width.

## Releases

Releases 2.1 and 3.1 are the two grades of one mended RTL, built by commit
387bd81. Release 2.1 and both tiles were signed off by run R82 (on a clean
clone of 3adab6c, whose layouts 387bd81 leaves as they were) and released by
run R83; the 170 MHz top of release 3.1 was signed off by run R84 at 387bd81
and released by run R85. Their RTL is release 2.0's with `eco/mends/rtl.patch`,
which changes the top alone: `reg_port` (a flag that the core reset clears
at once, and held words without reset), `table_unit` (the time-out for both
tables), and the edge-aligned reset of every register that feeds an SRAM pin
register in the table lanes, `table_unit`, `nonius` and `reg_file`
(`doc/plan.rst`, Reset; `doc/interface.rst`, Resets and the register port
and Contention). Software sees release 2.0's registers, and the interface's
reset and contention tables give the new outcomes. Chip integration sees
release 2.0's and 3.0's pins, outlines and tile views, and new top views;
chain 10 holds 91 registers. Release 2.1 replaces release 2.0, and release
3.1 replaces release 3.0.

Release 1.5 is ECO 3, the same mends made in metal only on release 1.4's
routed top by `make eco3` (`doc/plan.rst`, ECO 3), and it replaces release
1.4 for a chip that holds release 1.3's base layers. Its RTL is release
1.4's with `eco/mends/rtl_14.patch`, and its tiles are release 1.4's. 15
spare cells of the top and the `rst_edge_n` multiplexer carry the first three
mends and the new reset, and the core reset tree's own buffers are regrouped
so that the 1,208 registers that feed the SRAM pin registers take the
edge-aligned reset from a tree of 30 more spares. No cell was added,
removed, moved or resized, and only Metal1 to Metal5 and Via1 to Via4 of the
top change (`doc/integration.rst`, ECO 3). No ECO or metal change of an
earlier release is left unused by it: release 1.5 starts from release 1.4's
layout, which `make eco2` still builds.

Release 3.0 is the 170 MHz grade, built by commit 9a50bbe, signed off by
run R76 at both `_170` configurations and released by run R77. Its RTL is
release 2.0's; its design files carry the grade's clock of 5.88 ns and its
constraints (`constraints/170`), and its patch adds case `live_writes`. Both
levels are laid again from synthesis at the highest effort, with the router
at high effort, leaves from `buf_4` up and the SRAM clocks 1.5 ns ahead, on
release 2.0's outlines, pins, pin order and macro places, with fresh spares
and decap (`doc/plan.rst`, Release 3.0). Chip integration sees the same pins,
new views and a clock of 5.88 ns (`doc/integration.rst`, Release 3.0), and
software sees release 2.0's registers. A chip team that needs the 170 MHz
clock takes release 3.0; one that runs the engine at 155 MHz keeps release
2.0, which draws 22 mW less.

Release 2.0 is the all-layer revision for power, built by commit 6166f06,
signed off by run R68 at both `_lp` configurations and released by run R69.
It carries ECO 1 and ECO 2 in its RTL, adds 18 clock gates, lays both levels
again from synthesis with a clock tree of smaller leaves on release 1.4's
outlines, pins, pin order and macro places, and lays fresh spares and decap
(`doc/plan.rst`, Release 2.0). The workload draws 182.7 mW against 220.3 mW.
Chip integration sees the same pins and new views (`doc/integration.rst`,
Release 2.0), and software sees release 1.4's registers. A chip team that
orders all masks should take release 2.0.

Release 1.4 is ECO 2, built by commit 7b65a7e, signed off by run R62
at both ECO 2 configurations and released by run R63 (`signoff run
--release` at both). It adds `FAULT_SEEN` and `FAULT_LATCH` in bits 2 and 3
of each tile's `TRACK_STATUS`, so that a fault of a few microseconds on one
track is kept until software reads it (`doc/interface.rst`). `make eco2`
makes it on release 1.3's routed tile in metal only: 7 spare registers and
17 spare gates take new connections, 2 read-back and 7 scan pins are cut,
and the changed nets are routed with every other wire held
(`doc/plan.rst`, ECO 2). No cell was added, removed, moved or resized; the
frozen check of `track_tile_eco2` passes with only Metal1 to Metal4 and
Via1 to Via3 changed, 112 nets rerouted and each named; the masks to order
are Metal1, Via1, Metal2, Via2, Metal3, Via3 and Metal4 of the tiles. The
top's netlist and layout are release 1.3's. At reset the block works as
release 1.3, and every locked case gives the same words and reads.
`doc/integration.rst` (ECO 2) gives the software change and the spares used
and left.

Release 1.3 is release 1.2 with spare cells and decap, built by commit
2ddbc48, signed off by run R56 at both spare configurations and released by
run R57 (`signoff run --release` at both). Before tape-out no free site held
a spare, so any fix after the base layers would have needed new base masks.
`make spares` lays spare groups into ECO 1's routed tile and the release top:
each group has its spares and tie cells in free sites near a grid point,
every input tied low and every output open, and the spare registers held in
reset with their clock tied low (`doc/plan.rst`, Spare cells and decap). The
tile holds 40 groups with 127 spares and 55 ties, the top 82 groups with 222
spares and 112 ties, and decap then takes the free sites that no signal
route on Metal1 comes near (12,076 cells in a tile, 25,991 at the top), with
plain fill in the rest. No release cell moved, changed size or went; the
router wired the tie nets and laid 195 nets of the tile and 329 of the top
again around the new cells. `doc/integration.rst` (Spare cells and decap)
says how a metal-only fix uses them.

Release 1.2 is release 1.1 with ECO 1, built by commit 592744a, signed off by
run R52 at all four configurations and released by run R53. ECO 1 adds the
speed gate of the LMS, the field `LMS_MIN_SPEED` in `LMS_CTRL[7:4]`
(`doc/interface.rst`), because with the LMS enabled the coefficients drifted
away whenever the shaft turned slowly (`doc/plan.rst`, Speed gate). At its
reset value the function is exactly release 1.1's. The patch was laid onto
the routed release 1.1 tile by `make eco1`: 71 cells added, 11 removed, none
resized or moved, and 275 nets rerouted (`runs/r51_eco1.rst`).

Release 1.1 is the design of commit b3cfcc9, signed off by run R48 and
released by run R49. Release 1.0 is the design of commit 805f9d2, signed off
by run R37 with the platform's Liberty and released by run R38. The same
checkout still builds releases 1.1 to 1.4: `make` rebuilds their layouts
byte-equal, their configurations sign them off (`make signoff-all`), and each
later release starts from them.

The top's DRC with the kit's extra rule sets ran whole on the top GDS of
R48 (862 rules in 84 minutes, `runs/r45_release.rst`) and on the ECO 2 top
(run R60, 862 rules in 71 minutes with no marker, `runs/r59_eco2.rst`); the release runs leave them out at
the top, as their bars do above 10,000 cells, and the tile's runs hold them.

`make handoff` builds the views for chip integration from the layouts of
both grades, release 2.1's into `build/handoff/155` and release 3.1's into
`build/handoff/170`; `doc/integration.rst` lists the views with their
corners and runs.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the machine's `signoff` command (lock, design, bench, coverage and
mutants at both levels), the flow of both levels through routing with the
floorplan, scan and routed-layout checks and sign-off's early constraint
checks, equivalence of the final netlists with the RTL, the table-loop,
scan-shift and slice checks, and a four-state simulation. For ECO 1 it adds
the patched bench (lock, design and bench of both ECO configurations), the
speed-gate targets, and the tile's ECO stage with its routed check and the
equivalence of its netlist with the patched RTL. For release 1.3 it adds the
spare levels' bench with case `live_resets` (lock, design, bench and
coverage of both spare configurations), the case's regeneration, and the
tile's spare stage with the spare check, its failing broken copies and the
routed floorplan check. For release 1.4 it adds the ECO 2 bench with case
`fault_latch` (lock, design, bench and coverage of both ECO 2
configurations), the tile's ECO 2 stage on the routed spare tile, sign-off's
frozen check of it, the check of its except list against the stage's lists
and the spare check. For release 2.0 it adds the revision's bench with
cases `live_resets`, `fault_latch`, `learn_reset` and `gate_enables` (lock,
design, bench and coverage of both `_lp` configurations), and the revision's
flow of both levels through detailed routing and the ECO stage on release
1.4's outlines and pins, with the router's own check of both routed levels,
the comparison of their outline, pins and macro places with release 1.4's,
and the spare check of the revision's tile. For release 3.0 it adds the
grade's bench with cases `live_resets`, `fault_latch`, `learn_reset`,
`gate_enables` and `live_writes` (lock, design, bench and coverage of both
`_170` configurations), and the grade's flow of both levels through detailed
routing and the ECO stage on release 2.0's outlines and pins, with the
router's own check of both routed levels, the comparison of their outline,
pins and macro places with release 2.0's, and the spare check of the grade's
tile. Both grades' benches carry the mends' cases `ack_reset`,
`learn_busy` and `held_access`, and `make mends-checks` runs the reset skew
bench on the mended RTL and requires every new test to fail on release
2.0's RTL. For release 1.5 it adds the ECO 3 bench with those cases and
`live_resets` and `fault_latch` (lock, design, bench and coverage of
`primula_enc_eco3`), the mends' cases on release 1.4's RTL, which must fail,
and the reset skew bench on its mended RTL. It leaves to `make signoff` the grades' final tops, GDS and views,
ECO 3's layout, sign-off of the `_lp` and `_170` layouts, of release 1.4's
tile and of the ECO 3 top, the regeneration of the cases, and the own checks
of the three hierarchies (routed floorplan, flat timing,
summed drop, scan shift, slices, the router's check of the final layouts,
equivalence with the grades' RTL, with release 1.4's RTL with the mends at
the 155 MHz top, the four-state run and the spare check of the top); and it
leaves to `make signoff-all` the GDS, sign-off and own checks of releases
1.1 to 1.4. `make eco3-checks` holds the ECO 3 hierarchy: its frozen table
against the stage's lists (and a list with one more net, which must fail),
the spares left, the mask list, the routed floorplan, flat timing, summed
drop, scan shift, the router's check, equivalence with the mended RTL, the
four-state run and the mends' tests on release 1.4's sources.
CI took 43 minutes on a clean clone of commit cb03bbd with an empty HOME,
beside four gatesim runs for part of it, and 35 minutes on one of 387bd81. `make signoff` rebuilds every level of releases 1.1 to 1.4 that
the grades and ECO 3 start from, lays releases 2.1, 3.1 and 1.5, and runs the
whole sign-off of the `_lp` and `_170` configurations, `track_tile_eco2` and
`primula_enc_eco3` and the own checks of the three hierarchies; `make
signoff-all` signs off all thirteen configurations; `make handoff` gathers the
views of both grades and of release 1.5 for chip integration
(`doc/integration.rst`).

The project needs the `signoff` command and the synthesis, layout,
simulation and equivalence tools installed on the machine; `tools/README.rst`
gives their versions and which one runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT` and the platform files from `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (the specification), interface, design review, verification, integration notes |
| `rtl/` | SystemVerilog of both levels, as in release 1.1 |
| `eco/` | ECO 1, ECO 2, release 2.0, release 3.0 and the mends of releases 2.1 and 3.1 as patches of the RTL, design files, model and tests, ECO 2's gate list, ECO 3's gate and edge-register lists (`make eco1`, `make eco2`, `make eco3`, `make lp`, `make hs`) |
| `mends.mk` | the mends' own checks: the reset skew bench and the new tests on release 2.0's RTL (`make mends-checks`) |
| `spares.mk` | release 1.3: spare cells and decap on the routed layouts (`make spares`) |
| `eco2.mk` | release 1.4: ECO 2 on the spares in metal only (`make eco2`) |
| `eco3.mk` | release 1.5: ECO 3 in metal only on release 1.4's top, and its own checks (`make eco3`, `make eco3-checks`, `make eco3-before`) |
| `lp.mk`, `lp_checks.mk` | releases 2.0 and 2.1: the 155 MHz grade's layouts from synthesis and its own checks (`make lp`, `make lp-checks`) |
| `hs.mk` | releases 3.0 and 3.1: the 170 MHz grade's layouts from synthesis, its timing breakdown and own checks (`make hs`, `make hs-breakdown`, `make hs-checks`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top testbench, the scan shift bench and the reset skew bench |
| `constraints/` | SDC of each level, both modes; `constraints/170/` those of the 170 MHz grade |
| `flow/` | stage scripts of the physical flow, of the ECOs and of the spares |
| `scripts/` | own checks and small flow scripts |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | the tool include, the synthesis script and tool notes |
