R45 to R49: release 1.1
=======================

R45
---

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
5d97658 with an empty build folder. It rebuilt both levels to GDS (the same
layouts as R44, the GDS files equal byte for byte), and the tile passed its
whole sign-off. The top failed in ``drc``::

    FAIL  drc          3 of 4 items passed, 954 s
            fail rule/NW.b1: 528 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (2548.11, 1385.97) in primula_enc, ...

Every marker was a strip 1.66 um wide inside a correction table, from 73 um
below its top edge up to that edge, on all four tables and on no other SRAM.
The lower SRAM row had moved up by one row since R37 (the tiles are 3.78 um
taller), so the first row left above a correction table, 2.2 um above its
edge, was now flipped, with the cells' N-well at its bottom. The cells' well
then joined the SRAM's own, and the deck took two of the SRAM's wells for
different nets. In R37 the same row was not flipped and no marker was found.

The floorplan now starts the lower SRAM row on an even row (commit b5adb6f),
which puts it back where R37 had it. The rebuilt top (R46, local build) passed
``drc``, ``slack``, ``electrical``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` and flat timing, and its band fell from 62.9% to 62.1%.

R47
---

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit b5adb6f
rebuilt the same layouts as R46 (equal GDS). The tile passed its whole
sign-off with 27 checks. At the top every check passed but ``crossings``,
which failed in shift on two register-port crossings::

    fail synchroniser/u_reg_file.ack_level: in mode shift, u_reg_port.request_level to
        u_reg_file.u_sync_request.first_stage: stage 1 of 2 ... feeds nothing
    fail qualified/u_reg_port.held_write: in mode shift, u_reg_file.access_addr[0] takes
        u_reg_port.held_addr with no select, enable or clock gate that follows from a listed
        synchroniser out of clk_reg

The shift constraints held the ``SCE`` pins of the ``clk_reg`` registers at 1
by case analysis (``runs/r42_closure.rst``), and the crossing search, which
honours case analysis on inner pins, then found the register port's
registers in scan mode. The partial runs of R44 and R46 had not included
``crossings``. The constraints now disable the ``CLK``-to-``SCE`` check arcs
of those registers instead (commit b3cfcc9). On the R46 layout sign-off then
passed ``crossings``, ``slack``, ``constrained``, ``sdc`` and ``exceptions``,
and noted that 90 register inputs are timed in no mode. Flat timing of
``scan_en`` against ``clk_reg`` gave +18.404 ns of setup and +1.366 ns of
hold at slow on those 90.

R48
---

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit b3cfcc9
with an empty build folder rebuilt both levels (the GDS files equal R46's
and R47's) and gave SIGNOFF PASS at both levels, ``track_tile`` with 27 checks
and ``primula_enc`` with 29. Every own check passed: the floorplan checks of
both routed layouts, the table loop, flat timing, the IR sum, the scan shift
through all 11 chains, the slice check and the four-state run. Its figures are
in ``runs/signoff.csv``.

=========================================== ================= =================
figure                                      track_tile        primula_enc
=========================================== ================= =================
setup, func slow                            +0.048 ns         +0.070 ns
hold, func fast                             +0.097 ns         +0.101 ns
setup, shift slow                           +8.922 ns         +3.533 ns
hold, shift fast                            +0.097 ns         +0.025 ns
clock skew / port skew                      0.083 / 0.045 ns  0.166 / 0.123 ns
static drop                                 0.048%            0.161%
power, workload                             42.8 mW           219.7 mW
die                                         703.68 x 1058.40  2993.92 x 1612.48
utilization                                 core 62.1%        band 62.1%
mutants, all / control                      29 of 30 / 20/20  30 of 30 / 20/20
line / branch coverage                      99.3% / 96.4%     96.2% / 93.9%
=========================================== ================= =================

Flat timing of both routed levels (``make checks``):

=================================== =========== =========== =========== ===========
worst slack (ns)                    func slow   func fast   shift slow  shift fast
=================================== =========== =========== =========== ===========
whole design, setup                 +0.048      +2.627      +3.532      +5.424
whole design, hold                  +0.240      +0.097      +0.177      +0.026
top to tile, setup                  +0.864      +2.771      +11.650     +17.688
tile to top, hold                   +0.553      +0.177      +0.553      +0.177
crossing skew (limit 0.150 at slow) 0.142       0.098       0.142       0.098
scan_en to clk_reg, setup / hold    n/a         n/a         +18.4/+1.37 +20.4/+0.52
=================================== =========== =========== =========== ===========

The worst setup path is inside the tiles
(``u_cordic.slice_y_7[25]`` to ``u_cordic.slice_x_8[25]``), where flat
timing and the tile's sign-off both read +0.048 ns. The crossing skew of
0.142 ns is between tile 3's ``u_config.cfg_rdata`` registers and
``u_reg_file.rdata``. Tiles 2 and 3 asked for 0.143 and 0.151 ns of clock
trim and got one buffer of 0.124 ns each (``build/primula_enc/eco.log``).

R49
---

``signoff run --release`` ran at both levels on the layouts of R48, in the
same clone, with its own output folders: ``track_tile`` SIGNOFF PASS with 28
checks, ``primula_enc`` SIGNOFF PASS with 30. The release bars were met: nothing open,
figures within 2% of the record, and the kit's extra DRC rule sets left out
above 10,000 cells.

Hand-off
--------

``make handoff`` in the same clone, with ``HANDOFF_COMMIT=b3cfcc9``, first
stopped in the writer of the hand-off SDC, which did not yet take the queries
of the new shift constraints (``invalid command name "all_registers"``).
With the writer mended (commit e9d54cc) every view was built, and each
hand-off SDC read cleanly in a fresh timer session with the same worst
slacks as sign-off:

================= =========== =========== =========== ===========
file              setup slow  setup fast  hold slow   hold fast
================= =========== =========== =========== ===========
top ``func``      +0.070 ns   +2.619 ns   +0.240 ns   +0.101 ns
top ``shift``     +3.532 ns   +5.424 ns   +0.167 ns   +0.026 ns
tile ``func``     +0.048 ns   +1.877 ns   +0.208 ns   +0.097 ns
tile ``shift``    +8.921 ns   +13.017 ns  +0.208 ns   +0.097 ns
================= =========== =========== =========== ===========

In release 1.0 the top's ``func`` file read +0.042 ns against sign-off's
+0.112 ns. Both now read +0.070 ns, since the flow's parasitics come from
the same extractor as sign-off's (``runs/r41_extraction.rst``).

The whole DRC deck
------------------

The top's DRC had never run with the kit's extra rule sets. It ran whole on
the top GDS of release 1.1 with ``signoff/primula_enc_deck.toml``, which
differs from ``signoff/primula_enc.toml`` only in leaving the extra sets in
and in a patience of 4, as ``signoff run signoff/primula_enc_deck.toml --only
drc``. The run was made on the local build of R46, whose top and tile GDS
equal R48's byte for byte (sha256 ``48d3f417...`` for the top and
``2687050e...`` for the tile), with the tile's own ``drc`` and ``lvs`` of
the same tile GDS passed beforehand::

    PASS  drc          3 of 3 items passed, 5056 s
            note: black boxes, not checked inside: track_tile (passed in build/signoff/track_tile/report.json)
    ran 862 KLayout rules

It took 84 minutes, most of it in the two largest extra sets (``extra0``
and ``extra4``), which ran on one core each. Every rule set but one was
empty. ``extra5`` held one ``M1.d`` marker (Metal1 area under 0.09 um2) at
(61.955, 685.935), which lies inside tile 0, on the Metal1 pad of a Via1 at
the foot of a Metal2 wire in the tile's west margin. Sign-off does not count
markers inside a black box, and the tile's own whole run of all 862 rules
on the same tile GDS found no marker there, where the pad joins a Metal1 wire
of 0.57 um2. The marker was not examined further.

A first whole run on the R37 top GDS, started early, passed in 74 minutes
with every set empty. A run on the R44 GDS was stopped once R45 had shown
the NW.b1 markers.

The release run (R49) leaves the extra sets out, as the release bars do for
a design of over 10,000 cells. The README names the layout on which they last
ran clean.
