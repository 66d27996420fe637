Primula-ENC integration notes
=============================

Primula-ENC is delivered as one hard macro, ``primula_enc``, of 2993.92 x
1612.48 um (4.83 mm2, an aspect ratio of 1.86:1, run R48). It contains its
four ``track_tile`` partitions in a row along the south edge, the eight SRAMs
in two rows above them and the top's own logic in the band around the SRAMs.
The chip connects to the ports of ``doc/interface.rst`` (section Top ports)
and to the supply pins, and provides the two clocks, the two resets, the ADC
samples and a register host.

This is release 2.0 (runs R68 and R69), the all-layer revision of release
1.4 for power; section Release 2.0 gives what changes for integration, and
the figures of the other sections are those of the runs that they name.
Release 1.3 (runs R56 and R57) is release 1.2, which is release 1.1
with ECO 1, with spare cells and decap laid into the routed layouts of both
levels (section Spare cells and decap). ECO 1 adds the speed gate of the
tiles' LMS and its field ``LMS_MIN_SPEED`` (``doc/interface.rst``, Tile
registers). The function, ports, pins, outlines and clock trees are release
1.2's, and no cell of release 1.2 moved. The figures of the sections below
Spare cells and decap are those of the runs that they name, most of them
release 1.1's (R48), which ECO 1 and the spares moved only where sections
ECO 1 and Spare cells and decap give new ones. Of the hand-off views, release
1.3 changes the GDS, netlists and parasitics of both levels and the tile's
Liberty views. The tile's LEF, the constraints and the pin positions are
unchanged. Release 1.2 was signed off by R52 (commit 592744a), release 1.1 by
R48 (commit b3cfcc9), and release 1.0 was the layouts of run R37 (commit
805f9d2).

Each figure below names the run that made it. Runs are recorded in
``runs/``, and the sign-off figures of both levels in ``runs/signoff.csv``.

Pins
----

Coordinates are in um from the die's lower left corner and give the centre
of each pin, as the routed top's DEF of run R48 gives them. Signal pins are
0.2 um wide and 0.72 um long across the edge, on Metal2 at the south edge
and on Metal3 at the west edge.

=========================================== ===== ====== ===================================
ports                                       edge  layer  position
=========================================== ===== ====== ===================================
``adc_sin0``, ``adc_cos0``                  south Metal2 x 72.48 to 278.40, under tile 0
``adc_sin1``, ``adc_cos1``                  south Metal2 x 795.84 to 1001.76, under tile 1
``adc_sin2``, ``adc_cos2``                  south Metal2 x 1519.20 to 1725.12, under tile 2
``adc_sin3``, ``adc_cos3``                  south Metal2 x 2242.56 to 2448.48, under tile 3
``adc_valid``                               south Metal2 x 1496.64, channel of tiles 1 and 2
``scan_in[10:0]``                           west  Metal3 y 582.72 to 1114.56
``scan_out[10:0]``                          west  Metal3 y 1104.00 to 1176.00
``pos_valid``, ``pos_position``,            west  Metal3 y 1167.36 to 1260.48
``pos_velocity``, ``pos_status``
``scan_en``, ``scan_mode``                  west  Metal3 y 1170.24, 1173.12
``clk_core``, ``rst_core_n``                west  Metal3 y 1186.92, 1191.12
``reg_addr``, ``reg_rdata``, ``reg_wdata``, west  Metal3 y 1399.68 to 1488.00
``reg_write``, ``reg_req``, ``reg_ack``
``clk_reg``, ``rst_reg_n``                  west  Metal3 y 1512.42, 1516.62
=========================================== ===== ====== ===================================

Each ADC pin stands under the column of the stage-1 register that it feeds
in its tile, so the ADC front end belongs south of the block. Every switching
port has a buffer next to its pin.

Every pin lies inside the die with one end on its edge. The pins that the
floorplan places by hand (the ADC pins, ``adc_valid``, the clocks and the
resets) are centred half their length inside the edge, as the others are.

Fuse keep-out
~~~~~~~~~~~~~

The north-east corner of the core is left to the chip's trim fuse bank. The
area is that of the routed top's DEF of run R48.

================= ============================================= =================================
area              the block keeps out                           left to the chip
================= ============================================= =================================
x 2673.60 to      cells and fill (hard placement blockage),     cells, and routing on every
2973.60,          rows, signal routing on Metal1 to Metal5;     layer, inside the block's ring
y 1291.38 to      the grid's straps stop at its edges
1591.38
================= ============================================= =================================

The supply ring runs outside the core and therefore passes around the
keep-out on the east and north sides. The rows beside the keep-out end
0.96 um short of its west edge (at x 2672.64). With rows up to the edge, the
routing blockage had taken the only track beside the output pin of a flop
placed against it, and the router shorted that net to the cell's supply
(``runs/r40_scan_enable.rst``, section First layout with the kit's files).

Clocks
------

``clk_core`` (6.45 ns, 155 MHz) and ``clk_reg`` (40 ns, 25 MHz) are
asynchronous to each other and enter on the west edge. ``clk_core`` drives
the top's registers, the twelve SRAM clock pins and the clock pin at the
centre of each tile's north edge, below which every tile has a tree of its
own. A clock buffer ahead of each tile pin delays the tile's entry so that
its registers line up with the top's registers that they exchange data
with. ``clk_reg`` drives only the register port.

Port budgets count from the mean arrival of each clock at the block's
registers (section Timing), so the chip's tree must treat each clock pin as a
sink with the insertion delay below, and clock the chip registers that talk to
the block's ports at that arrival. The means are those that the hand-off
constraints of the R48 layouts name in a comment (section Hand-off views).

=========================================== ============ ============ ===============================
insertion delay                             slow         fast         run
=========================================== ============ ============ ===============================
``clk_core`` pin to the top's registers     2.915 ns     1.270 ns     R48, top hand-off SDC
(mean)
``clk_reg`` pin to the register port's      1.012 ns     0.444 ns     R48, top hand-off SDC
registers (mean)
tile clock pin to the tile's registers      1.197 ns     0.505 ns     R48, tile hand-off SDC
(mean)
tile clock pin to the registers behind the  1.16 to      0.51 to      R48,
tile's ports, reset excepted                1.18 ns      0.52 ns      ``track_tile_CORNER_port_clock.txt``
tile clock pin to every tile register       1.15 to      0.50 to      R48, as above
                                            1.24 ns      0.55 ns
=========================================== ============ ============ ===============================

Sign-off's clock check of the same layouts (R48) puts the mean at the port
registers at 2.917 ns (slow) and 1.271 ns (fast) for ``clk_core``, 1.012 ns
and 0.444 ns for ``clk_reg``, and 1.197 ns and 0.505 ns in the tile, within
2 ps of the figures above.

On the routed top of R48, before the ECO, the late arrival at the four tile
pins was 1.80 to 1.88 ns at slow with the 5% derate
(``build/primula_enc/clock_trim.txt``). From the register pairs across each
tile's edge the flow then asked for a later tile entry by 0.077 to 0.151 ns,
and the ECO put one buffer ahead of each pin
(``build/primula_enc/eco.log``). A single buffer is the smallest step, so
tiles 0 and 1 enter 0.034 and 0.001 ns later than asked and tiles 2 and 3
0.019 and 0.027 ns earlier. The flat skew below includes this.

=========== ============ ============ ============ ===============
tile        trim         buffer       pairs        run
=========== ============ ============ ============ ===============
``u_tile0`` +0.077 ns    +0.111 ns    2,752        R48, slow
``u_tile1`` +0.121 ns    +0.122 ns    2,704        R48, slow
``u_tile2`` +0.143 ns    +0.124 ns    2,704        R48, slow
``u_tile3`` +0.151 ns    +0.124 ns    2,704        R48, slow
=========== ============ ============ ============ ===============

The alignment of the tile entries is described in
``runs/r34_clock_alignment.rst`` (section Skew). The SRAM clock pins are
clocked about 0.7 ns ahead of the lane registers for the SRAMs' input hold
(``doc/plan.rst``, section Clocking). No arrival at the SRAM clock pins or at
the tile pins at the fast corner is recorded for the R48 layout.

Skew between a top register and a tile register on one path is judged flat,
with both levels' netlists and parasitics, as the difference of the two
registers' clock arrivals without derates and uncertainty. The figures are
those of ``make check-flat-timing`` on the R48 layout.

============================================ ========= =========== =========== ========================
skew                                         limit     slow        fast        run
============================================ ========= =========== =========== ========================
top register to tile register on one path,   0.15 ns   0.142 ns    0.098 ns    R48, flat, 10,049 pairs
``func``                                     at slow                           at slow
top register to tile register on one path,   0.15 ns   0.142 ns    0.098 ns    R48, flat, 844 pairs at
``shift``                                    at slow                           slow
tile registers, ``clk_core``, spread         none      0.088 ns    0.046 ns    R48, ``track_tile_CORNER_``
                                                                               ``port_clock.txt``
tile registers from their mean, ``func``     0.3 ns    0.045 ns    0.021 ns    R48 sign-off of the tile
top port registers from their mean,          0.5 ns    0.027 ns    0.018 ns    R48 sign-off of the top
``clk_core``, ``func``
top port registers from their mean,          1.2 ns    0.012 ns    0.005 ns    R48 sign-off of the top
``clk_reg``, ``func``
============================================ ========= =========== =========== ========================

In ``func`` the worst pair at both corners is a configuration read register
of tile 3 against the top's register file, which captures its word
(``u_tile3/u_config.cfg_rdata[23]`` and ``u_reg_file.rdata[23]`` at slow, bit
30 at fast), and the tile register is the one clocked earlier. Sign-off gives
a clock skew of 0.082 ns for the tile's tree and 0.166 ns for the top's
(R48), without naming the corner.

Resets
------

Both resets are active low, may be asserted at any time and are released
through a synchronizer of the block's own, so the chip needs no reset
synchronizer for them.

============== ======================== ============ ======================================================
port           synchronizer             domain       release
============== ======================== ============ ======================================================
``rst_core_n`` ``u_reset_core``         ``clk_core`` two ``clk_core`` edges after the port rises; the
               (``reset_sync``)                      flops are fixed above the channel of tiles 1 and 2
                                                     (R17), and an edge-aligned copy from a third flop
                                                     resets the SRAM enable registers and the registers
                                                     that feed the SRAM pin registers
``rst_reg_n``  ``u_reset_reg``          ``clk_reg``  two ``clk_reg`` edges after the port rises
               (``reset_sync``)
============== ======================== ============ ======================================================

In scan mode (``scan_mode`` high) both synchronizers are bypassed and the
reset ports reach the registers directly, as tester inputs, except the SRAM
enable registers, which keep their synchronous reset from the third flop. In
functional mode each reset port is timed as an asynchronous input with a
bound of one core period (6.45 ns) to the synchronizer and no hold check.

Each domain can be reset alone. The outcome is given in ``doc/plan.rst``
(section Reset) and ``doc/interface.rst`` (section Resets and the register
port), and is tested by the ``resets`` case.

=========================== ==============================================================================
reset alone                 outcome
=========================== ==============================================================================
``rst_core_n``              every core register is cleared: the observers start again from the next valid
                            sample, the table entries are invalid, the LMS coefficients are 0 and the
                            configuration returns to its reset values. ``pos_valid`` and the position
                            outputs read 0 in the cycle after each reset cycle, samples are dropped until
                            core-ready rises (``doc/interface.rst``, section Top ports), and register
                            accesses wait for core-ready. An access that the reset meets before the
                            ``clk_reg`` edge at which ``reg_ack`` would rise is carried out again
                            afterwards, and ``reg_ack`` rises only with its result. The SRAM contents, and so the
                            correction and learning tables, survive.
``rst_reg_n``               only the ``clk_reg`` side of the register port returns to idle, and its held
                            access keeps its value. The datapath runs on and the position words continue.
                            The core completes an access that it has taken, except a table access still
                            waiting for a free SRAM cycle, which is dropped as for a withdrawn request.
                            The acknowledgement is dropped, and the next request starts once the core's
                            acknowledgement has fallen. A request still high when ``rst_reg_n`` rises is
                            taken as a new one, so an access under way may be carried out twice.
=========================== ==============================================================================

Scan
----

Each chain stays in one clock domain. In scan shift both clocks run at 40 ns
with ``scan_en`` and ``scan_mode`` high, the resets come straight from the
reset ports, and ``scan_en`` opens every clock gate. Lengths are those of the
layouts' ``scan_chains.txt`` (``build/track_tile`` and ``build/primula_enc``)
of R48, and the scan shift through every chain of the routed netlists passes
(``check-scan-tile`` and ``check-scan-top`` of R48).

========== ========================== ============ ======= ===========================================
chain      ports                      clock        flops   registers
========== ========================== ============ ======= ===========================================
0 to 7     ``scan_in[k]``,            ``clk_core`` 1,197   the tiles: tile t holds chains 2t and
           ``scan_out[k]``                         each    2t + 1 (its own chains 0 and 1)
8, 9       ``scan_in[8]``, ``[9]``,   ``clk_core`` 2,037   the top's ``clk_core`` registers
           ``scan_out[8]``, ``[9]``                each
10         ``scan_in[10]``,           ``clk_reg``  91      the register port's ``clk_reg`` registers
           ``scan_out[10]``                        (90 up  (``core_live`` from release 2.1)
                                                   to 2.0)
========== ========================== ============ ======= ===========================================

The tester switches ``scan_en`` between shift and capture under the 40 ns
shift clock. Shift mode therefore no longer holds it at 1 but times it from
its port budget of 18 ns (section Timing), 24 ns at each tile's pin, to
every scan flop and clock gate on ``clk_core`` at both levels. The scan
enables of the 91 ``clk_reg`` registers are timed against ``clk_reg`` by
flat timing alone. A launch on either clock into the other clock's registers
is a crossing, which the 6.45 ns bound on crossings cannot hold with an 18 ns
budget, so sign-off leaves those 91 checks out.

=============================== ============ ============ ============ ======= ==========================
``scan_en`` to                  clock        setup, slow  hold, fast   ends    run
=============================== ============ ============ ============ ======= ==========================
scan flops and clock gates of   ``clk_core`` +8.922 ns    +0.253 ns    2,395   R48 sign-off of the tile
the tile, from its pin
the top's scan flops, clock     ``clk_core`` +11.658 ns   +0.340 ns    4,082   R48 sign-off of the top
gates and tile pins
the register port's scan flops  ``clk_reg``  +18.404 ns   +0.523 ns    90      R48 flat, mode
                                                                               ``shift_reg``
=============================== ============ ============ ============ ======= ==========================

Supply
------

The block has one supply, ``VDD`` and ``VSS`` (1.2 V nominal; 1.08 V at the
slow and 1.32 V at the fast corner). Both are pins on TopMetal1 and TopMetal2.

======================== ============================================================================
layer                    content
======================== ============================================================================
TopMetal1, TopMetal2     ring of 5 um per net, 2 um apart, around the core, and straps of 6 um at a
                         pitch of 75.6 um over the whole die (TopMetal1 vertical, TopMetal2
                         horizontal), joined to the ring; these are the block's supply pins
Metal5                   straps in the band and across the SRAMs' Metal4 supply pins; each tile's
                         Metal5 straps are its supply pins, reached from TopMetal1 by TopVia1
Metal4                   a strap pair in each channel and side margin, and straps under the TopMetal1
                         straps in the band
Metal1                   rails of every row
======================== ============================================================================

The chip's grid connects to the ring or to the straps. Signals of the block
are routed on Metal1 to Metal5, and TopMetal1 and TopMetal2 carry its grid,
so the chip must not route over the block on any layer outside the fuse
keep-out.

The static drop limit of 3% of the supply is shared as 1% inside each tile
and 2% in the top, since the drops add.

==================== ============== ==================================== ====================
part                 limit          static drop at the workload           run
==================== ============== ==================================== ====================
tile                 1%             0.043% VDD (0.51 mV), 0.048% VSS     R48 sign-off
top                  2%             0.161% VDD (1.93 mV), 0.109% VSS     R48 sign-off
                                    (estimate)
==================== ============== ==================================== ====================

Both figures are taken at the typical corner with the workload's power,
which is 219.7 mW in all, with 42.76 mW for each tile (R48).

Timing
------

Both levels are timed in two modes, ``func`` and ``shift``. Setup binds at
the slow corner and hold at the fast one, and the typical corner gives the
power and the static drop.

======== ======================== ==================== ======================== ===============================
corner   cells (kit, 0.1.4)       SRAMs (kit)          tile view                parasitics
======== ======================== ==================== ======================== ===============================
slow     slow_1p08V_125C          slow_1p08V_125C      ``track_tile_slow.lib``  maximum: capacitance x 1.12
fast     fast_1p32V_m40C          fast_1p32V_m55C      ``track_tile_fast.lib``  minimum: capacitance x 0.88
typical  typ_1p20V_25C            typ_1p20V_25C        ``track_tile_typ.lib``   nominal
======== ======================== ==================== ======================== ===============================

The standard cells are timed with the kit's own Liberty, revision 0.1.4
(``sg13g2_stdcell_<corner>.lib`` under
``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``), in the flow, the
tile's views, flat timing, the hand-off SDC check and sign-off, which reads
them through the ``[[corner]]`` entries of ``signoff/corners.toml``. Release
1.0 was timed with the flow platform's copy, revision 0.1.3, whose
single-valued pin capacitances read the R37 tile 0.34 ns faster at slow
(``runs/r39_kit_liberty.rst``). The SRAM views are the kit's own
(``RM_IHPSG13_1P_256x32_c2_bm_bist`` for correction and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` for learning tables).

Parasitics are extracted by OpenROAD's extractor with the kit's rules
(``IHP_rcx_patterns.rules``) and the technology LEF's via resistances, in the
flow the same way as in sign-off, and both scale the nominal capacitance for
the slow and fast files (``runs/r41_extraction.rst``). The nominal files of
both R48 levels equal sign-off's but for their date line.

Every clock has an uncertainty of 0.2 ns for setup and 0.05 ns for hold,
every cell and net a derate of 5% early and late, every input a
``sg13g2_buf_4`` driver and every output a 20 fF load.

Port budgets are in ns after the mean arrival of the port's clock at the
block's registers: an input may arrive at most the maximum and at least the
minimum after it, and an output is required the maximum before the next edge
of that arrival. The limits come from ``signoff/primula_enc.limits.toml`` and
the values from ``constraints/primula_enc.sdc``.

======================================= ============ =================== ===================
ports                                   clock        func max / min      shift max / min
======================================= ============ =================== ===================
``adc_valid``, ``adc_sin*``,            ``clk_core`` in 2.6 / 0.0        in 18.0 / 0.0
``adc_cos*``
``pos_*``                               ``clk_core`` out 3.2 / 0.0       out 18.0 / 0.0
``reg_req``, ``reg_write``,             ``clk_reg``  in 18.0 / 0.0       in 18.0 / 0.0
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``              ``clk_reg``  out 18.0 / 0.0      out 18.0 / 0.0
``scan_mode``, ``scan_in[9:0]``         ``clk_core`` in 2.0 / 0.0        in 18.0 / 0.0
``scan_en``                             ``clk_core`` held at 0           in 18.0 / 0.0
``scan_out[9:0]``                       ``clk_core`` out 2.0 / 0.0       out 18.0 / 0.0
``scan_in[10]``, ``scan_out[10]``       ``clk_reg``  2.0 / 0.0           18.0 / 0.0
``rst_core_n``, ``rst_reg_n``           own clock    at most 6.45 to the in 18.0 / 0.0
                                                     synchronizer
======================================= ============ =================== ===================

In ``func`` ``clk_core`` has a period of 6.45 ns and ``clk_reg`` of 40 ns, and
``scan_en`` and ``scan_mode`` are held at 0. In ``shift`` both clocks run at
40 ns and ``scan_mode`` is held at 1. ``scan_en`` is timed there against
``clk_core`` into every ``clk_core`` scan flop and clock gate of both levels,
and the ``CLK``-to-``SCE`` check arcs of the 91 ``clk_reg`` registers are
disabled. So are the paths from ``clk_core`` into the reset pins of
``clk_reg`` registers, which leaves out only the clear of ``core_live`` by
``rst_core_n``, since the tester releases that port against ``clk_core``.
Flat timing times ``scan_en`` into those 91 registers against ``clk_reg`` in
sessions of its own (mode ``shift_reg``, selected by
``SCAN_EN_CLOCK``). The paths between the two clocks are bounded to 6.45 ns
with no hold check in both modes. The tile's own port budgets are derived in
``flow/README.rst`` (section Tile port budgets).

Sign-off of the R48 layouts gives these worst slacks, with hold including
removal. The top's worst paths are ``u_reg_file.access_wdata[15]`` to
``u_table.u_lane3.write_data[15]`` in ``func`` setup, the learning SRAMs'
data inputs in ``func`` hold, ``u_reg_port.held_write`` to
``u_reg_file.access_write`` in ``shift`` setup (a crossing under the 6.45 ns
bound) and ``rst_reg_n`` at its synchronizer in ``shift`` removal. The tile's
setup binds in the CORDIC (``u_cordic.slice_y_7[25]`` to
``u_cordic.slice_x_8[25]``) in ``func`` and on ``scan_en`` in ``shift``.

=============== ============= ============= ============= =============
level           func setup    func hold     shift setup   shift hold
                (slow)        (fast)        (slow)        (fast)
=============== ============= ============= ============= =============
``track_tile``  +0.048 ns     +0.097 ns     +8.922 ns     +0.097 ns
``primula_enc`` +0.070 ns     +0.101 ns     +3.532 ns     +0.025 ns
=============== ============= ============= ============= =============

ECO 1
-----

ECO 1 adds five registers to each tile (``LMS_MIN_SPEED`` and
``below_min_speed``), 60 gates and six buffers, on existing clock leaves of
``clk_core`` and in the tile's scan chain 1, which grows from 1,197 to 1,202
flops, and with it the top's chains 1, 3, 5 and 7. The
tile's ports, pins and outline are those of release 1.1. The figures that it
moves are these, from sign-off of the tile and the own checks of each
hierarchy.

============================================== =========== ===========
figure                                         release 1.1 ECO 1
                                               (R48)       (R52)
============================================== =========== ===========
tile setup, slow                               +0.048 ns   +0.047 ns
tile hold, fast                                +0.097 ns   +0.097 ns
flat ``func`` setup, slow                      +0.048 ns   +0.047 ns
flat ``shift`` hold, fast                      +0.026 ns   +0.026 ns
crossing skew, top to tile register, slow      0.142 ns    0.141 ns
crossing skew, fast                            0.098 ns    0.098 ns
``scan_en`` into the ``clk_reg`` registers,    +18.40 ns   +18.40 ns
setup at slow (flat)
tile clock pin to the registers behind the     1.15 to     1.16 to
tile's ports, slow                             1.24 ns     1.24 ns
tile cells after layout, fill aside            33,610      33,670
tile core utilization                          62.1%       62.3%
power of one tile, workload                    42.76 mW    42.81 mW
power of the block, workload                   219.7 mW    219.9 mW
============================================== =========== ===========

Every tile port's clock arrival moved by at most 4 ps at slow and 1.3 ps at
fast, so the top's tile clock entries, which were trimmed against release
1.1's tile, stand as they are. The top's checkpoint, netlist, parasitics and
constraints are unchanged, and its sign-off figures with the new tile views
equal release 1.1's (R52, ``primula_enc_eco1``).

With ``LMS_MIN_SPEED`` at its reset value of 0 the block behaves exactly as
release 1.1. Software that wants the LMS to keep its coefficients at low
speed sets the field, for example to 7 (``doc/plan.rst``, Speed gate).

Spare cells and decap
---------------------

Release 1.3 adds spare cells, their tie cells and decap cells to the routed
layouts of release 1.2 at both levels (``doc/plan.rst``, Spare cells and
decap). No cell of release 1.2 moved, changed size or went, and the
function, ports, pins, outline and clock trees are release 1.2's. The
spares are there so that a later fix can be made in metal and vias alone.

======================= ============================== ==============================
figure                  ``track_tile``                 ``primula_enc``
======================= ============================== ==============================
spare groups            40, one in each cell of a      82, one in each cell of a
                        5 x 8 grid of 139.2 x 131.4 um 21 x 12 grid of 140.6 x
                                                       130.7 um that holds top cells
registers (``reg``)     12                             30
AND-OR gates (``cplx``) 40                             28
simple gates            40                             82
multiplexers (``mux``)  11                             27
``sg13g2_inv_4``        12                             28
``sg13g2_buf_4``        12                             27
tie cells               55                             112
farthest standard cell  135.9 um                       140.8 um
from a spare
farthest from each      293.7 um (``reg``)             292.4 um (``cplx``)
function, worst
spare area (with ties)  1,980 um2 (2,379 um2)          4,015 um2 (4,828 um2)
decap cells             8,320 ``decap_8``, 3,756       23,076 ``decap_8``, 2,915
                        ``decap_4``: 362 pF            ``decap_4``: 871 pF
======================= ============================== ==============================

Each tile holds its own 40 groups, so the block holds 242 groups in all.

Names. A spare is ``spare_gNN_FUNCTION_K`` and a tie cell
``spare_gNN_tie_K``, which drives the net ``spare_gNN_tie_K_net``, where NN
is the group and K counts within it. In the top's netlist a tile's spares
are ``u_tileT/spare_gNN_...``. The final DEF of each level gives every
spare's place, and ``scripts/check_spares.py`` prints each group's centre and
the count by function.

Connection. Every spare input is on a tie-low net of its own group, with at
most eight inputs on a tie net. Every spare output is open. A spare register
(``sg13g2_sdfrbpq_1``) has its clock, data, scan data, scan enable and reset
tied low, so it is held in reset, loads no clock leaf and is on no scan
chain. Spares and ties are placed fixed, and decap is placed like fill.

A fix made in metal only uses them as follows:

1. Map the changed logic onto the spares' functions (an AND or OR from a
   NAND or NOR and an inverter, an XOR from a multiplexer and an inverter)
   and take for each cell the nearest spare of its function, which lies
   within 300 um of any standard cell.
2. Take each used input off its tie net and onto the logic's net, and
   connect the output. A tie cell whose net loses all its loads stays.
3. For a spare register, connect ``RESET_B`` to the level's core reset,
   ``CLK`` to a ``clk_core`` leaf with room under the fanout limit of 8 (or
   to a spare ``sg13g2_buf_4`` driven from a leaf), ``SCE`` to ``scan_en``,
   and ``SCD`` and ``Q`` into the nearest chain. The chain and the scan
   check's chain list grow by one flop.
4. Route the changed nets with every cell, decap and fill in place, and
   hold the result with sign-off's ``frozen`` check keeping
   ``base_layers``.

Decap. Decap stands in every free site where no signal route on Metal1
comes within 0.22 um of its outline (run R54, ``runs/r54_decap_deck.rst``),
and plain fill in the rest. The decap of a tile holds 362 pF against the
192 pF that a tile switches as an equivalent capacitance at the workload,
and the top's 871 pF against the 218 pF of its own logic.

The figures that the spares moved, from sign-off and the own checks of each
hierarchy:

============================================== =========== ===========
figure                                         release 1.2 release 1.3
                                               (R52)       (R56)
============================================== =========== ===========
tile setup, slow                               +0.047 ns   +0.040 ns
tile hold, fast                                +0.097 ns   +0.097 ns
top setup, slow                                +0.070 ns   +0.066 ns
top hold, fast (``shift``)                     +0.025 ns   +0.025 ns
flat ``func`` setup, slow                      +0.047 ns   +0.040 ns
flat ``shift`` hold, fast                      +0.026 ns   +0.026 ns
crossing skew, top to tile register, slow      0.141 ns    0.141 ns
tile core utilization                          62.3%       62.6%
top band utilization                           62.1%       62.6%
power of one tile, workload                    42.81 mW    42.82 mW
power of the block, workload                   219.9 mW    220.0 mW
============================================== =========== ===========

The tile's worst setup path is now ``u_config.off_sin[1]`` to
``u_conditioning.slice_y_2[7]``, which lost 9 ps to a rerouted neighbour of
its net ``_22137_`` (``runs/r55_spares.rst``). Of the hand-off views, release
1.3 changes every one of both levels: the GDS, netlists, parasitics and the
tile's Liberty views. The tile's LEF, the pins and the constraints are
unchanged.

ECO 2
-----

Release 1.4 is ECO 2, made in metal only on release 1.3's spare cells
(``doc/plan.rst``, ECO 2). It latches each track's fault in its tile as
``FAULT_SEEN`` and ``FAULT_LATCH`` in bits 2 and 3 of ``TRACK_STATUS``
(``doc/interface.rst``). No cell of release 1.3 was added, removed, moved or
resized, and the tile's ports, pins, outline and every layer below Metal1
are release 1.3's. The top's netlist and layout are release 1.3's, byte for
byte; it takes the new tile views and GDS.

Software change. Both bits reset to 0, and at 0 the block reads and works
exactly as release 1.3. Software that wants to see short faults:

1. Writes 0x08 to ``TRACK_STATUS`` of each track (``FAULT_LATCH`` = 1). The
   flag arms once the track has settled, so the fault that the magnitude
   reference shows after a reset or before lock sets nothing.
2. Reads the four ``TRACK_STATUS`` words when it polls. Bit 2 set means the
   track was in fault in some core cycle since the last clear, even where
   bit 1 reads 0 by then.
3. Clears with 0x0C, or by writing back the word it read (bit 3 at 1). A
   write of 0x04 clears the flag and turns latching off, and a write with
   bit 3 at 0 always turns it off.
4. Writes 0x08 again after a core reset, which clears the enable, the
   arming and the flag. A register-clock reset alone leaves them.

The position word's fault bit (the OR of the four tracks) is unchanged. The
flag follows the track's status one core cycle late, and a fault that meets
a clear in the same cycle leaves the flag set.

Mask list. ``scripts/mask_list.py`` compares release 1.3's tile GDS with
ECO 2's layer by layer (KLayout XOR) and fails when any layer below Metal1
differs. The changed layers, and so the masks to order, are Metal1, Via1,
Metal2, Via2, Metal3, Via3 and Metal4. Metal5, the top metals, the pins and
texts, and Activ, GatPoly, Cont, pSD and NWell are unchanged. Since the top's
own layout is release 1.3's, the block's mask set changes on the same seven
layers, inside the four tiles only.

Spares used and left, in each tile:

============ ======== ======= =========== ====================================
function     release  used by left after  farthest standard cell after ECO 2
             1.3      ECO 2   ECO 2       (the reach of 300 um)
============ ======== ======= =========== ====================================
``reg``      12       7       5           960.0 um, short; the five lie in the
                                          lower 300 um of the core
``cplx``     40       6       34          382.5 um, short (128 cells)
``simple``   40       6       34          386.0 um, short (146 cells)
``mux``      11       2       9           464.5 um, short (3,492 cells)
``inv``      12       3       9           466.2 um, short (4,004 cells)
``buf``      12       0       12          273.8 um
tie cells    55       0       55
============ ======== ======= =========== ====================================

Any group lies within 264.1 um of every standard cell (150 um before; 820
cells are now farther). The top's 82 groups and 222 spares are untouched.
Where a later fix needs a function that is now short of reach, it takes a
farther spare and a longer wire; the limits of the spare check stay as
release 1.3 set them, and the check lists the functions short.

The figures that ECO 2 moved, from sign-off of the tile (run R59) and the top
(R59), against release 1.3 (R56):

============================================== =========== ===========
figure                                         release 1.3 ECO 2
                                               (R56)       (R59)
============================================== =========== ===========
tile setup, slow                               +0.040 ns   +0.040 ns
tile hold, fast                                +0.097 ns   +0.098 ns
top setup, slow                                +0.066 ns   +0.066 ns
top hold, fast (``shift``)                     +0.025 ns   +0.025 ns
power of one tile, workload                    42.82 mW    42.89 mW
power of the block, workload                   220.0 mW    220.3 mW
nets laid again in the tile                    195         112
============================================== =========== ===========

Release 2.0
-----------

Release 2.0 is the all-layer revision of release 1.4 for power
(``doc/plan.rst``, Release 2.0). Its function is release 1.4's, with ECO 1
and ECO 2 in the RTL, and its registers read and write as in
``doc/interface.rst``, so software does not change. Both levels were laid
again from synthesis, and every mask changes.

What changes for integration. Nothing at the pins: the block's and the
tile's ports, pin positions, layers, pin order and outlines are release
1.4's, and the top's SRAMs and tiles stand where they stood, as sign-off's
frozen check and ``make lp-floorplan`` show (run R68). The views are new:
GDS, netlists, parasitics, the tile's Liberty views and LEF, and the
hand-off constraints, which name the new mean clock arrivals. The clock
insertion delays moved with the new tree:

============================================ =========== =========== ======
insertion delay, slow (sign-off)             release 1.4 release 2.0 run
============================================ =========== =========== ======
``clk_core`` pin to the top's registers      2.917 ns    3.140 ns    R68
(mean)
``clk_reg`` pin to the register port's       1.012 ns    1.307 ns    R68
registers (mean)
tile clock pin to the tile's registers       1.203 ns    1.223 ns    R68
(mean)
============================================ =========== =========== ======

The tile entries are trimmed again for the new tile (+0.158, +0.101, +0.159
and +0.149 ns on tiles 0 to 3, each a single buffer sized to the trim), and
the flat crossing skew is 129 ps at slow and 91 ps at fast against the limit
of 150 ps. The clock slew at the registers is 104 ps at the top and 108 ps in
the tile (sign-off's limit 150 ps), against 35 and 38 ps in release 1.4.

Power by level, on the locked workload at 6.45 ns, typical corner (sign-off,
R68):

======================================= =========== ===========
power                                   release 1.4 release 2.0
======================================= =========== ===========
one tile                                42.89 mW    35.91 mW
the top's own cells                     44.91 mW    35.16 mW
the SRAMs                               3.84 mW     3.84 mW
the block                               220.31 mW   182.66 mW
======================================= =========== ===========

Clock gates and their test enable. Each of the 26 clock gates is an
``sg13g2_slgcp_1`` (a latch-based gate with a test enable) inside the
``clock_gate`` wrapper, whose test enable is the block's ``scan_en``. In
shift (``scan_en`` at 1) every gate is open, so every chain shifts through
its gated registers at every edge, and the scan shift check passes on all 11
chains. In func each gate opens only in the cycles in which a register of its
group loads. Each tile has three gates (the configuration words, ``HCOEF``
and the LMS), and the top has 14 (the access registers, the settings, and
in each lane the write data, the learning read data and the learning gate).
The chip's ATPG must hold ``scan_en`` at 1 for shift and may hold it at 0
for capture, where the gates follow their enables.

Spares and decap. Fresh spares lie in both routed levels by release 1.3's
stage and plan, and every standard cell has each function within 300 um and
a group within 150 um:

============ =========== =========== ============================
spares       tile        top         farthest cell, tile / top
============ =========== =========== ============================
groups       40          81          136.8 / 130.2 um
``reg``      12          28          289.2 / 280.4 um
``cplx``     40          28          143.0 / 289.9 um
``simple``   40          81          under 300 / 133.9 um
``mux``      11          28          281.2 / 281.9 um
``inv``      12          28          287.6 / 282.2 um
``buf``      12          28          288.6 / 285.9 um
tie cells    55          115
============ =========== =========== ============================

The top's grid has one group fewer than release 1.3's, because one of its
cells holds no standard cell to reach. Decap fills the free sites as in
release 1.3.

Release 3.0
-----------

Release 3.0 is the block's 170 MHz grade (``doc/plan.rst``, Release 3.0):
release 2.0's function, RTL and registers, laid again from synthesis for a
``clk_core`` period of 5.88 ns. Software does not change. A chip takes the
grade in release 2.0's place and changes only its clock.

What changes for integration. Nothing at the pins: the block's and the
tile's ports, pin positions, layers, pin order and outlines are release
2.0's, and the top's SRAMs and tiles stand where they stood, as sign-off's
frozen check and ``make hs-floorplan`` show. The chip must supply
``clk_core`` at 5.88 ns, with the same uncertainty (0.2 ns setup, 0.05 ns
hold) and 5% derates, and must bound its crossings and asynchronous inputs
into the block by 5.88 ns. The port budgets outside the block stay in
nanoseconds: 2.6 ns on the ADC inputs, 3.2 ns on the position outputs, 18
ns on the register port and in shift, counted from the mean clock arrival at
the port registers. ``clk_reg`` and the shift clock stay at 25 MHz. Every
view is new: GDS, netlists, parasitics, the tile's Liberty views and LEF,
and the hand-off constraints for 5.88 ns (``build/handoff/170``). The clock
insertion delays moved with the grade's tree and its SRAM clock advance of
1.5 ns:

============================================ =========== =========== ======
insertion delay, slow (sign-off)             release 2.0 release 3.0 run
============================================ =========== =========== ======
``clk_core`` pin to the top's registers      3.139 ns    3.722 ns    R76
(mean)
``clk_reg`` pin to the register port's       1.307 ns    0.938 ns    R76
registers (mean)
tile clock pin to the tile's registers       1.223 ns    1.354 ns    R76
(mean)
============================================ =========== =========== ======

The top's registers are clocked 0.58 ns later than in release 2.0, because
the tree delivers the SRAM clocks 1.5 ns ahead of them. The tile entries are
trimmed again (+0.098, +0.108, +0.109 and +0.110 ns on tiles 0 to 3), and the
flat crossing skew is 114 ps at slow against the limit of 150 ps. The worst
clock-pin slew is 61 ps at the top and 65 ps in the tile at the typical
corner (104 and 108 ps in release 2.0), with leaves from ``buf_4`` up.

Power by level, on the locked workload at 5.88 ns, typical corner (sign-off,
R76), against release 2.0 at 6.45 ns (R68):

======================================= =========== ===========
power                                   release 2.0 release 3.0
======================================= =========== ===========
one tile                                35.91 mW    40.36 mW
the top's own cells and SRAMs           39.00 mW    43.67 mW
the block                               182.66 mW   205.12 mW
======================================= =========== ===========

Release 2.0's 26 clock gates, their test enable and the scan chains are
unchanged. Spares and decap are laid fresh by release 1.3's stage and plan,
with full reach (40 groups in the tile, 80 at the top).

Releases 2.1 and 3.1
--------------------

Releases 2.1 and 3.1 replace releases 2.0 and 3.0 with the mended RTL
(``runs/r78_mends.rst``), which changes the top alone. What changes for
integration: nothing at the pins, outlines, macro places or tiles, whose
views are release 2.0's and 3.0's; the top's views are new (GDS, netlist,
parasitics, hand-off constraints), and chain 10 holds 91 registers. The
outcomes of resets and table contention that software sees are in
``doc/interface.rst`` (Resets and the register port, Contention). The top's
mean clock arrivals at slow moved with its new tree (sign-off's figures):

============================================ =========== =========== ======
mean clock arrival, slow (sign-off)          release 2.1 release 3.1 run
============================================ =========== =========== ======
``clk_core`` pin to the top's registers      3.346 ns    3.654 ns    R82, R84
``clk_reg`` pin to the register port's       0.856 ns    0.821 ns    R82, R84
registers
============================================ =========== =========== ======

The 170 MHz top carries 128 antenna diodes, 54 of them from its antenna ECO
stage, and tile 1's clock trim buffer was sized again by its clock ECO stage
(``flow/README.rst``). Power on the locked workload: 182.62 mW for release
2.1 at 6.45 ns and 204.39 mW for release 3.1 at 5.88 ns, with the tiles at
their earlier power (R82, R84).

ECO 3
-----

Release 1.5 is ECO 3, the mends of releases 2.1 and 3.1 made in metal only on
release 1.4's top (``doc/plan.rst``, ECO 3). It is the release for a chip
that holds release 1.3's base layers. Software sees release 1.4's registers,
and the outcomes of resets and table contention that
``doc/interface.rst`` gives (Resets and the register port, Contention), as
in release 2.1. No cell of release 1.4 was added, removed, moved or resized,
and the top's ports, pins, outline and every layer below Metal1 are release
1.4's. The tiles, their views and GDS are release 1.4's.

What changes for integration. The top's GDS, netlist and parasitics are
new, and ``make handoff`` writes them with release 1.4's tile views into
``build/handoff/15``. Chain 10 holds 91 registers, with ``core_live`` at
position 85. The masks to order are Metal1, Via1, Metal2, Via2, Metal3,
Via3, Metal4, Via4 and Metal5 of the top (``scripts/mask_list.py``); the
top metals, the pins and texts, and Activ, GatPoly, Cont, pSD and NWell are
unchanged, and so is every layer inside the tiles.

Spares used and left at the top:

============ ======== ======= ==========================================
function     release  used by left after ECO 3
             1.3      ECO 3
============ ======== ======= ==========================================
``reg``      30       1       29
``cplx``     28       0       28
``simple``   82       6       76
``mux``      27       12      15
``inv``      28       9       19
``buf``      27       18      9
tie cells    112      0       112
============ ======== ======= ==========================================

The reset tree's regrouping takes most of them: 23 drivers of the new reset's
first level and 7 inverters above. A later fix at the top finds registers,
AND-OR and simple gates within reach, but multiplexers, inverters and
buffers are now farther than 300 um from parts of the band, and the north-west
corner is over 150 um from any group (``make eco3-checks`` lists them).

The figures that ECO 3 moved, from sign-off (run R87) against release 1.4
(R62):

============================================== =========== ===========
figure                                         release 1.4 release 1.5
============================================== =========== ===========
top setup, slow                                +0.066 ns   +0.053 ns
top hold, fast (``shift``)                     +0.025 ns   +0.023 ns
flat ``func`` setup, slow                      +0.040 ns   +0.040 ns
crossing skew, top to tile register, slow      135 ps      136 ps
mean ``clk_core`` arrival at the top's         2.917 ns    2.920 ns
registers, slow
mean ``clk_reg`` arrival at the register       1.012 ns    1.015 ns
port's registers, slow
power of the block, workload                   220.3 mW    220.4 mW
nets with new wiring (top)                                 1,437, of them
                                                           46 new
============================================== =========== ===========

Hand-off views
--------------

``make handoff`` copies every view of both grades into a folder of its own,
release 2.1's from ``build/lp/`` into ``build/handoff/155`` and release 3.1's
from ``build/hs/`` into ``build/handoff/170``, and release 1.5's (ECO 3's top
with release 1.4's tile) into ``build/handoff/15``, after making whatever is
missing, and a second call copies only what is missing or stale. Each grade's
constraints are written from its own SDC set (``constraints/`` and
``constraints/170/``), and its test summary from the sign-off reports of its
two configurations; in a clone whose record signed off one grade, the other
grade's summary takes its record's reports from the folder that
``HANDOFF_TESTS_155`` or ``HANDOFF_TESTS_170`` names. R76's clone built both
grades' views so in 66 s, release 2.0's summary from R68's reports
(``runs/r75_release_3_0.rst``). R82's clone built those of releases 2.1 and
3.1 at 387bd81 in 126 s, with the mends' cases ``ack_reset`` (whose
``expect.hex`` is empty, as it samples nothing), ``learn_busy`` and
``held_access``, their generators, and the reset skew bench's plan
(``runs/r79_release_2_1_3_1.rst``). The rest of this section describes the files
as they were first handed off, from release 1.4. Every view
of both levels comes from release 1.4 in run R62 (commit 7b65a7e). The model
and the cases are ECO 2's patched ones, with ``lms_speed``, ``live_resets``
and ``fault_latch``. The hand-off SDC names the commit of the layout in its
comment, which is the checkout's, marked ``+`` when tracked files are
changed, unless ``HANDOFF_COMMIT`` gives another. The views were made in the
clone that ran R62 and R63, whose only change is the sign-off figures that
R62 wrote into ``runs/signoff.csv``, with ``HANDOFF_COMMIT=7b65a7e``. The
test summary is written from the sign-off reports of the two ECO 2
configurations of R62, and it covers the design file's bench; cases
``live_resets`` and ``fault_latch``, which sign-off runs as benches of their
own, are not in it. The top's GDS, netlist and parasitics differ from release
1.3's only inside the tiles, whose views all change; the tile's LEF, its
pins and both levels' constraints are release 1.3's.

================================== ======================================== =============== ======================
path under ``build/handoff/``      content                                  corner          run
================================== ======================================== =============== ======================
``primula_enc.gds``                top GDS, tiles and SRAMs merged          all             R62
``primula_enc.v``                  routed netlist of the top, tiles and     all             R62
                                   SRAMs as instances
``primula_enc_slow.spef``          top parasitics                           slow            R62
``primula_enc_fast.spef``          top parasitics                           fast            R62
``primula_enc_func.sdc``           top constraints in ``func``              both            R62 layout
``primula_enc_shift.sdc``          top constraints in ``shift``             both            R62 layout
``track_tile.gds``                 tile GDS                                 all             R62
``track_tile.lef``                 tile abstract, every layer blocked but   all             R62 (as R48)
                                   a notch at each pin
``track_tile_slow.lib``            tile timing view                         slow            R62
``track_tile_fast.lib``            tile timing view                         fast            R62
``track_tile_typ.lib``             tile timing view                         typical         R62
``track_tile.v``                   routed netlist of the tile               all             R62
``track_tile_slow.spef``           tile parasitics, read with ``-path``     slow            R62
                                   ``u_tile<k>`` for each copy
``track_tile_fast.spef``           as above                                 fast            R62
``track_tile_func.sdc``            tile constraints in ``func``             both            R62 layout
``track_tile_shift.sdc``           tile constraints in ``shift``            both            R62 layout
``test_summary.rst``               every case with its compared words,      n/a             R62 sign-off
                                   coverage and mutants of both levels,                     reports
                                   with the commit tested
``model/primula_model.py``         bit-exact reference model, with its      n/a             ECO 2 patch
                                   generators ``gen_cases.py``,
                                   ``gen_reset_cases.py`` and
                                   ``gen_fault_cases.py``, notes
                                   (``README.rst``) and the speed-gate
                                   measurement ``lms_speed.py`` with
                                   ``harmonic_residual.py``; standard
                                   Python 3.11
``tests/cases/<case>/*.hex``       vectors of every case, ``lms_speed``,    n/a             ECO 2 patch
                                   ``live_resets`` and ``fault_latch``
                                   included, which
                                   the model's trace
                                   replays
================================== ======================================== =============== ======================

The tile views serve flat timing of the whole block. A single SDC serves both
corners, since each port budget refers to a register clock pin whose arrival
the timer finds at either corner. Each hand-off SDC of R48 read cleanly in
the check below, which gave these worst slacks:

================= =========== =========== =========== ===========
file              setup slow  setup fast  hold slow   hold fast
================= =========== =========== =========== ===========
top ``func``      +0.070 ns   +2.619 ns   +0.240 ns   +0.101 ns
top ``shift``     +3.532 ns   +5.424 ns   +0.167 ns   +0.026 ns
tile ``func``     +0.048 ns   +1.877 ns   +0.208 ns   +0.097 ns
tile ``shift``    +8.921 ns   +13.017 ns  +0.208 ns   +0.097 ns
================= =========== =========== =========== ===========

In release 1.0 the check and flat timing left 70 ps less setup slack at slow
than sign-off on the top's worst path (+0.042 against +0.112 ns on the R37
layouts). Both read the flow's SPEF files, which the router's own extraction
wrote, while sign-off extracts the final DEF with OpenROAD's extractor. The
two used the same rules and via resistances, but the router's extraction read
2% more capacitance at the top and 3% more in the tile, about 0.04 fF more at
each Via1 and Via2 and 6% more on Metal2, and the cells of the worst paths
drove that load more slowly (``runs/r41_extraction.rst``, section Cause). The
flow now writes its SPEF files with sign-off's extractor.

On the ECO 2 layouts of R62 (``make handoff HANDOFF_COMMIT=7b65a7e`` in
R62's clone, 2 minutes) every hand-off SDC read cleanly, with worst setup at
slow of +0.040 ns in the tile's ``func`` file and +0.065 ns in the top's, and
worst hold at fast of +0.098 ns and +0.101 ns (``shift``: +0.026 ns at the
top), equal to sign-off's within 1 ps. The test summary gives 131,654
compared words in the 12 runs of the design file's bench at each level.

On the layouts with spares of R56 every hand-off SDC read cleanly, with worst
setup at slow of +0.040 ns in the tile's ``func`` file and +0.065 ns in the
top's, and worst hold at fast of +0.097 ns and +0.101 ns (``shift``: +0.026 ns
at the top), equal to sign-off's within 1 ps. The check lets off the
spare registers, whose clocks are tied low, from check_setup's list of
unclocked register pins (12 in the tile, 30 at the top), and only when each
such clock is on its group's tie net; a top netlist with one spare clock
taken off its tie net failed it. The hand-off netlists hold the spares
and their tie nets, and leave out decap and fill.

On the ECO 1 layouts of R52 every hand-off SDC read cleanly, with worst
setup at slow of +0.047 ns in the tile's ``func`` file and +0.070 ns in the
top's, and worst hold at fast of +0.097 ns and +0.101 ns (``shift``: +0.026 ns
at the top), equal to sign-off's within 1 ps. On the R48 layouts the check's
worst slacks equal sign-off's (section Timing) within 2 ps in every file. A timer session with the check's inputs finds the
top's worst ``func`` setup path at slow where sign-off does, from
``u_reg_file.access_wdata[15]`` to ``u_table.u_lane3.write_data[15]``, and a
flat session with the inputs of ``make check-flat-timing`` finds it there too,
among the top's own paths. All three read +0.070 ns. The worst hold paths,
into the learning SRAMs' data inputs, read +0.240 ns at slow and +0.101 ns at
fast in all three. What remains lies on port paths, whose budgets count from
the register that each session finds at the clock's mean arrival. The hand-off
SDC fixes one register for both corners, sign-off finds one at each corner,
and flat timing takes the mean over the tiles' registers as well. At the
``pos_position[21]`` output, the top's worst setup at fast, the check reads
+2.619 ns, sign-off +2.621 ns and flat timing +2.627 ns. At ``rst_reg_n``,
the top's worst ``shift`` removal at fast, the check and flat timing read
+0.026 ns and sign-off +0.025 ns.

Constraints
~~~~~~~~~~~

The committed constraints take each port's reference from a helper of the
installed sign-off command. The hand-off SDC stands alone. It is written by
``scripts/handoff_sdc.tcl`` in a router session on the level's final
checkpoint with the parasitics of both corners read and the clocks
propagated, one session for each mode. For each clock the script takes from
the sign-off helper the register clock pin that the clock reaches at its mean
arrival at both corners, and then runs the committed constraints again with
the mode fixed, writing every SDC command out as plain text with its values
resolved. The
``-reference_pin`` of every port delay names that pin, and a comment above
the port budgets gives the mean arrival at each corner and the commit of the
layout. The file has no ``source`` line and no Tcl beyond object queries, and
it sets the clocks as propagated.

``scripts/check_handoff_sdc.py`` then reads each file in a fresh sta session
with the level's final netlist, the kit's cell views (revision 0.1.4) and
SRAM views, the tile's views at the top, and both corners' parasitics. It fails
on any error or warning (an object query that finds nothing warns), on a
finding of ``check_setup`` (unconstrained endpoint, unclocked register, loop,
several clocks), on a line that needs the helper, and when the session does
not finish. It prints the worst setup and hold slack of each corner, and only
a file that passes is copied. The check log lies in
``build/handoff_work/``.

Test summary
~~~~~~~~~~~~

``scripts/test_summary.py`` writes ``test_summary.rst`` from
``build/signoff/<level>/report.json`` of a whole sign-off run of both levels,
or else from ``build/signoff_ci/<level>/report.json`` of CI's function run,
and from the bench logs beside each report (``bench/run.test=<case>.log``).
It names the newest commit whose sources equal those that the reports hash.
It fails when a report, a check, an item, a bench log or a case line is
missing or cannot be read, when a log and its report disagree, and when a
check failed.

Tile views against flat timing
------------------------------

At the top, sign-off times each tile by its Liberty view, and only the flat
check (``make check-flat-timing``) times the paths across the tile boundary
through the tiles' netlists and parasitics. The table compares the two on the
crossing paths of mode ``func``.

The figures are from the layouts of run R48 (commit b3cfcc9). The tile view
side comes from a timer session on the routed top with each tile's Liberty
view, the top's parasitics at one corner and the committed constraints, as
sign-off reads them. The flat side comes from ``make check-flat-timing`` of
R48, except the hold from the top's registers into the tiles, which that
check reports only together with the ADC ports and which was taken from a
flat session with the same inputs.

=============================== ======== ==================== ==================== ============
paths                           corner   slack by tile view   slack flat           difference
=============================== ======== ==================== ==================== ============
top registers to tile, setup    slow     +0.866 ns            +0.864 ns            -0.002 ns
top registers to tile, hold     fast     +0.200 ns            +0.202 ns            +0.002 ns
tile to top, setup              slow     +0.765 ns            +0.755 ns            -0.010 ns
tile to top, hold               fast     +0.179 ns            +0.177 ns            -0.002 ns
ADC ports to tile, hold         fast     +0.102 ns            +0.129 ns            +0.027 ns
=============================== ======== ==================== ==================== ============

The views agree with flat timing within 2 ps on the paths between registers
in both directions. On paths to or from a port the difference lies in the
budget's reference. Each port budget counts from the register clock pin that
the constraints find at the clock's mean arrival, and flat timing takes that
mean over the tiles' registers as well, which the views hide. At fast the
flat reference pin is reached 27 ps later than the one chosen with the
views, so the ADC inputs arrive 27 ps later and keep that much more hold. At
slow it is reached 14 ps earlier, and the worst tile-to-top path, from tile
3 through its ``scan_out[0]`` to the ``scan_out[6]`` port in both, keeps
10 ps less setup flat.

The skew between top and tile registers is measured only flat (section
Clocks), since a view carries one insertion delay for each corner.

Estimates
---------

Figures that rest on the tile's abstract or Liberty view are estimates:

* the top's sign-off slack (R48) on every path that ends at or starts from
  a tile pin, where the tile is its Liberty view (the section above compares
  these paths with flat timing);
* the tile's insertion delay as the top sees it, taken from the tile's view;
* the router's clean result at the top (R48), which saw each tile as its
  abstract;
* the top's DRC and LVS (R48), which read the merged GDS but leave each tile
  and SRAM as a black box (the tile's own run checks the tile, and the SRAMs
  are the kit's);
* the top's static drop (R48), in which each tile is its abstract.

The SRAMs have the kit's views at all three corners, so no figure rests on a
typical-only SRAM view.

Weaknesses and what was not run
-------------------------------

Both ECO 2 levels pass a whole sign-off (R62, the record of release 1.4),
flat timing of the ECO 2 hierarchy passes in both modes at both corners
(R62), and no sign-off item is left open. Release 1.1's figures below come
from R48 where the text says so. These weaknesses remain:

* Setup closes with 48 ps in the tile and 70 ps at the top, and the top's shift
  hold with 25 ps on ``rst_reg_n`` into ``u_reset_reg`` (R48 sign-off). The
  flow does not repair that path, since ``func`` takes the resets as
  asynchronous inputs (``runs/r42_closure.rst``).
* In ``shift``, sign-off times ``scan_en`` against ``clk_core`` and leaves
  out the checks of the 91 scan enables of the ``clk_reg`` registers, and
  only flat timing times those against ``clk_reg`` (section Scan,
  ``runs/r42_closure.rst``, section scan_en and the register clock).
* The LMS removes a second harmonic only where the observer does not follow
  the angle error that it causes. In case ``suppression`` it leaves -33.2 dB
  at 0.008 period per cycle but only -2.8 dB at 0.003, where the order-1
  error grows by 5.3 dB (``doc/plan.rst``, section Sign-error LMS).
* One mutant of the tile survives (``tb/survivors``). ``u_config.cfg_rdata``
  has no reset, and no port of ``primula_enc`` shows a lost reset there. The
  tile catches 29 of 30 mutants and the top 30 of 30 (R48). A second tile
  mutant, a lost reset of ``u_harmonic_subtract.slice_x_6``, was proved
  equivalent by sign-off in R37 and R48 but survived in R45.
* A four-state run of the startup case reads unknown position words while an
  unwritten correction word is looked up with correction on
  (``doc/interface.rst``, section Tables). The bench then checks only the
  control outputs until a reset.
* The tile clock entries are trimmed by one buffer each, of 0.111 to
  0.124 ns, which is the smallest step. The tiles therefore sit from
  0.027 ns short of their trims to 0.034 ns past them, and the flat crossing
  skew is 0.142 ns against its limit of 0.15 ns (R48, section Clocks).
* The kit's Liberty and the platform's LEF and GDS differ in the area of two
  cells, ``sg13g2_a22oi_1`` and ``sg13g2_sdfrbpq_2``. The layouts' area
  figures come from the LEF (``runs/r39_kit_liberty.rst``, section Cell
  views).
* Release 1.3 cost the tile 7 ps of setup (+0.040 ns against +0.047 ns),
  where the router laid release nets again around the spares, and one of
  them loads the net of the new worst path (``runs/r55_spares.rst``).
* The top's static drop reads 0.26% since release 1.3 against 0.16% before.
  R58 traced the rise to how the drop analysis builds its network: a 5 nm
  overlap of a decap cell's and a flop's supply fingers beside a rail is
  given 38 ohm. On the chip the drop is release 1.2's, and the summed drop
  0.21% where the own check reads 0.31% (``runs/r58_top_ir.rst``).
* Decap keeps 0.22 um from signal Metal1, which leaves about 1,200 sites of
  a tile to plain fill that R54 found could take decap.
* The router stage's own check allows only ``spare_*`` registers whose
  clock, data, scan and reset inputs all lie on tie cells. It runs on the
  spare and ECO 2 levels (``make eco2-route-checks``).
* After ECO 2 a tile's spares leave standard cells beyond the reach of 300
  um for registers (960 um), AND-OR and simple gates (383 and 386 um),
  multiplexers (465 um) and inverters (466 um), and 820 cells lie over 150
  um from any group. The spare check lists these functions as short, and its
  limits stay as release 1.3 set them (section ECO 2).
* ``FAULT_SEEN`` follows the track's status one core cycle late, because the
  fault compare had 0.172 ns of setup slack, under the stage's load rule of
  0.2 ns. Case ``fault_latch`` cannot see that delay, nor a fault meeting a
  clear in the same cycle, which rests on the RTL and equivalence. A lost
  reset of ``fault_armed``, ``fault_seen`` or the ``status_*`` registers
  was not among the drawn mutants of R59. By reasoning it would survive if
  drawn, as ``u_config.cfg_rdata`` does: each of them is loaded again, or
  held at 0 by ``fault_latch``, at the first core edge after a reset, before
  any read can reach it.
* At a release the mutation bars count only the design file's bench, whose
  twelve runs are all that sign-off allows, so ``fault_latch`` runs as a bench
  of its own and does not count there. R63 therefore left the two mutants of
  ``fault_seen``'s clear term in the tile (27 of 30) and the arming mutant of
  tile 3 at the top (29 of 30), which ``fault_latch`` catches in R62.
* The ECO 2 stage holds every wire but its own as fixed. Only the 13 clock
  nets with the tree's double-spacing rule are held at that spacing; other
  held nets keep the layer's least spacing to the new wires, as they did to
  their neighbours before.
* The die is 1.86:1 rather than 2:1, because the row of tiles fixes the
  width and a 2:1 die would either leave a band too low for the SRAM rows or
  exceed 5 mm2 (``doc/plan.rst``, section Floorplan).

The top's whole DRC deck, with the kit's extra rule sets that sign-off leaves
out for a design of over 10,000 cells, ran on the ECO 2 top's GDS apart from
sign-off (R60, ``runs/r59_eco2.rst``): all 862 rules in 71 minutes, with no
marker in any of its databases. On the R48 GDS it had passed with all 862
rules in 84 minutes and no counted marker, with one ``M1.d`` marker of the
extra rules inside tile 0, on a Via1 pad in the tile's west margin, which
sign-off does not count inside the tile's box (``runs/r45_release.rst``,
section The whole DRC deck); that marker is gone from the ECO 2 top.

Not run: metal density (the GDS holds no metal fill); current density;
dynamic drop; glitch power, since the activity comes from a simulation
without delays; crosstalk, since the router's noise repair is off; timing of
the hand-off SDC by sign-off itself; any simulation with delays; and test
pattern generation for the scan chains.

Checks of the hand-off on bad inputs
------------------------------------

Each check of ``make handoff`` was run on good and on broken inputs. The SDC
check passed on all four files of a layout built from commit 6eaf628 with
the flow changes then in the work tree (top ``func`` setup +0.053 ns at
slow, hold +0.100 ns at fast), and its broken inputs are copies of the top's
``func`` file. The test
summary read the reports of a function run (``--only
bench,coverage,mutants``) of both levels on the sources of commit ebe327b,
where it passed with 11 cases and 63,619 compared words at each level, 30 of
30 mutants caught at the top and 29 of 30 in the tile. Every broken input
failed. These runs were made while the SDC check still read the platform's
cell Liberty.

===================== ================================================ ==================================================
check                 input                                            result
===================== ================================================ ==================================================
SDC check             the committed ``constraints/primula_enc.sdc``    FAIL, line 2 needs the sign-off helper
SDC check             ``pos_valid`` renamed ``pos_valid_x``            FAIL, ``Warning 366: ... port 'pos_valid_x' not
                                                                       found``
SDC check             reference pin on ``slot_update[9]``, which does  FAIL, does not read: ``Warning 363: ... pin
                      not exist                                        '...slot_update[9]$_DFF_PP0_/CLK' not found``
SDC check             fast parasitics missing                          FAIL, no input
test summary          no report of the top                             FAIL, no sign-off report
test summary          reports made before the ``suppression`` case     FAIL, the bench has no run ``test=suppression``
                      was added
test summary          the ``gaps`` log without its case line           FAIL, no line ``case NAME: ... words ...``
test summary          the top's mutants item reading ``found``         FAIL, the item is not read
                      for ``caught``
test summary          the ``limits`` log ending in ``BENCH FAIL``      FAIL, the log ends in fail but the report says
                                                                       pass
test summary          the tile's coverage marked failed                FAIL, track_tile coverage failed
===================== ================================================ ==================================================

The second case, as run::

    python3 scripts/check_handoff_sdc.py --level primula_enc --sdc primula_enc_func_port.sdc \
      --netlist build/primula_enc/6_final.v --spef slow=build/primula_enc/6_final_slow.spef \
      --spef fast=build/primula_enc/6_final_fast.spef --block-liberty slow=build/track_tile/track_tile_slow.lib \
      --block-liberty fast=build/track_tile/track_tile_fast.lib

    HANDOFF SDC FAIL: Warning 366: primula_enc_func_port.sdc line 36, port 'pos_valid_x' not found. and 2 more
