R58: the top's static drop with decap
=====================================

Sign-off's ``ir`` check gives release 1.3's top a static drop of 0.256% on
VDD, against 0.161% for release 1.2 (R56). The power grid, its sources and
the cell power are the same in both, and the tile's drop stayed at 0.05%.
R58 takes the decap out of the release 1.3 top and runs ``power`` and ``ir``
on the result, to tell a change in current or grid from a change in how the
analysis builds its network.

The run
-------

``scripts/strip_decap.tcl`` reads a database in the router, destroys every
``sg13g2_decap_*`` instance, runs ``check_placement`` and writes a DEF.
Spares, tie cells, plain fill and all routes stay. The sites that decap held
are left empty, which the placement check accepts on this kit. Filling them
would not change ``ir``, because a fill cell's supply pins are only the rail
shapes that the followpin rails already carry, and fill gets no power. The
DEF was streamed to GDS as well, so that the configuration names a matching
GDS, although neither check reads it.

The commands were as follows, where ``ROUTER_RUN`` is the router's command
line from ``tools/tools.mk`` with ``ROUTER_THREADS=4`` and ``D`` is a scratch
folder outside the work tree. The GDS was streamed by the recipe of
``$(SPARES_TOP)/final.gds`` in ``spares.mk``, with ``--def
$D/nodecap/6_final.def --out $D/nodecap/final.gds``::

    STRIP_START=build/spares/primula_enc/6_final.odb STRIP_DEF=$D/nodecap/6_final.def \
        $ROUTER_RUN scripts/strip_decap.tcl > $D/nodecap/strip.log 2>&1
    signoff run $D/primula_enc_nodecap.toml --only power,ir --out $D/so_nodecap

``primula_enc_nodecap.toml`` is a copy of
``signoff/primula_enc_spares.toml`` that differs in two lines of
``[files]`` (``$D`` stands for the absolute path)::

    def = "$D/nodecap/6_final.def"
    gds = "$D/nodecap/final.gds"

The router's log read::

    strip_decap: removed 23076 sg13g2_decap_8
    strip_decap: removed 2915 sg13g2_decap_4
    strip_decap: 58554 instances left

The stripped DEF equals release 1.3's with the 25,991 decap lines left out,
apart from the count of components. ``power`` took 117 s and ``ir`` 201 s,
and the run ended with SIGNOFF PARTIAL, both checks passing.

Results
-------

Release 1.2 is ``build/signoff/primula_enc_eco1`` (R52) and release 1.3 is
``build/signoff/primula_enc_spares`` (R56).

=============================== ======================== ======================== ========================
figure                          release 1.2              release 1.3              1.3 without decap
=============================== ======================== ======================== ========================
VDD drop                        0.16075%, 1.93 mV        0.25575%, 3.07 mV        0.16075%, 1.93 mV
VDD worst instance              clkbuf_leaf_334_clk_core clkbuf_leaf_184_clk_core clkbuf_leaf_334_clk_core
VDD worst point (um)            (1952.1, 1486.0)         (440.6, 1523.8)          (1952.1, 1486.0)
VSS drop                        0.10942%, 1.31 mV        0.10467%, 1.26 mV        0.10908%, 1.31 mV
VSS worst instance              clkbuf_18_8__f_clk_core  clkbuf_18_8__f_clk_core  ``_21805_``
VSS worst point (um)            (2692.8, 1284.9)         (2692.8, 1284.9)         (2670.2, 1284.9)
power, current on each net      219.94 mW, 183 mA        220.02 mW, 183 mA        220.00 mW, 183 mA
instances in the power report   145,351                  84,545                   58,554
instances loaded by ``ir``      24,814                   25,148                   25,148
Metal1 segments, VDD and VSS    137,949, 133,656         245,092, 274,644         129,785, 125,682
resistors, VDD and VSS          177,819, 173,361         285,004, 314,349         169,655, 165,387
=============================== ======================== ======================== ========================

``ir`` loads only the cells that the power report gives power, so neither
fill nor decap is a sink. Release 1.3 and the stripped top load the same
25,148 instances with the same watts, and the rest of the analysis script
is the same in all three runs, sources included (26 pin shapes of VDD and
27 of VSS on TopMetal2). The tiles count 42.81 mW each in release 1.2 and
42.82 mW in release 1.3. The cell power outside the macros falls in the
same places in all three runs (upper half of the die, four columns from
left to right, in mW):

=================== ========= ========= ========= =========
run                 column 1  column 2  column 3  column 4
=================== ========= ========= ========= =========
release 1.2         15.749    11.451    12.527    8.900
release 1.3         15.753    11.455    12.530    8.904
1.3 without decap   15.750    11.453    12.528    8.902
=================== ========= ========= ========= =========

The lower half, which the tiles fill, holds under 0.03 mW in each column.
Without decap the drop is release 1.2's to the microvolt. It reads
1.198071 V at ``clkbuf_leaf_334_clk_core`` and 1.198891 V at
``clkbuf_leaf_184_clk_core``, as in release 1.2.

Cause
-----

In release 1.3 the VDD rail at y = 1523.34 um steps down by 1.98 mV between
``clkbuf_leaf_186_clk_core`` (x = 404.1 um, 1.198992 V) and
``FILLER_397_808`` (x = 408.5 um, 1.197014 V), and the 42 um of rail east
of it, out to x = 450 um, all lie below 1.19702 V. In release 1.2 the rail
falls smoothly over the same stretch, from 1.199003 to 1.198891 V. The
current reports show where the step is. Release 1.2's ``VDD.current.csv``::

    Metal1,406.9700,1523.3400,Metal1,407.2300,1523.3400,5.113e-05
    Metal1,407.2300,1523.3400,Metal1,409.7700,1523.3400,5.113e-05

Release 1.3's::

    Metal1,406.9700,1523.3400,Metal1,407.2250,1524.0800,5.113e-05
    Metal1,407.2250,1524.0800,Metal1,407.2300,1522.6620,5.113e-05
    Metal1,407.2300,1522.6620,Metal1,407.4850,1523.3400,8.577e-08
    Metal1,410.0300,1522.6650,Metal1,410.2450,1523.3400,5.113e-05

The 51.1 uA that feeds the rail east of x = 407 um now passes a link from
(407.225, 1524.080) to (407.230, 1522.662), which is 5 nm across and
1.418 um long. The analysis merges the Metal1 of a net, followpin rails and
cell pins alike, into polygons and cuts each into vertical strips wherever
its outline changes, with a node at the middle of every edge that two
strips share. ``DECAP_25387`` (``sg13g2_decap_8`` at (407.04, 1519.56), N)
has a VDD finger from x = 407.225 to 407.485 um hanging below the rail, and
``u_table.u_lane1.written_2[10]$_DFF_PP0_`` (``sg13g2_sdfrbpq_1`` in the
row above, FS) has one from 406.970 to 407.230 um rising above it. The two
fingers overlap by 5 nm, so the strip between them takes in both fingers
and the rail. It is 3.28 um tall and 5 nm wide, and its nodes on either
side sit at the middle of each finger's edge, 1.418 um apart. The link
between them is given the strip's width, 0.135 ohm/sq x 1.418 / 0.005 =
38.3 ohm, and 51.1 uA through it gives the 1.96 mV step. The report's own
figures give 1.978 mV over 51.13 uA, or 38.7 ohm. With fill at 407.04 in
release 1.2 only the flop's finger is there, and both nodes stay on the
rail's centre line.

On the chip the rail is 0.44 um of unbroken Metal1 across that strip, and
the fingers only add metal beside it. Nothing 5 nm wide lies in the path of
the current, and the 5 nm of rail itself is under 2 mohm.

The rise is an effect of how the drop network is built, not a real one. The
currents are unchanged, the grid is unchanged, and the decap adds Metal1 in
parallel with the rails. With the one link left aside, release 1.3's worst
VDD point is release 1.2's hotspot at ``clkbuf_leaf_334_clk_core``, which
reads 1.198055 V (1.945 mV, 0.162%). The decap also lowers the VSS drop
from 1.31 to 1.26 mV in the same analysis.

Links of this kind are not new to release 1.3. An estimate from the DEF and
the cells' LEF pins (strips of a rail and its fingers that take fingers on
both sides of the rail and are narrower than the offset of their nodes)
counts VDD links over 20 ohm as follows:

============================ ======= ======= ======================
layout                       VDD     VSS     largest
============================ ======= ======= ======================
top, release 1.2             63      14      36.3 ohm (VDD)
top, release 1.3             283     290     47.4 ohm (VDD)
top, 1.3 without decap       64      14      36.3 ohm (VDD)
tile, ECO 1                  70      12      36.7 ohm (VDD)
tile, release 1.3            338     208     47.4 ohm (VDD)
============================ ======= ======= ======================

The estimate gives 38.3 ohm for the link at x = 407.23 um. Release 1.2's
largest, at x = 270.94 um on the rail at y = 1251.18 um between
``clkbuf_17_5__f_clk_core`` and ``u_table.u_lane0.port_a_din[17]``, carries
too little current to set the worst drop. Whether one of these links sets
the figure depends on whether it lands on a loaded stretch of rail far from
a strap, which is why the top moved and the tile did not.

The figure of 0.256% stands as sign-off's and meets the top's bar of 2%, so
nothing fails. The drop of release 1.3's top on the chip is release 1.2's,
0.16%, and the summed drop is 0.05% + 0.16% = 0.21% where the own check
reads 0.31%. No change to the layout is proposed, since its metal is right.
A change of the ``ir`` figure between layouts with decap should be traced in
``VDD.current.csv`` before it is taken as a change of the grid.

Not checked
-----------

The counts of links come from a one-off estimate that is not kept in the
tree. It leaves out Via1 landings, the via stacks of the straps on the
rails and the merging of nodes closer than the solver's pitch, and only the
link at x = 407.23 um was traced in the solver's report. Release 1.3's next
hotspot after release 1.2's, 1.685 mV near (427, 1168), was not traced. The
tile's reports were not examined beyond the figures of its sign-off. The
stripped top ran only ``power`` and ``ir``, its GDS was not read, and the
top was not run with fill in place of the decap. No other solver was run,
and the physical resistance of the rail is hand arithmetic. The solver's
slicing is read from the node positions in its own report.
