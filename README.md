# Primula-ENC

Primula-ENC is the four-track sin/cos interpolation and absolute-position
engine of an industrial encoder ASIC, hardened in IHP SG13G2 at 155 MHz. Each
of its four `track_tile` partitions corrects one track's 14-bit ADC pair,
subtracts adaptively estimated harmonics, computes the angle in a pipelined
CORDIC and tracks angle and velocity with a second-order observer. The top,
`primula_enc`, merges the four tracks into a 32-bit single-turn position
(nonius), keeps a correction and a learning table in SRAM for every track,
and holds the register port on its own 25 MHz clock. One position word leaves
the block every cycle, 29 cycles after its samples.

![Routed top: four tiles along the south edge, the SRAM rows and the top's logic in the north band, the fuse keep-out at the north-east corner](doc/primula_enc.png)

The picture shows the routed top of run R48 (made by `make doc/primula_enc.png`).

## Targets and results

The block is signed off as release 1.1, timed with the kit's own standard-cell
Liberty (revision 0.1.4). `make signoff SIGNOFF_FLAGS=--record` on a clean
clone of commit b3cfcc9, with an empty build folder, rebuilt both levels to
GDS and gave SIGNOFF PASS at both levels, `track_tile` with 27 checks and
`primula_enc` with 29 checks, and every own check passed (run R48,
`runs/r45_release.rst`). Its figures are recorded in `runs/signoff.csv`, and
no item is open. Figures name the run that made them; runs are listed in
`runs/runs.csv` with their commits.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | tile +0.048 ns, top +0.070 ns (tile by its Liberty view) | R48 sign-off |
| hold at fast and slow | slack >= 0 | tile +0.097 ns, top +0.101 ns (func), +0.025 ns (shift) | R48 sign-off |
| scan shift at 25 MHz, `scan_en` timed | slack >= 0 | setup tile +8.92 ns, top +3.53 ns; `scan_en` into the `clk_reg` registers +18.4 ns (flat) | R48 sign-off, check-flat-timing |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.048 ns at slow, hold +0.026 ns at fast (shift) | check-flat-timing, R48 |
| skew, top register to tile register | <= 150 ps at slow | 142 ps at slow, 98 ps at fast | check-flat-timing, R48 |
| latency, sample to position word | <= 34 cycles | 29 cycles | bench, workload case, R48 |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, workload case, R48 |
| table loop, observer register to tile correction register | <= 14 cycles | 13 on every track | check-table-loop, R48 |
| tile outline and utilization | 1:1.5, 62% +- 1, die <= 753,000 um2 | 703.68 x 1058.40 um, 744,775 um2, core 62.1% routed | R48 sign-off, check-routed |
| top outline and band utilization | about 2:1, <= 4,850,000 um2, 62% +- 1 | 2993.92 x 1612.48 um, 1.86:1, 4,827,636 um2; band 62.1% routed | R48 sign-off, check-routed |
| channels between tiles | <= 20 um | 19.68 um | floorplan check, R48 |
| keep-out, pin edges, macro orientation | as specified | floorplan check passes | floorplan check, R48 |
| slice registers in column, not moved | 0 out, 0 moved | 0 of 1,124 out of column, 0 moved | floorplan and slice checks, R48 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.16%, 0.21% in all | R48 sign-off, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both levels; the top's whole deck with the extra rule sets clean, 862 rules in 84 minutes | R48 sign-off, deck run R48 |
| scan chains | every chain shifts | all 11 chains of the routed netlists | check-scan-tile, check-scan-top, R48 |
| four-state run | no control output unknown after reset | passes (cases resets and startup) | xcheck, R48 |
| power, workload | | 219.7 mW (each tile 42.8 mW) | R48 sign-off |
| size | about 130,000 cells | 4 x 27,247 + 17,720 synthesized, 124,262 in all levels after layout, buffers and ties aside (H = 2) | R48 sign-off |

## Status

Closed: the specification and the bit-exact reference model; the RTL of
both levels, frozen at 5df6fc8; the testbench (eleven cases, every position
word compared with the model), locked for release 1.1, at 96% line and 94% branch
coverage at the top, 99% and 96% in the tile, with the mutation bars met
(top 30 of 30 and 20 of 20 control mutants, tile 29 of 30 and 20 of 20); both levels placed, clocked, routed and
streamed to GDS on their designed floorplans; a whole sign-off that passes at
both levels with the kit's cell Liberty; flat timing of both levels in both
modes at both corners, with the tile clock entries trimmed from it;
equivalence of both routed netlists with the RTL; the scan shift through
all 11 chains of the routed netlists; `scan_en` timed in shift; the
table-loop latency; the summed static drop; a four-state run in which every
control output is known after reset; the top's whole DRC deck. The records
of release 1.1 are `runs/r39_kit_liberty.rst` to `runs/r45_release.rst`.

Weaknesses:
- setup closes with 48 ps in the tile and 70 ps at the top, and the top's
  shift hold with 25 ps on `rst_reg_n` into `u_reset_reg`, which the flow
  does not repair, since func takes the resets as asynchronous inputs
  (`runs/r42_closure.rst`);
- in shift, sign-off times `scan_en` against `clk_core` and leaves the
  checks of the 90 scan enables of the `clk_reg` registers out, since the
  locked 6.45 ns bound on crossings cannot hold either launch into the other
  clock's registers with an 18 ns budget; only flat timing times those 90
  against `clk_reg` (`runs/r42_closure.rst`, section scan_en and the register
  clock);
- the LMS removes a second harmonic by 33 dB at 0.008 period per cycle but
  only 3 dB at 0.003, where the observer follows the order-1 error and that
  error grows by 5 dB (`doc/plan.rst`, section LMS);
- one tile mutant survives, a lost reset of `u_config.cfg_rdata` that no
  port of the top can show; a second, the lost reset of
  `u_harmonic_subtract.slice_x_6`, was proved equivalent in R37 and R48 but
  ended unproved as a survivor in R45 (`tb/survivors`);
- a four-state run of the startup case reads unknown position words while
  unwritten correction words are looked up, which `doc/interface.rst`
  states; the bench then checks only the control outputs until a reset;
- the tile clock entries are trimmed by one buffer each, whose 0.11 ns is
  the smallest step, so the tiles sit from 27 ps short of their trims to 34
  ps past them, and the flat crossing skew is 142 ps against its 150 ps limit
  (R48);
- the kit's Liberty and the platform's LEF and GDS differ in the area of
  two cells, `sg13g2_a22oi_1` and `sg13g2_sdfrbpq_2`; layout area figures
  come from the LEF (`runs/r39_kit_liberty.rst`);
- the top is 1.86:1, because the row of tiles fixes its width.

## Release 1.1

Release 1.1 is the design of commit b3cfcc9, signed off by run R48 with
the kit's standard-cell Liberty, revision 0.1.4, at all three corners.
`signoff run --release` then passed at both levels on the same layouts (run
R49). Since release 1.0 the flow reads the kit's Liberty in place of the
platform's copy (0.1.3), whose single-valued pin capacitances had read the
R37 tile 0.34 ns faster (`runs/r39_kit_liberty.rst`); the flow's parasitics
come from the same extractor as sign-off's, which removed a 70 ps gap between
flat timing and sign-off (`runs/r41_extraction.rst`); shift times `scan_en`
(`runs/r40_scan_enable.rst`); the tile repairs setup on its extracted route;
and the top's rows stop short of the keep-out (`runs/r42_closure.rst`). The
RTL and the testbench are unchanged.

Release 1.0 is the design of commit 805f9d2, signed off by run R37 with the
platform's Liberty and released by run R38. Its own commit holds everything
that builds it, and it reads the platform's Liberty there; that rebuild was
not run again for release 1.1.

The top's DRC with the kit's extra rule sets last ran whole and clean on
the top GDS of R48 (862 rules in 84 minutes, `runs/r45_release.rst`); the
release run leaves them out, as its bars do above 10,000 cells.

`make handoff` built the views for chip integration from the layouts of R48
into `build/handoff/`, and every hand-off SDC read cleanly with the same
worst slacks as sign-off (top func setup +0.070 ns at slow).
`doc/integration.rst` lists the views with their corners and runs.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the machine's `signoff` command (lock, design, bench, coverage and
mutants at both levels), the flow of both levels through routing with the
floorplan, scan and routed-layout checks and sign-off's early constraint
checks, equivalence of the final netlists with the RTL, the table-loop,
scan-shift and slice checks, and a four-state simulation. It took 26 minutes
on a clean clone of commit b9c8e0b. `make signoff` rebuilds every level and
runs the whole sign-off and the own checks; `make handoff` gathers the views
for chip integration (`doc/integration.rst`).

The project needs the `signoff` command and the synthesis, layout,
simulation and equivalence tools installed on the machine; `tools/README.rst`
gives their versions and which one runs each step. The IHP SG13G2 kit is read
from `$PDK_ROOT` and the platform files from `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `doc/` | plan (the specification), interface, design review, verification, integration notes |
| `rtl/` | SystemVerilog of both levels |
| `model/` | the bit-exact reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking top testbench and the scan shift bench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | stage scripts of the physical flow |
| `scripts/` | own checks and small flow scripts |
| `signoff/` | sign-off configurations and locked limits |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | the tool include, the synthesis script and tool notes |
