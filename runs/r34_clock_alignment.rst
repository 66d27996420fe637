R34: clock alignment between the top and the tiles, and hold repair
===================================================================

Skew
----

On R33's routed top the top's registers were reached at 3.09 to 3.41 ns at
slow (5% to 95%), against 0.11 ns of skew that the tree builder had reported
for its own tree. The register file's ``cfg_wdata`` came last, at up to
3.28 ns, and the tiles' port registers lay at 2.83 to 2.97 ns, so the worst
pair differed by 0.44 ns::

    3.443 ^ u_reg_file.cfg_wdata[5]$_DFFE_PP0P_/CLK       (late, 21 levels)
    clkbuf_19_2_0_clk_core/X  0.467 ns on a 0.314 pF wire
    2.644 ^ u_tile1/u_config.write_data[5]$_DFF_PN0_/CLK (early)

The platform's wire settings give Via1 to Via4 2 ohm, where the technology
LEF and extraction give 20 ohm, so the tree was balanced on estimates that
read its long branches fast. From the clock tree stage on, estimates now
take the LEF's via resistance (``set_lef_via_resistance`` in
``flow/setup.tcl``). The top's registers then spread 0.18 ns after routing
(3.17 to 3.34 ns) instead of 0.32 ns.

The tile's measured insertion delay now comes from the tile's own routed
netlist and parasitics. A flow step after routing (``flow/clock_trim.tcl``)
times the routed top flat with the routed tile at slow, collects the clock
arrivals of every register pair across each tile's edge, and writes the
trim that puts the tile entry at the middle of the spread of (top register
- tile register) arrivals. The ECO puts a clock buffer ahead of each tile's
clock pin and sizes it to the trim. The final views session also writes the
arrival behind each tile port (``track_tile_CORNER_port_clock.txt``: 1.08
to 1.13 ns at slow and 0.47 to 0.49 ns at fast for the configuration,
correction and track ports, 1.08 to 1.19 ns at slow for the reset's 2,394
registers).

=========== ============ ============================ ============ ============
tile        trim ns      top - tile spread ns         buffer ns    pairs
=========== ============ ============================ ============ ============
u_tile0     +0.070       0.011 to 0.128               +0.109       2,752
u_tile1     +0.078       0.018 to 0.137               +0.111       2,704
u_tile2     +0.124       0.065 to 0.183               +0.128       2,704
u_tile3     +0.098       0.026 to 0.171               +0.116       2,704
=========== ============ ============================ ============ ============

The figures are those of R35, whose layout is the one signed off. A single
buffer is the smallest step, so tiles 0, 1 and 3 sit 0.02 to 0.04 ns past
their trim.

The ten worst pairs of R35 at slow and fast, from
``build/checks/flat_skew_func_CORNER.rpt`` (skew, then the timer's path
clock skew with derates, common path credit and 0.2 ns uncertainty)::

    slow 0.085  0.270  u_reset_core.second_stage    u_tile0/u_cordic.slice_x_7[13]
    slow 0.085  0.270  u_reset_core.second_stage    u_tile0/u_cordic.slice_y_7[13]
    slow 0.085  0.271  u_reset_core.second_stage    u_tile0/u_cordic.slice_x_7[14]
    slow 0.084  0.271  u_reset_core.second_stage    u_tile0/u_cordic.slice_y_7[14]
    slow 0.084  0.271  u_reset_core.second_stage    u_tile0/u_cordic.slice_y_8[13]
    slow 0.083  0.272  u_reset_core.second_stage    u_tile0/u_cordic.slice_x_7[15]
    slow 0.083  0.272  u_reset_core.second_stage    u_tile0/u_cordic.slice_x_7[16]
    slow 0.083  0.272  u_reset_core.second_stage    u_tile0/u_cordic.slice_x_7[17]
    slow 0.083  0.272  u_reset_core.second_stage    u_tile0/u_cordic.slice_y_7[15]
    slow 0.083  0.455  u_tile0/u_projection.trk_angle[21]  u_nonius.angle_24[21]
    fast 0.055  0.330  u_tile0/u_projection.trk_angle[21]  u_nonius.angle_24[21]
    fast 0.054  0.228  u_reg_file.cfg_addr[0]       u_tile0/u_config.address[0]
    fast 0.054  0.328  u_tile0/u_projection.trk_angle[5]   u_nonius.angle_24[5]
    fast 0.054  0.328  u_tile0/u_projection.trk_angle[6]   u_nonius.angle_24[6]
    fast 0.052  0.327  u_tile0/u_projection.trk_angle[14]  u_nonius.angle_24[14]
    fast 0.051  0.326  u_tile0/u_projection.trk_angle[0]   u_nonius.angle_24[0]
    fast 0.050  0.319  u_tile0/u_projection.trk_residual[11] u_nonius.residual_24[11]
    fast 0.050  0.325  u_tile0/u_projection.trk_angle[9]   u_nonius.angle_24[9]
    fast 0.049  0.318  u_tile0/u_projection.trk_residual[12] u_nonius.residual_24[12]
    fast 0.049  0.323  u_tile0/u_projection.trk_angle[15]  u_nonius.angle_24[15]

The top's own tree was built to a skew of 159 ps by the tree builder's
estimate (CTS-0912), and sign-off's clock check holds its port registers to
the mean.

Hold repair
-----------

Hold repair aims at 0.1 ns at the top, for the SRAMs' inputs. By default it
also pads ends that already meet that margin narrowly. In R33 the routed ECO
found 8 ends under the margin and put in 655 buffers, and the route stage
before it put in 707 for 337 ends. The misaligned tile entries were not the
cause, since the tiles' hold ends were not among them. Hold repair now pads
only the ends under its margin (``hold_settings`` in the router settings),
at both levels. With the tile entries trimmed later by 0.07 to 0.12 ns more
ends fall under the margin at the ECO, and each needs about one buffer.

========== ========= ================= ================= ============== ==========
run        level     CTS: ends,        route: ends,      ECO: ends,     worst hold
                     buffers           buffers           buffers        ns (ECO)
========== ========= ================= ================= ============== ==========
R33        top       302, 237          337, 707          8, 655         +0.107
R35        top       406, 353          349, 247          128, 63        +0.101
R33        tile      none              none              no ECO         +0.102 (route)
R35        tile      none              none              no ECO         +0.080 (route)
========== ========= ================= ================= ============== ==========

The top's routed cells fell from 25,399 to 24,322, and the routed band
from 65.4% to 63.8% of its free area before R35 resized the outline.

Results
-------

======================================= ============== ============== ==================
figure                                  R33            R34            R35
======================================= ============== ============== ==================
flat crossing skew at slow (limit 0.15) 0.44 ns (a)    0.105 ns       0.085 ns
flat func setup at slow                 -0.137 ns (a)  +0.053 ns      +0.213 ns
flat hold at fast, worst mode           +0.017 ns (a)  +0.041 ns      +0.040 ns
top setup at the ECO (flow)             +0.085 ns      +0.054 ns      +0.198 ns
top setup and hold, sign-off slack      n/a            n/a            +0.227, +0.042 ns
======================================= ============== ============== ==================

(a) With the kit's cell Liberty, which the check read until R34 (R33);
R33's layout was not timed flat with the platform's. R34 is commit 020c47f
with the outline of R33, R35 is commit ebe327b. R35's sign-off figures come
from ``signoff run --only slack,electrical``.
