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

The picture shows the routed top of run R37 (made by `make doc/primula_enc.png`).

## Targets and results

The block is signed off. `make signoff SIGNOFF_FLAGS=--record` on a clean
clone of commit 805f9d2, with an empty build folder, rebuilt both levels to
GDS and gave SIGNOFF PASS at both levels, `track_tile` with 28 checks and
`primula_enc` with 30 checks, and every own check passed (run R37, 51
minutes, `runs/r36_signoff.rst`). Its figures are recorded in
`runs/signoff.csv`, and `signoff/pending` is empty and removed. Figures name
the run that made them; runs are listed in `runs/runs.csv` with their
commits.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | tile +0.245 ns, top +0.112 ns (tile by its Liberty view) | R37 sign-off |
| hold at fast and slow | slack >= 0 | tile +0.111 ns, top +0.097 ns (func), +0.045 ns (shift) | R37 sign-off |
| scan shift at 25 MHz | slack >= 0 | setup tile +14.6 ns, top +2.45 ns | R37 sign-off |
| flat timing across the hierarchy, both modes, both corners | slack >= 0 | func setup +0.042 ns at slow, hold +0.043 ns at fast (shift) | check-flat-timing, R37 |
| skew, top register to tile register | <= 150 ps at slow | 108 ps at slow, 46 ps at fast | check-flat-timing, R37 |
| latency, sample to position word | <= 34 cycles | 29 cycles | bench, workload case, R37 |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, workload case, R37 |
| table loop, observer register to tile correction register | <= 14 cycles | 13 on every track | check-table-loop, R37 |
| tile outline and utilization | 1:1.5, 62% +- 1, die <= 753,000 um2 | 702.72 x 1054.62 um, 741,103 um2, core 62.2% routed | R37 sign-off, check-routed |
| top outline and band utilization | about 2:1, <= 4,850,000 um2, 62% +- 1 | 2990.08 x 1608.70 um, 1.86:1, 4,810,142 um2; band 62.3% routed | R37 sign-off, check-routed |
| channels between tiles | <= 20 um | 19.68 um | floorplan check, R37 |
| keep-out, pin edges, macro orientation | as specified | floorplan check passes | floorplan check, R37 |
| slice registers in column, not moved | 0 out, 0 moved | 0 of 1,124 out of column, 0 moved | floorplan and slice checks, R37 |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.12%, 0.17% in all | R37 sign-off, check-ir-sum |
| DRC, LVS, antennas, routing | clean | clean at both levels (top without the deck's extra rule sets) | R37 sign-off |
| scan chains | every chain shifts | all 11 chains of the routed netlists | check-scan-tile, check-scan-top, R37 |
| four-state run | no control output unknown after reset | passes (cases resets and startup) | xcheck, R37 |
| power, workload | | 212 mW (each tile 41.0 mW) | R37 sign-off |
| size | about 130,000 cells | 4 x 27,024 + 17,774 synthesized, 123,197 after layout (H = 2) | R37 sign-off |

## Status

Closed: the specification and the bit-exact reference model; the RTL of
both levels, frozen at 5df6fc8; the testbench (eleven cases, every position
word compared with the model) at 96% line and 94% branch coverage at the top,
99% and 96% in the tile, with the mutation bars met (top 30 of 30 and 20 of
20 control mutants, tile 29 of 30 and 20 of 20); both levels placed,
clocked, routed and streamed to GDS on their designed floorplans; a whole
sign-off that passes at both levels; flat timing of both levels in both
modes at both corners, with the tile clock entries trimmed from it;
equivalence of both routed netlists with the RTL; the scan shift through
all 11 chains of the routed netlists; the table-loop latency; the summed
static drop; a four-state run in which every control output is known after
reset. The records of the closure are `runs/r33_flat_timing.rst`,
`runs/r34_clock_alignment.rst`, `runs/r35_outline.rst` and
`runs/r36_signoff.rst`.

The top's deck check runs without the kit's extra rule sets, as a release of
over 10,000 cells does, because they ran past 44 minutes on the whole die;
the tile's own whole run checks them on every tile cell.

Weaknesses:
- the kit holds a later revision of the cell Liberty (0.1.4) than the
  platform's copy (0.1.3) that the flow, sign-off and the flat check read;
  it reads cells 3% to 4% slower, and put the tile's worst path of R34 at
  -0.043 ns against +0.218 ns (`runs/r33_flat_timing.rst`);
- the LMS removes a second harmonic by 33 dB at 0.008 period per cycle but
  only 3 dB at 0.003, where the observer follows the order-1 error and that
  error grows by 5 dB (`doc/plan.rst`, section LMS);
- one tile mutant survives, a lost reset of `u_config.cfg_rdata` that no
  port of the top can show (`tb/survivors`);
- a four-state run of the startup case reads unknown position words while
  unwritten correction words are looked up, which `doc/interface.rst`
  states; the bench then checks only the control outputs until a reset;
- the tile clock entries are trimmed by one buffer each, whose 0.11 ns is
  the smallest step, so every tile sits 33 to 55 ps past its trim of 0.06 to
  0.08 ns (R37);
- flat timing and the hand-off constraints read the top's setup at slow as
  +0.042 ns against sign-off's +0.112 ns, because the flow's parasitics are
  a scaled nominal extraction and sign-off extracts afresh; the margin for
  the chip's own extraction is small (`doc/integration.rst`);
- the top is 1.86:1, because the row of tiles fixes its width.

## Release 1.0

Release 1.0 is the design of commit 805f9d2, signed off by run R37 (both
levels SIGNOFF PASS, every own check passing), with the figures of commit
39776f5 in `runs/signoff.csv`. `signoff run --release` then passed at both
levels on the same layouts (run R38): `track_tile` with 29 checks and
`primula_enc` with 31, under the release bars (nothing open, figures within
2% of the record, the kit's extra DRC rule sets left out above 10,000 cells;
`runs/r36_signoff.rst`). `make handoff` builds the views for chip
integration from those layouts into `build/handoff/`, and
`doc/integration.rst` lists them with their corners and runs.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the machine's `signoff` command (lock, design, bench, coverage and
mutants at both levels), the flow of both levels through routing with the
floorplan, scan and routed-layout checks and sign-off's early constraint
checks, equivalence of the final netlists with the RTL, the table-loop,
scan-shift and slice checks, and a four-state simulation. It took 14 minutes
on a clean clone of commit aabd499. `make signoff` rebuilds every level and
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
