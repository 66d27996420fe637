Own checks beside sign-off
==========================

Five checks cover what the sign-off run does not judge: the latency of the
table loop, flat timing across the tile boundary, the sum of the two levels'
static drop, a scan shift through every chain of the layout netlists, and the
place of the slice registers after routing. Each has a make target in
``checks.mk`` (``make checks`` runs all five), prints one PASS or FAIL line
with its figures and exits non-zero on failure. A missing or unreadable input,
or a report without the section that a check needs, fails the check.

Each level is checked on its routed netlist and parasitics (``6_final.v``,
``6_final_<corner>.spef``) once the router has written them. Until then the
placed DEF is written out as a netlist with parasitics estimated from
placement (``scripts/flat_timing_netlist.tcl``, into ``build/checks/``), and
the table loop reads the synthesized netlist.

======================== ==================================== ====================================== ===========================
target                   script                               reads                                  passes when
======================== ==================================== ====================================== ===========================
``check-table-loop``     ``scripts/table_loop.py``            tile and top netlists, slow Liberty    every track at most 14
                                                              of the cells and SRAMs                 stages, a path found
``check-flat-timing``    ``scripts/flat_timing.tcl`` in sta   both netlists and parasitics, the      no negative slack, crossing
                                                              top's SDC in func and shift            skew at most 150 ps
``check-ir-sum``         ``scripts/ir_sum.py``                ``build/signoff/<level>/report.json``  tile 1%, top 2%, sum 3%
``check-scan-tile``,     ``scripts/scan_shift.py`` with       layout netlists, ``scan_chains.txt``   every chain gives back its
``check-scan-top``       ``tb/scan/scan_shift_tb.sv``                                                pattern after its length
``check-slices-moved``   ``scripts/check_slices_moved.py``    the tile's ``3_place.def`` and         no slice register moved
                                                              ``6_final.def`` (or ``5_route.def``)
======================== ==================================== ====================================== ===========================

Table loop
----------

A register graph is built for each level from its netlist, with every flop
and SRAM macro as one stage and combinational cells transparent. Clock, reset
and scan pins do not carry data. The tile's depth is counted from the
``observer_angle`` and ``observer_velocity`` registers to each ``trk_*``
port, and the top's from each ``trk_*`` net of tile k to the ``cor_*`` pins
of the same tile. The tile must show ``cor_*`` loading the correction
register of ``tile_input`` and nothing else, which adds one stage. Only ports
with a path at both levels count, so ``trk_angle`` alone carries the loop
(``trk_valid`` has no path from the observer).

Some registers on the way carry no newer sample and are cut:

* registers on a loop of two or more registers (state, not pipeline), such as
  the lane arbitration and the LMS bank;
* the lane's entries and fill bookkeeping (``entry_*``, ``most_recent``,
  ``fill_*``, ``lookup_*``), which hold the word of an earlier lookup;
* the step from ``cor_capture`` to ``word_29``, which serves a later position
  in the sector just filled;
* the write pins of the SRAMs, which serve the register port.

Without the last three the count reached 16 and 17 on every track through
paths that take an earlier lookup's word. A register that feeds itself
(enable) is counted once.

Flat timing
-----------

The top's netlist is linked with the tile's netlist under ``u_tile0`` to
``u_tile3``, and the tile's parasitics are read for each copy with ``-path``.
The top's SDC is read with ``SIGNOFF_MODE`` set to ``func`` and then
``shift``, with propagated clocks and 5% derates. Setup and hold are reported
for the whole design, for paths through the tiles' output pins (tile to top)
and input pins (top to tile), and into each tile's ADC registers from the
top's ADC ports. The skew is taken at the slow corner from every crossing
path that starts and ends at a register.

Each corner runs in an sta session of its own. ``read_spef -corner`` keeps
only the last file read for that corner, so the fifth file silently replaced
the other four (122,019 drivers unannotated), and a file read twice without
``-corner`` adds to the first. The check fails when more drivers are
unannotated than the 128 unused ``B_DOUT`` pins of the learning SRAMs.
``FLAT_CLOCKS=ideal`` times with ideal clocks for a placed layout and then
fails because the skew is not measured.

Since release 1.1 a third kind of session, ``shift_reg``, times ``scan_en``
against ``clk_reg`` into the scan enables of the ``clk_reg`` registers alone,
whose checks the shift constraints leave out (``SCAN_EN_CLOCK``, and
``runs/r42_closure.rst``). With a copy of the top's SDC that gives ``scan_en``
39.5 ns of input delay in shift, that session failed on the R46 layout::

    scan_en to clk_reg slow setup        -3.774 ns  (90 endpoints)
    FLAT TIMING FAIL: scan_en to clk_reg slow setup -3.774 ns

The floorplan check's rule that no scan chain ends on a synchronizer's first
stage was narrowed in release 1.1: a first stage must feed a register's D
pin, since a register that synthesis keeps at a constant feeds logic.
``scripts/break_layout.py`` now also takes ``u_reset_core``'s first stage out
of its chain in a copy of the top's placed DEF and hangs it at the end of
chain 8, and the check then failed with ``chain 8 ends on the synchronizer
stage u_reset_core.first_stage$_DFF_PN0_``.

Results on the current data
---------------------------

The data are the routed tile (``6_final``) and the placed top, which has not
yet been through its clock tree.

==================== ============ ===============================================================
check                result       figures
==================== ============ ===============================================================
table loop           PASS         13 to 13 stages on every track (tile 2, top 10, correction 1),
                                  on the routed tile and the synthesized top
flat timing          FAIL         the top has no clock tree yet: its clock is one net from the
                                  port, so slow setup -52.104 ns, hold -108.571 ns and crossing
                                  skew 33.648 ns (table below for ideal clocks)
IR sum               FAIL         the top's sign-off report holds no ir check yet (tile 0.0535%)
scan shift, tile     PASS         2 chains of 1197 flops, routed netlist
scan shift, top      PASS         11 chains, 8 of 1197 through the routed tiles, 2 of 2037 and
                                  one of 90 at the top, placed top netlist
slices moved         PASS         0 of 1124 slice registers moved, ``3_place.def`` to
                                  ``6_final.def``
==================== ============ ===============================================================

With ideal clocks (``make check-flat-timing FLAT_CLOCKS=ideal``) the crossing
paths and the ADC registers are met at both corners. The check still fails on
hold of paths that do not cross the boundary, and on the core reset in shift
mode, where ``scan_mode`` takes ``rst_core_n`` straight to every tile register
and the path misses its 6.45 ns bound by 1.48 ns.

======================== ============ ============ ============ ============
worst slack (ns)         func slow    func fast    shift slow   shift fast
======================== ============ ============ ============ ============
whole design, setup      0.012        2.312        -1.480       3.150
whole design, hold       -0.651       -0.264       -0.651       -0.264
tile to top, setup       1.309        2.547        18.859       20.097
tile to top, hold        0.630        0.227        0.630        0.227
top to tile, setup       0.295        2.312        -1.480       3.150
top to tile, hold        0.308        0.095        0.308        0.095
ADC registers, hold      0.308        0.095        0.308        0.095
======================== ============ ============ ============ ============

The shift failure in the report::

    Startpoint: rst_core_n (input port)
    Endpoint: u_tile3/u_projection.trk_velocity[5]$_DFFE_PN0P_
    Path Group: path delay
               -1.48   slack (VIOLATED)

The first flat run read the routed tile's parasitics with ``-corner``. Only
the last file read for a corner was kept, so three tiles and the top were timed
without wires:

==================================== ==================== ==================
run                                  unannotated drivers  tiles with wires
==================================== ==================== ==================
``read_spef -corner``, one session   122,019              ``u_tile3`` only
one session for each corner          128                  all four
==================================== ==================== ==================

Failing on bad inputs
---------------------

Each check was run on a copy of its input broken on purpose under
``build/checks/bad/``, and on a missing input.

========================= ==================================================== ===========================
check                     broken input                                         result
========================= ==================================================== ===========================
table loop                top netlist with two flops added between             track 2 at 15 stages, FAIL
                          ``word_29[9]`` and ``word_30[9]`` of lane 2
table loop                no routed top netlist                                FAIL, no netlist
flat timing               no tile parasitics                                   FAIL, cannot read
IR sum                    reports with tile 0.9% and top 2.4%                  FAIL, top and sum over
IR sum                    real top report without an ir check                  FAIL, no ir check
scan shift                tile netlist with the second flop of chain 0 fed     chain 0 found at 1196, FAIL
                          from ``scan_in[0]``
slices moved              routed DEF with ``slice_y_9[10]`` moved 0.48 um      1 of 1124 moved, FAIL
========================= ==================================================== ===========================

The table loop on the lengthened lane::

    python3 scripts/table_loop.py --tile-netlist build/track_tile/synth.v \
      --top-netlist build/checks/bad/primula_enc_late.v --liberty <slow Liberty of cells and SRAMs>

    track 2 trk_angle: tile 2..2, top 10..12, correction 1, total 13..15
    track 2, longest in the top: u_nonius.angle_24[71]$_DFF_PP0_ > ... > u_table.u_lane2.word_29[9]$_DFF_PP0_ > late_a_reg > late_b_reg > u_table.u_lane2.word_30[9]$_DFF_PP0_ > ... > u_table.u_lane2.cor_angle[9]$_DFF_PP0_
    TABLE LOOP FAIL: track 0 13..13, track 1 13..13, track 2 13..15, track 3 13..13 register stages (limit 14, plan 13)

and with no routed top::

    TABLE LOOP FAIL: no netlist build/primula_enc/6_final.v

Flat timing with the tile's parasitics missing::

    FLAT_TILE_SPEF_SLOW=build/checks/bad/missing.spef ... sta -no_init -exit scripts/flat_timing.tcl

    FLAT TIMING FAIL: cannot read build/checks/bad/missing.spef

The static drop sum on edited copies of the reports, and on the real ones::

    python3 scripts/ir_sum.py --reports build/checks/bad/ir
    IR SUM FAIL: tile 0.90% + top 2.40% = 3.30% of the supply (limits 1.0, 2.0, 3.0%): top over 2.0%, sum over 3.0%

    python3 scripts/ir_sum.py
    IR SUM FAIL: build/signoff/primula_enc/report.json has no ir check

The scan shift on the tile with a flop left out of chain 0::

    python3 scripts/scan_shift.py --level track_tile --netlist build/checks/bad/track_tile_short_chain.v \
      --chains build/track_tile/scan_chains.txt --work build/checks/bad/scan

    chain 0: 130 of 256 bits wrong after 1197 shifts, pattern found at 1196 shifts
    SCAN SHIFT FAIL: 1 of 2 chains broken, expected lengths 1197 1197 (track_tile, track_tile_short_chain.v)

The slice check on the routed tile with one register moved by one site::

    python3 scripts/check_slices_moved.py --placed build/track_tile/3_place.def \
      --routed build/checks/bad/track_tile_6_final_moved.def

    moved u_cordic.slice_y_9[10]$_DFF_PN0_: (163680, 340200, 'FS') -> (164160, 340200, 'FS')
    SLICES MOVED FAIL: 1 of 1124 slice registers moved, 0 missing, 0 new (3_place.def to track_tile_6_final_moved.def)

Flat timing on the ECO 2 hierarchy (commit 7b65a7e), whose allowance of
drivers without parasitics now takes in the spare ties that ECO 2 left
without loads, with the ``D_NET`` of one routed tile net (``_00008_``)
taken out of a copy of the tile's slow SPEF (``build/eco2/flatbad``)::

    make check-flat-timing CHECKS=build/eco2/flatbad/checks CHECKS_TILE=build/eco2/flatbad/tile \
      CHECKS_TOP=build/eco2/primula_enc

    parasitics: track_tile extracted, primula_enc extracted, 794 drivers unannotated, 634 of them open spare outputs, 28 spare ties without loads
    FLAT TIMING FAIL: func slow: 794 drivers without parasitics / shift slow: 794 drivers without parasitics / shift_reg slow: 794 drivers without parasitics

The allowance is 790 (128 unused SRAM outputs, 634 open spare outputs and
28 idle ties), and the four copies of the net add four. ``build/eco2/flatbad/tile``
holds links to the ECO 2 tile's netlist and fast SPEF beside the cut copy.

Not checked
-----------

Flat timing has not passed yet, and its crossing skew has not been measured
on a top with a clock tree. The top's parasitics are still estimated from
placement, and the table loop still reads the synthesized top. The summed
drop waits for the top's sign-off report with its ir check.

The scan shift runs in Verilator from random flop states, with the cells'
functions taken from the kit's Liberty by Yosys and the bench's own model of
``sg13g2_slgcp_1``, whose Liberty function is a state table. It is two-state,
so an unknown on a chain is not seen. The slice check covers the tile, the
only level with slice registers.
