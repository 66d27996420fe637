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

![Placed top: four tiles along the south edge, the SRAM rows and the top's logic in the north band, the fuse keep-out at the north-east corner](doc/primula_enc.png)

The picture shows the placed top of run R22 (made by `scripts/picture.tcl`).

## Targets and results

The block is **not signed off**. Figures name the run that made them; runs
are listed in `runs/runs.csv` with their commits.

| target (specification) | limit | measured | run |
|---|---|---|---|
| core clock, setup at slow with OCV | 6.45 ns, slack >= 0 | tile +0.401 ns, top +0.287 ns at placement, ideal clocks | R22 |
| hold at fast and slow | slack >= 0 | top -0.656 ns at placement, before the clock tree | R22 |
| register clock | 40 ns | constrained; not yet timed after the tree | R22 |
| latency, sample to position word | <= 34 cycles | 29 cycles | bench, workload case |
| throughput | 1,000 words per 1,000 cycles | 1,000 | bench, workload case |
| table loop, observer register to tile correction register | <= 14 cycles | 13 by design | doc/plan.rst |
| tile outline and utilization | 1:1.5, 62% | 702.72 x 1054.62 um, 59.1% placed | R22 |
| top outline and band utilization | about 2:1, 62%, under 5 mm2 | 2990.08 x 1601.14 um (1.87:1, 4.79 mm2), band 58.9% placed | R22 |
| channels between tiles | <= 20 um | 19.68 um | R22 |
| keep-out, pin edges, macro orientation, slice columns | as specified | floorplan check passes; 1,124 slice registers in their columns | R22 |
| static IR drop, tile + top | 1% + 2% | tile 1.96%, top 0.55% at placement, default activity | R22 |
| size | about 130,000 cells | 4 x 27,024 + 17,786 = 125,882 (H = 2) | R22 |

## Status

Closed: the specification and reference model, the RTL of both levels, the
testbench (ten cases, every position word compared with the model) passing
at both levels with 96% line and 92% branch coverage at the top (99% and 93%
in the tile), the mutation bars (top 29 of 30 and 20 of 20 control mutants,
tile 26 of 30 and 20 of 20), and both levels placed on their designed
floorplans with setup met at the slow corner. These figures are from the CI
run of commit 6be8b1a on a clean clone (10.5 minutes).

Open: the clock trees, routing and GDS; sign-off's timing, layout and deck
checks; the tile's static drop at placement (1.96% against 1%). The tile
meets the mutation bar exactly: its four survivors are registers whose lost
reset no test at the ports can show, because the reset synchronizer holds
the core reset over at least two clock edges (`model/README.rst`). Every miss
stands in `signoff/pending` with its figure.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the machine's `signoff` command (lock, design, bench, coverage and
mutants at both levels), then synthesis, floorplan and placement of both
levels with the floorplan and scan check and sign-off's early constraint
checks. `make signoff` rebuilds every level and runs the whole sign-off.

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
| `tb/` | the self-checking top testbench |
| `constraints/` | SDC of each level, both modes |
| `flow/` | stage scripts of the physical flow |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configurations, locked limits and open items |
| `runs/` | the table of runs and the records of runs that decided something |
| `tools/` | the tool include, the synthesis script and tool notes |
