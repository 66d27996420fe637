# Primula-ENC

Primula-ENC is the four-track sin/cos interpolation and absolute-position
engine of an industrial encoder ASIC, hardened in IHP SG13G2 at 155 MHz. Each
of its four `track_tile` partitions corrects one track's 14-bit ADC pair,
subtracts adaptively estimated harmonics, computes the angle in a pipelined
CORDIC and tracks angle and velocity with a second-order observer. The top,
`primula_enc`, merges the four tracks into a 32-bit single-turn position
(nonius), keeps a correction and a learning table in SRAM for every track,
and holds the register port on its own 25 MHz clock. One position word leaves
the block every cycle, 29 cycles after its samples. Release 1.2 is release 1.1
with ECO 1, a speed gate on the tiles' LMS, laid onto the routed layouts.

![Routed top: four tiles along the south edge, the SRAM rows and the top's logic in the north band, the fuse keep-out at the north-east corner](doc/primula_enc.png)

The picture shows the routed top of run R48 (made by `make doc/primula_enc.png`),
whose layout ECO 1 keeps.

## Targets and results

The block is signed off as release 1.2, the design after ECO 1, timed with
the kit's own standard-cell Liberty (revision 0.1.4). `make signoff
SIGNOFF_FLAGS=--record` on a clean clone of commit 65cf5e5, with an empty
build folder, rebuilt both levels of release 1.1 to GDS, laid ECO 1 onto them
and signed off the four configurations (run R52). Three faults that it
found were mended in the same clone: the ECO top's frozen start (9e79d97),
the ECO tile's unfixed slice registers (592744a), and an override by which
the ECO's equivalence check re-synthesized the release tile from the patched
RTL (1b2d578, e533e1c). ECO 1 was then laid again and both ECO configurations
signed off again, and the own checks ran. The result is SIGNOFF PASS at
all four: `track_tile` with 27 checks, `primula_enc` with 29,
`track_tile_eco1` with 28 and `primula_enc_eco1` with 30, and every own check
of both hierarchies passed (`runs/r52_release_1_2.rst`). The figures are recorded
in `runs/signoff.csv`, and no item is open. Figures name the run that made
them; runs are listed in `runs/runs.csv` with their commits.

| target (specification) | limit | measured after ECO 1 | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | tile +0.047 ns, top +0.070 ns (tile by its Liberty view) | R52 sign-off |
| hold at fast and slow | slack >= 0 | tile +0.097 ns, top +0.101 ns (func), +0.025 ns (shift) | R52 sign-off |
| scan shift at 25 MHz, `scan_en` timed | slack >= 0 | setup tile +8.92 ns, top +3.53 ns; `scan_en` into the `clk_reg` registers +18.4 ns setup and +1.37 ns hold at slow (flat) | R52 sign-off, check-flat-timing |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.047 ns at slow, hold +0.026 ns at fast (shift) | check-flat-timing, R52 |
| skew, top register to tile register | <= 150 ps at slow | 141 ps at slow, 98 ps at fast | check-flat-timing, R52 |
| latency, sample to position word | <= 34 cycles; ECO 1: 29 | 29 cycles on all twelve cases | bench, R52 |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, R52 |
| table loop, observer register to tile correction register | <= 14 cycles; ECO 1: 13 | 13 on every track | check-table-loop, R52 |
| LMS suppression at 0.008 period per cycle, `LMS_MIN_SPEED` 7 (ECO 1) | >= 30 dB | 32.7 dB | `model/lms_speed.py`, R52 |
| error after slowing to 0.003 and 0.001 with the LMS on (ECO 1) | >= 20 dB under LMS off | 29.3 and 31.9 dB under | `model/lms_speed.py`, R52 |
| cold start from standstill to 0.01 with the LMS on (ECO 1) | never above LMS off | never above, at 8 speeds | `model/lms_speed.py`, R52 |
| ECO 1 frozen at the tile | ports, pins, pin order, outline, placement | 71 cells added, 11 removed (listed), 0 resized, 0 moved, 275 nets rerouted | R52 sign-off |
| ECO 1 frozen at the top | netlist, placement, pins, outline | netlist and ports unchanged; DEF and netlist byte-equal to release 1.1's | R52 sign-off, eco1-checks |
| tile outline and utilization | 1:1.5, 62% +- 1, die <= 753,000 um2 | 703.68 x 1058.40 um, 744,775 um2, core 62.3% routed | R52 sign-off, check-routed |
| top outline and band utilization | about 2:1, <= 4,850,000 um2, 62% +- 1 | 2993.92 x 1612.48 um, 1.86:1, 4,827,636 um2; band 62.1% routed | R52 sign-off, check-routed |
| channels between tiles | <= 20 um | 19.68 um | floorplan check, R52 |
| keep-out, pin edges, macro orientation | as specified | floorplan check passes | floorplan check, R52 |
| slice registers in column, not moved | 0 out, 0 moved | 0 of 1,124 out of column, 0 moved | floorplan and slice checks, R52 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.16%, 0.21% in all | R52 sign-off, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at all four configurations; the top's whole deck with the extra rule sets clean on release 1.1's top, 862 rules in 84 minutes | R52 sign-off, deck run R48 |
| scan chains | every chain shifts | all 11 chains of the routed netlists, the tile's chain 1 now 1,202 flops | check-scan-tile, check-scan-top, R52 |
| four-state run | no control output unknown after reset | passes on the patched RTL (cases resets and startup) | xcheck, R52 |
| power, workload | | 219.9 mW (each tile 42.8 mW) | R52 sign-off |
| size | about 130,000 cells | 4 x 27,265 + 17,720 synthesized, 124,358 in all levels after layout, buffers and ties aside (H = 2) | R52 sign-off |

## Status

Closed: the specification and the bit-exact reference model; the RTL of
both levels, frozen at 5df6fc8 for release 1.1, with ECO 1 as a patch
(`eco/eco1/`); the testbench (eleven locked cases, and case `lms_speed` in
ECO 1's patch, every position word compared with the model), at 96% line and
94% branch coverage at the top and 99% and 96% in the tile after ECO 1, with
the mutation bars met (ECO 1: top 30 of 30 and 19 of 20 control mutants,
tile 28 of 30 and 20 of 20); both levels placed, clocked, routed and streamed
to GDS on their designed floorplans, and ECO 1 laid onto the routed tile
without moving a release cell; a whole sign-off that passes at all four
configurations; flat timing of both hierarchies in both modes at both
corners; equivalence of the routed netlists with the RTL, and of the ECO's
with the patched RTL; the scan shift through all 11 chains; `scan_en` timed
in shift; the table-loop latency; the summed static drop; a four-state run in
which every control output is known after reset; the top's whole DRC deck on
release 1.1. The records of release 1.2 are `runs/r50_scan_en_related.rst`
to `runs/r52_release_1_2.rst`.

Weaknesses:
- setup closes with 47 ps in the tile and 70 ps at the top, and the top's
  shift hold with 25 ps on `rst_reg_n` into `u_reset_reg`, which the flow
  does not repair, since func takes the resets as asynchronous inputs
  (`runs/r42_closure.rst`);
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
  the tile, and of `lms_enable_last` at the ECO top; sign-off proved the
  last two equivalent in the release runs of R52 but not in the ECO runs;
- sign-off's frozen check refuses a start layout equal to the final one, and
  the ECO top's DEF is byte-equal to release 1.1's, so the check holds only
  its ports and netlist against the release netlist, and `make eco1-checks`
  holds the DEF and netlist byte-equal to the release's;
- a four-state run of the startup case reads unknown position words while
  unwritten correction words are looked up, which `doc/interface.rst`
  states; the bench then checks only the control outputs until a reset;
- the tile clock entries are trimmed by one buffer each, whose 0.11 ns is
  the smallest step, so the flat crossing skew is 141 ps against its
  150 ps limit (R52);
- the kit's Liberty and the platform's LEF and GDS differ in the area of
  two cells, `sg13g2_a22oi_1` and `sg13g2_sdfrbpq_2`; layout area figures
  come from the LEF (`runs/r39_kit_liberty.rst`);
- the top is 1.86:1, because the row of tiles fixes its width.

## Release 1.2

Release 1.2 is release 1.1 with ECO 1, built by commit 592744a and
signed off by run R52 at all four configurations. `signoff run --release`
then passed at both ECO configurations (run R53). ECO 1 adds the speed gate
of the LMS, the field `LMS_MIN_SPEED` in `LMS_CTRL[7:4]` (`doc/interface.rst`),
because with the LMS enabled the coefficients drifted away whenever the shaft
turned slowly and made the position worse than with the LMS off
(`doc/plan.rst`, Speed gate). At its reset value the function is exactly
release 1.1's, and every locked case passes unchanged. The patch is laid onto
the routed release 1.1 tile by `make eco1`: 71 cells added (five registers,
60 gates and six buffers), 11 removed, none resized or moved, and 275 nets
rerouted; the top keeps its release layout and takes the new tile views
(`runs/r51_eco1.rst`).

Release 1.1 is the design of commit b3cfcc9, signed off by run R48 and
released by run R49, and the same checkout still builds it: `make` rebuilds
its layouts, `signoff/track_tile.toml` and `signoff/primula_enc.toml` sign
them off (R52 repeated that, with the same figures), and ECO 1 starts from
them. Release 1.0 is the design of commit 805f9d2, signed off by run R37 with
the platform's Liberty and released by run R38.

The top's DRC with the kit's extra rule sets last ran whole and clean on
the top GDS of R48 (862 rules in 84 minutes, `runs/r45_release.rst`); the
release runs leave them out, as their bars do above 10,000 cells. ECO 1
changes only the tile's GDS inside it, whose own whole deck ran in R52.

`make handoff` builds the views for chip integration from the ECO 1
layouts; `doc/integration.rst` lists the views with their corners and runs,
and which of them ECO 1 changed.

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
equivalence of its netlist with the patched RTL. It leaves to `make signoff`
the ECO top, which only retimes the release top with the new tile views, and
the own checks on the ECO hierarchy. It took 30 minutes on a clean
clone of commit e533e1c. `make signoff` rebuilds every level, ECO 1
included, and runs the whole sign-off and the own checks of both
hierarchies; `make handoff` gathers the views for chip integration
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
| `eco/` | ECO 1 as patches of the RTL, model and tests (`make eco1`) |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top testbench and the scan shift bench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | stage scripts of the physical flow and of the ECO |
| `scripts/` | own checks and small flow scripts |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | the tool include, the synthesis script and tool notes |
