# Primula-ENC

Primula-ENC is the four-track sin/cos interpolation and absolute-position
engine of an industrial encoder ASIC, hardened in IHP SG13G2 at 155 MHz. Each
of its four `track_tile` partitions corrects one track's 14-bit ADC pair,
subtracts adaptively estimated harmonics, computes the angle in a pipelined
CORDIC and tracks angle and velocity with a second-order observer. The top,
`primula_enc`, merges the four tracks into a 32-bit single-turn position
(nonius), keeps a correction and a learning table in SRAM for every track,
and holds the register port on its own 25 MHz clock. One position word leaves
the block every cycle, 29 cycles after its samples. Release 1.3 is release
1.2 (release 1.1 with ECO 1, a speed gate on the tiles' LMS) with spare cells
and decap laid into the routed layouts of both levels, so that the next fix
can be made in metal only.

![Routed top: four tiles along the south edge, the SRAM rows and the top's logic in the north band, the fuse keep-out at the north-east corner](doc/primula_enc.png)

The picture shows the routed top of run R48 (made by `make doc/primula_enc.png`),
whose layout ECO 1 kept and release 1.3 fills with spares and decap. The
routed tile with its spare groups and decap is in `doc/track_tile_spares.png`
(`make doc/track_tile_spares.png`).

## Targets and results

The block is signed off as release 1.3, the design after ECO 1 with spare
cells and decap, timed with the kit's own standard-cell Liberty (revision
0.1.4). `make signoff SIGNOFF_FLAGS=--record` on a clean clone of commit
2ddbc48, with an empty build folder and nothing mended in the clone, rebuilt
both levels of release 1.1 to GDS, laid ECO 1 and then the spares onto them,
and signed off both spare configurations (run R56): SIGNOFF PASS at
`track_tile_spares` with 28 checks and at `primula_enc_spares` with 30, and
every own check of the hierarchy with spares passed
(`runs/r56_release_1_3.rst`). `signoff run --release` then passed at both
(run R57). The figures are recorded in `runs/signoff.csv`, and no item is
open. Figures name the run that made them; runs are listed in
`runs/runs.csv` with their commits. `make signoff` runs only the newest
release's configurations; `make signoff-all` runs all six with the own
checks of every hierarchy, and was not run for release 1.3.

| target (specification) | limit | measured, release 1.3 | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | tile +0.040 ns, top +0.066 ns (tile by its Liberty view) | R56 sign-off |
| hold at fast and slow | slack >= 0 | tile +0.097 ns, top +0.101 ns (func), +0.025 ns (shift) | R56 sign-off |
| scan shift at 25 MHz, `scan_en` timed | slack >= 0 | setup tile +8.92 ns, top +3.54 ns; `scan_en` into the `clk_reg` registers +18.4 ns setup and +1.37 ns hold at slow (flat) | R56 sign-off, check-flat-timing |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.040 ns at slow, hold +0.026 ns at fast (shift) | check-flat-timing, R56 |
| skew, top register to tile register | <= 150 ps at slow | 141 ps at slow, 98 ps at fast | check-flat-timing, R56 |
| latency, sample to position word | <= 34 cycles; ECO 1: 29 | 29 cycles on all twelve cases | bench, R56 |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, R56 |
| table loop, observer register to tile correction register | <= 14 cycles; ECO 1: 13 | 13 on every track | check-table-loop, R56 |
| LMS suppression at 0.008 period per cycle, `LMS_MIN_SPEED` 7 (ECO 1) | >= 30 dB | 32.7 dB | `model/lms_speed.py` on the vectors of case `lms_speed`, which the RTL matches word for word (R56) |
| error after slowing to 0.003 and 0.001 with the LMS on (ECO 1) | >= 20 dB under LMS off | 29.3 and 31.9 dB under | `model/lms_speed.py`, R56 |
| cold start from standstill to 0.01 with the LMS on (ECO 1) | never above LMS off | never above, at 8 speeds | `model/lms_speed.py`, R56 |
| spares frozen at the tile | ports, pins, pin order, outline, placement, logic, clock tree | 182 cells added (127 spares, 55 ties), 0 removed, resized or moved, 195 nets rerouted; logic and clock tree kept but for the 12 spare registers | R56 sign-off |
| spares frozen at the top | the same | 334 cells added (222 spares, 112 ties), 0 removed, resized or moved, 329 nets rerouted; logic and clock tree kept but for the 30 spare registers | R56 sign-off |
| spare groups and reach | no standard cell over 150 um from a group, over 300 um from each function | tile 40 groups, 135.9 um and 293.7 um at worst; top 82 groups, 140.8 um and 292.4 um | check_spares, R56 |
| spares against ECO 1 (5 registers, 58 gates, 6 buffers) | at least 1.5 times in each function | tile 12 registers, 103 gates (40 AND-OR, 40 simple, 11 multiplexers, 12 inverters), 12 buffers | check_spares, R56 |
| decap | every free site the deck allows, with margin | tile 12,076 cells (362 pF), top 25,991 (871 pF) | spare stage, R56; deck R54 |
| tile outline and utilization | 1:1.5, 62% +- 1, die <= 753,000 um2 | 703.68 x 1058.40 um, 744,775 um2, core 62.6% routed | R56 sign-off, spare checks |
| top outline and band utilization | about 2:1, <= 4,850,000 um2, 62% +- 1 | 2993.92 x 1612.48 um, 1.86:1, 4,827,636 um2; band 62.6% routed | R56 sign-off, spare checks |
| channels between tiles | <= 20 um | 19.68 um | floorplan check, R56 |
| keep-out, pin edges, macro orientation | as specified | floorplan check passes | floorplan check, R56 |
| slice registers in column, not moved | 0 out, 0 moved | 0 of 1,124 out of column, 0 moved | floorplan and slice checks, R56 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.26%, 0.31% in all | R56 sign-off, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both spare configurations (the main deck; the extra rule sets last ran whole on release 1.1's top) | R56 sign-off, deck run R48 |
| scan chains | every chain shifts | all 11 chains of the routed netlists; the spare registers are on none | check-scan-tile, check-scan-top, R56 |
| four-state run | no control output unknown after reset | passes on the patched RTL (cases resets and startup) | xcheck, R56 |
| power, workload | | 220.0 mW (each tile 42.8 mW) | R56 sign-off |
| size | about 130,000 cells | 4 x 27,265 + 17,720 synthesized; 730 spares and 332 ties added in release 1.3 (H = 2) | R56 sign-off |

## Status

Closed: the specification and the bit-exact reference model; the RTL of
both levels, frozen at 5df6fc8 for release 1.1, with ECO 1 as a patch
(`eco/eco1/`); the testbench (eleven locked cases, case `lms_speed` in
ECO 1's patch and case `live_resets` beside them, every position word
compared with the model), at 96% line and 94% branch coverage at the top and
99% and 96% in the tile, with the mutation bars met (release 1.3: top 30 of
30 and 19 of 20 control mutants, tile 28 of 30 and 20 of 20); both levels
placed, clocked, routed and streamed to GDS on their designed floorplans,
ECO 1 laid onto the routed tile and the spares and decap into both routed
levels without moving a release cell; a whole sign-off that passes at both
spare configurations, and earlier at the four of releases 1.1 and 1.2 (R52);
flat timing of both hierarchies in both modes at both corners; equivalence
of the routed netlists with the RTL, and of the ECO's and the spare levels'
with the patched RTL; the scan shift through all 11 chains; `scan_en` timed
in shift; the table-loop latency; the summed static drop; a four-state run in
which every control output is known after reset; the top's whole DRC deck on
release 1.1. The records of release 1.3 are `runs/r54_decap_deck.rst` to
`runs/r56_release_1_3.rst`.

Weaknesses:
- setup closes with 40 ps in the tile and 66 ps at the top, and the top's
  shift hold with 25 ps on `rst_reg_n` into `u_reset_reg`, which the flow
  does not repair, since func takes the resets as asynchronous inputs
  (`runs/r42_closure.rst`); the tile lost 7 ps of setup to the spares, where
  the router laid about 140 release nets again around the new cells and one
  of them loads the net of the worst path (`runs/r55_spares.rst`);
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
  not count at a release;
- the spare registers have their clock tied low, so the router stage's own
  check (`flow/check_route.tcl`) reports them as unclocked and is not run on
  the spare levels; sign-off's timing checks pass them;
- decap keeps 0.22 um from signal Metal1, more than the 0.18 um of M1.b that
  R54 found met with decap in every free site, which leaves about 1,200
  sites of a tile (9% of the decap) to plain fill; the route stage's comment
  that decap breaks M1.b is not borne out for decap placed after routing
  (R54), and the route stage stays as released;
- the top's static drop rose from 0.16% to 0.26% with the spares, at a
  clock buffer in the register port's corner, while its grid and the power
  of its cells are unchanged; the cause was not found (`runs/r56_release_1_3.rst`);
- the top carries 30 spare registers against 12 in a tile, more than its
  share of logic, because its cells stand in long strips (the south margin,
  the band's strip and the channel between the SRAM rows) that the reach of
  300 um sets, not the logic count;
- a four-state run of the startup case reads unknown position words while
  unwritten correction words are looked up, which `doc/interface.rst`
  states; the bench then checks only the control outputs until a reset;
- the tile clock entries are trimmed by one buffer each, whose 0.11 ns is
  the smallest step, so the flat crossing skew is 141 ps against its
  150 ps limit (R56);
- the kit's Liberty and the platform's LEF and GDS differ in the area of
  two cells, `sg13g2_a22oi_1` and `sg13g2_sdfrbpq_2`; layout area figures
  come from the LEF (`runs/r39_kit_liberty.rst`);
- the top is 1.86:1, because the row of tiles fixes its width.

## Releases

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
checkout still builds releases 1.1 and 1.2: `make` rebuilds their layouts,
their configurations sign them off (`make signoff-all`), and each later
release starts from them.

The top's DRC with the kit's extra rule sets last ran whole and clean on
the top GDS of R48 (862 rules in 84 minutes, `runs/r45_release.rst`); the
release runs leave them out, as their bars do above 10,000 cells.

`make handoff` builds the views for chip integration from the layouts with
spares; `doc/integration.rst` lists the views with their corners and runs.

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
routed floorplan check. It leaves to `make signoff` the ECO top, the spare
top, sign-off of the spare and ECO layouts, and the own checks on those
hierarchies (flat timing, summed drop, scan shift, equivalence of the spare
netlists). It took 31 minutes on a clean clone of commit 2057d29, and 40
minutes on one of 2ddbc48 beside the sign-off run R56.
`make signoff` rebuilds every level, ECO 1 and the spares included, and runs
the whole sign-off of the spare configurations and the own checks of their
hierarchy; `make signoff-all` signs off all six configurations; `make
handoff` gathers the views for chip integration (`doc/integration.rst`).

The project needs the `signoff` command and the synthesis, layout,
simulation and equivalence tools installed on the machine; `tools/README.rst`
gives their versions and which one runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT` and the platform files from `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (the specification), interface, design review, verification, integration notes |
| `rtl/` | SystemVerilog of both levels, as in release 1.1 |
| `eco/` | ECO 1 as patches of the RTL, model and tests (`make eco1`) |
| `spares.mk` | release 1.3: spare cells and decap on the routed layouts (`make spares`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top testbench and the scan shift bench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | stage scripts of the physical flow, of the ECO and of the spares |
| `scripts/` | own checks and small flow scripts |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | the tool include, the synthesis script and tool notes |
