R71 to R73: laying the 170 MHz grade
====================================

The grade is release 2.0's RTL, unchanged, laid from synthesis at 5.88 ns on
release 2.0's outlines and pins. The measures follow the ranking of R70
(``runs/r70_timing_breakdown.rst``). Each attempt was judged at placement and
global route, and routed in detail once those looked near. The figures below
are the flow's own, at the slow corner with estimated or extracted wires;
every row is in ``runs/runs.csv``. Attempts ran on the work tree of
1c48afa, four threads each, and repeat exactly at that count (R73 laid the
chosen settings again from synthesis and met R71O5's figures to the last
digit).

R71: the tile
-------------

The first attempts changed synthesis and the price of area, with release
2.0's flow settings.

==== ========================================== ====== ====== ========= =======
run  change                                     tree   route  ECO stage area
                                                (ns)   (ns)   (ns)      (um2)
==== ========================================== ====== ====== ========= =======
R71A synthesis for 5.88 ns, medium effort       +0.273 +0.074 +0.074    473,373
R71B synthesis at max effort                    +0.226 +0.069 +0.069    468,632
R71C A, slack beyond the margins spent on area  +0.142 -0.188 -0.026    462,171
R71D B, slack spent on area                     +0.101 -0.116 -0.087    450,352
R71E B, area recovery after routing                           +0.069    468,632
R71F D, placement margin 0.25, tree margin 0.20 +0.293 -0.067 +0.031    467,887
R71G D, margins 0.15                            +0.240 -0.162 -0.028    459,987
==== ========================================== ====== ====== ========= =======

Synthesis for 5.88 ns closes the tile on its own (A), but at 64.7%, over the
63% ceiling. Maximum effort builds the same logic in 9,000 um2 less (the
synthesizer's estimate meets 5.88 ns by 0.008 ns against 0.05 ns at medium
effort). Spending the slack beyond the margins on area saves 10 to 20 k um2
but gives up too much at routing, because the tree and the routes cost 0.3
to 0.45 ns between the tree stage and routing. Area recovery after routing
(E) found 1.5% but was taken back, since it left 0.037 ns against a margin of
0.04 (the router's line is in ``tools/README.rst``).

The router's high effort then changed the picture: at the same margins as G
it met the tree stage with 26,000 um2 less (I).

===== =========================================== ====== ====== ========= =======
run   change                                      tree   route  ECO stage area
                                                  (ns)   (ns)   (ns)      (um2)
===== =========================================== ====== ====== ========= =======
R71I  G at high effort                            +0.283 -0.012 +0.022    434,939
R71J  high effort, no slack spent                 +0.175 +0.017 +0.043    461,759
R71K  high effort, margins 0.30                   +0.318 +0.181 +0.181    479,040
R71L  margins 0.22                                +0.228 -0.197 -0.031    462,046
R71M  margins 0.26                                +0.390 -0.096 +0.054    441,743
R71N  margins 0.28                                +0.261 -0.187 -0.028    466,074
R71O  margins 0.24                                +0.330 +0.051 +0.056    436,485
R71P  M without spending at the tree              +0.390 -0.096 +0.054    441,743
R71O1 O, ECO stage closed to 0.12 ns                            +0.126    438,546
R71O2 O, ECO stage closed to 0.20 ns                            +0.152    438,987
R71H  F's placement, leaves from buf_4 in 90 um,  +0.278 -0.160           468,777
      skew 0.05
R71O3 O's placement, leaves from buf_4 in 120 um, +0.231 -0.151 -0.079    465,833
      ECO 0.20
R71O5 O's placement, leaves from buf_4 in 90 um,  +0.331 +0.032 +0.169    450,087
      ECO 0.20
===== =========================================== ====== ====== ========= =======

The results scatter by some 0.2 ns and 40,000 um2 between neighbouring
margins (K against M and N), because the repairs at the tree stage either
remove much of the placement's buffering or add to it. The layouts that meet
5.88 ns at the least area land under the 61% floor (O at 59.7%), so the
area left over was spent where it buys margin: closing the routed design to
0.2 ns costs only 2,500 um2 (O2), and leaves from ``buf_4`` up in clusters of
90 um (O5) bring the tile to 61.5% at the ECO stage, lower the insertion
delay from 1.69 to 1.42 ns and the slowest register's clock slew at the
tree stage from 132 to 91 ps. The same tree with clusters of 120 um (O3), or
with a skew bound of 0.05 ns (H), lost the routes. O5's settings are the
grade's (``tools/router_settings_170.tcl``, ``tools/place_settings_170.tcl``).

R72: the top
------------

The top was tried with release 2.0's tile views, since its failures lie
inside the band.

===== ========================================= ====== ======= ========= =======
run   change                                    tree   route   ECO stage area
                                                (ns)   (ns)    (ns)      (um2)
===== ========================================= ====== ======= ========= =======
R72T1 synthesis for 5.88 ns, SRAM clock advance -0.207 -2.173  -0.654    462,338
      1.5 ns
R72T2 T1, leaves from buf_4 in 90 um, skew 0.05 -0.224 stopped           456,773
R72T3 T1 at high effort                         +0.027 -2.582  +0.085    462,030
===== ========================================= ====== ======= ========= =======

With the SRAM clocks 1.5 ns ahead, the hold cells at SRAM pins fell from 243
to 6 (T1). T1 still failed on the access registers behind their clock gate,
whose long paths to the far lanes the released effort left unbuffered (one
NOR gate of 1.62 ns). High effort mended those (T3). The route figures
before the ECO stage read the tile entries before their trims, as in release
2.0.

R73: both levels from synthesis
-------------------------------

``make hs`` at a6f0883 with the grade's settings: maximum effort synthesis
at both levels, high effort at every router stage on four threads, the
tile's margins of 0.24 ns, the ECO stage at 0.2 ns, leaves from ``buf_4`` in
90 um clusters at both levels, and the SRAM clocks 1.5 ns ahead. The tile
repeated R71O5 exactly. The top met the tree stage with +0.125 ns and the
ECO stage with +0.047 ns.

=========================== ================ ================
figure                      ``track_tile``   ``primula_enc``
=========================== ================ ================
setup, ECO stage            +0.169 ns        +0.047 ns
hold, ECO stage             +0.082 ns        +0.061 ns
routed utilization          61.9%            61.9% (band)
hold cells (final DEF)      18               716 (3 at SRAM
                                             pins)
=========================== ================ ================
