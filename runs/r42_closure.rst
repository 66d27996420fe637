R42 to R44: closure with the kit's Liberty
==========================================

From commit 2383373 on, synthesis, every layout stage, the tile's views, flat
timing and sign-off read the kit's cell Liberty, revision 0.1.4. The RTL is
unchanged (5df6fc8). The runs below rebuilt both levels from synthesis.

Runs
----

=========== ============================================ ============== ============== ============
run         change                                       tile           top            flat
=========== ============================================ ============== ============== ============
R40a        the kit's files; rows short of the keep-out  +0.131/+0.107  +0.168/+0.040  shift -2.763
R40b        scan_en to the func budget in the flow       core 63.2%     route -0.543
R41         extraction as sign-off's (R41 record)        route +0.191   ECO +0.045
R42         a second route pass for antennas             core 63.2%
R43         scan_en bounded to 12.9 ns in the flow       core 63.7%
R44         tile setup repaired after routing            +0.048/+0.097  +0.048/+0.021  pass
=========== ============================================ ============== ============== ============

Tile and top columns give sign-off's setup at slow and hold (R40a, R44), or
the flow's figure named. The top is timed with the tile's Liberty views, and
flat timing with both routed levels.

R40a met every slack at sign-off, but flat timing found the ``scan_en`` miss
of ``runs/r40_scan_enable.rst``, and its route had stopped on two shorts at
the north-east keep-out (rows now stop 0.96 um short of it). R40b to R43 put
``scan_en`` under timing in the flow and took the flow's parasitics from the
same extractor as sign-off.

Tile area
---------

Once ``scan_en`` was timed in the flow, the tile's core rose above the 63%
bound: 63.2% in R42 and 63.7% in R43, against 62.3% in R40a. The tile's outline
goal (753,000 um2) leaves no room to grow it, and the top's die goal
(4,850,000 um2) would not take wider tiles either. The route stage repaired
setup on the estimates at global route, which read -0.44 ns where the same
layout, routed without that repair, extracted at -0.22 ns:

============================================ =========== ==========
tile, R43 layout                             setup       cell area
============================================ =========== ==========
clock tree                                   +0.221 ns   450,552
global route estimate                        -0.44 ns
repair on the estimate, then routed          +0.243 ns   466,043
routed without that repair                   -0.223 ns   453,420
the same, then repaired on the extraction    +0.048 ns   454,480
============================================ =========== ==========

The tile now repairs setup after routing, on its extracted parasitics, in the
ECO stage that the top already had (``flow/eco.tcl``). Its core is 62.1%.
The top keeps its repair at global route, where the estimates serve.

R44
---

Both levels met slack, electrical, clocks, sdc, constrained and exceptions
in sign-off's partial runs, the tile also routing and antenna, and flat timing
passed in both modes at both corners:

=========================================== ==========
figure (R44)                                value
=========================================== ==========
tile setup, func slow                       +0.048 ns
tile hold, fast                             +0.097 ns
top setup, func slow                        +0.048 ns
top hold, shift fast                        +0.021 ns
flat func setup, slow                       +0.048 ns
flat shift hold, fast                       +0.020 ns
flat crossing skew, slow / fast             0.077 / 0.061 ns
tile core                                   62.1%
top band                                    62.9%
top die                                     2993.92 x 1612.48 um
=========================================== ==========

Flat timing and sign-off now agree on the top's worst setup path to the
picosecond. The top's shift hold of +0.021 ns is on ``rst_reg_n`` into
``u_reset_reg``, which the flow does not time, since func holds the resets
as asynchronous inputs.

scan_en and the register clock
------------------------------

The first shift constraints gave ``scan_en`` an input delay on both clocks and
cut each launch out of the other clock's registers with a false path.
Sign-off's ``constrained`` check failed on it, since a false path leaves a
crossing without a bound (``crossings/shift: clk_core to clk_reg: no bound on
the paths to u_reg_port.count[0]/SCE and 88 more``). A bound of 40 ns failed
``sdc`` (``set_max_delay: 40 (at most 6.45)``), and a bound of 6.45 ns from
the port failed by 24 ns, since the 18 ns input delay counts into it. Shift
therefore times ``scan_en`` against ``clk_core`` into every ``clk_core``
register and clock gate, in both levels, and leaves the setup and hold checks
of the 90 ``clk_reg`` registers' scan enables out. Flat timing times those 90
against ``clk_reg`` in sessions of their own (``SCAN_EN_CLOCK``), where they
met with +18.4 ns of setup and +1.37 ns of hold at slow (R46). Holding the
pins at 1 by case analysis served the timing checks as well, but then
sign-off's ``crossings`` check saw the ``clk_reg`` registers in scan mode in
shift and failed two crossings of the register port (run R47,
``runs/r45_release.rst``). The constraints therefore disable the
``CLK``-to-``SCE`` check arcs of those registers instead, which leaves the
crossings' structure as func has it.
