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

The picture shows the routed top of run R32 (made by `make doc/primula_enc.png`).

## Targets and results

Both levels pass the machine's sign-off command whole: `track_tile` (SIGNOFF
PASS, 27 checks, run R31) and `primula_enc` (SIGNOFF PASS, 30 checks, run
R32), on the RTL frozen at commit 5df6fc8. The block is still **not signed
off**, because three of the project's own checks fail: flat timing across
the hierarchy, the skew between top and tile registers, and the routed
band's utilization (below, and in `signoff/pending`). Figures name the run
that made them; runs are listed in `runs/runs.csv` with their commits, and
`runs/signoff.csv` holds the recorded sign-off figures of both levels.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow with 5% OCV | 6.45 ns, slack >= 0 | tile +0.259 ns, top +0.155 ns (tile by its Liberty view) | R31, R32 sign-off |
| hold at fast and slow | slack >= 0 | tile +0.101 ns, top +0.122 ns (func), +0.034 ns (shift) | R31, R32 sign-off |
| scan shift at 25 MHz | slack >= 0 | setup tile +14.4 ns, top +3.58 ns | R31, R32 sign-off |
| flat timing across the hierarchy | slack >= 0 | func setup -0.137 ns at slow (open) | check-flat-timing on de535c0 |
| skew, top register to tile register | <= 150 ps at slow | 886 ps (open) | check-flat-timing on de535c0 |
| latency, sample to position word | <= 34 cycles | 29 cycles | bench, workload case |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, workload case |
| table loop, observer register to tile correction register | <= 14 cycles | 13 on every track | check-table-loop, routed netlists |
| tile outline and utilization | 1:1.5, 62% +- 1 | 702.72 x 1054.62 um, 62.0% routed | R31 sign-off |
| top outline and band utilization | about 2:1, under 5 mm2, 62% +- 1 | 2990.08 x 1601.14 um, 1.87:1, 4.79 mm2; band 65.4% routed (open) | R32, check-routed |
| channels between tiles | <= 20 um | 19.68 um | floorplan check |
| keep-out, pin edges, macro orientation | as specified | floorplan check passes | floorplan check, R32 |
| slice registers in column, not moved | 0 out, 0 moved | 0 of 1,124 out of column, 0 moved | floorplan and slice checks |
| static IR drop | tile 1%, top 2%, 3% in all | tile 0.05%, top 0.13% | R31, R32 sign-off |
| DRC, LVS, antennas, routing | clean | clean at both levels (top without the deck's extra rule sets) | R31, R32 sign-off |
| power, workload | | 214 mW (four tiles 41.5 mW each) | R32 sign-off |
| size | about 130,000 cells | 4 x 27,024 + 17,786 = 125,882 (H = 2) | R22 synthesis |

## Status

Closed: the specification and the bit-exact reference model; the RTL of
both levels, frozen at 5df6fc8; the testbench (ten cases, every position word
compared with the model) at 96% line and 94% branch coverage at the top, 99%
and 96% in the tile, with the mutation bars met (top 29 of 30 and 20 of 20
control mutants, tile 27 of 30 and 20 of 20); both levels placed, clocked,
routed and streamed to GDS on their designed floorplans; a whole sign-off
that passes at both levels; equivalence of both routed netlists with the
RTL; the scan shift through all 11 chains of the routed netlists; the
table-loop latency; the summed static drop.

Open, each with its figure in `signoff/pending`:
- flat timing across the hierarchy reads -0.137 ns of setup at slow, and the
  skew between top and tile registers is 886 ps against 150 ps, because the
  top's tree balances each tile's clock pin against the tile's latest
  registers; sign-off at the top times each tile by its Liberty view and does
  not see these paths;
- flat timing's shift readings (-22 ns) disagree with sign-off, which times
  shift with positive slack at both levels, and are not yet explained;
- the routed top's band holds 65.4% of its free area against 62 +- 1 points,
  because the clock tree, hold buffers and the routed ECO grew its cells by
  more than the outline allowed for.

The top's deck check runs without the kit's extra rule sets, as a release of
over 10,000 cells does, because they ran past 44 minutes on the whole die;
the tile's own whole run checks them on every tile cell.

Weaknesses seen and not yet answered: the tile meets the mutation bar by one
mutant, and its four survivors are registers whose lost reset no test at the
ports can show; the LMS leaves the second harmonic biased because the
observer partly follows the distortion; a four-state run of the startup
case reads unknown words while an unwritten correction word is looked up;
the routed ECO adds 650 to 730 hold buffers where only 6 to 8 endpoints are
under its margin.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the machine's `signoff` command (lock, design, bench, coverage and
mutants at both levels), the flow of both levels through routing with the
floorplan, scan and routed-layout checks and sign-off's early constraint
checks, equivalence of the final netlists with the RTL, the table-loop,
scan-shift and slice checks, and a four-state simulation. It took 18 minutes
on a clean clone of commit 7edb06d. `make signoff` rebuilds every level and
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
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | the tool include, the synthesis script and tool notes |
