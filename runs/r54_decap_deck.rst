R54: decap cells in the free sites of the routed tile
=====================================================

The route stage fills the free sites of each level with ``sg13g2_fill_2``
and ``sg13g2_fill_1`` only, and its comment holds that the kit's decap cells
break rule M1.b (Metal1 space or notch under 0.18 um). No run had shown
this. R54 placed ``sg13g2_decap_8`` and ``sg13g2_decap_4`` in the free sites
of the routed tile of release 1.2 (ECO 1's final tile,
``build/eco1/track_tile/6_final.odb``) without moving a cell or touching a
route, and ran the kit's KLayout DRC deck on the result against the release
GDS.

Probes
------

``flow/decap_probe.tcl`` reads the final checkpoint, removes the fill and
fills the 152,167 free sites again in one of two ways, chosen by
``DECAP_SITES``:

* ``every`` gives ``filler_placement`` the two decap masters and the two
  fill masters, so decap takes every free site that it fits.
* ``clear`` places ``sg13g2_decap_8`` and then ``sg13g2_decap_4`` from left
  to right along each row, only where every site under the cell is free and
  meets the placement rule below, and plain fill takes the rest.

Both run the global connection and write a DEF, which is streamed to GDS with
the options that ``backend.mk`` gives the tile. The deck ran all tables of
its main set, without the density rules (as sign-off's DRC of the tile) and
without the extra rule sets, in four parts of one thread each. The commands
were as follows, where ``ROUTER_RUN`` is the router's command line from
``tools/tools.mk`` with ``ROUTER_THREADS=4`` and ``PLATFORM_DIR`` is the
platform folder of the Makefile::

    P=build/decap_probe
    PROBE_START=build/eco1/track_tile/6_final.odb PROBE_OUT=$P/every DECAP_SITES=every \
        $ROUTER_RUN flow/decap_probe.tcl > $P/every/probe.log 2>&1
    python3 flow/stream_gds.py --tech $PLATFORM_DIR/sg13g2.lyt --map $PLATFORM_DIR/sg13g2.map \
        --lef $PLATFORM_DIR/lef/sg13g2_tech.lef --lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef \
        --allow-empty 'RM_IHPSG13_\dP_BITKIT_16x2_' --def $P/every/probe.def \
        --gds $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds --out $P/every/probe.gds
    python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=$P/every/probe.gds \
        --topcell=track_tile --run_dir=$P/every/drc --mp=4 --density_thr=1 --no_density --disable_extra_rules
    python3 scripts/decap_markers.py --probe-def $P/every/probe.def --probe-drc $P/every/drc \
        --release-def build/eco1/track_tile/6_final.def --release-drc $P/reference/drc \
        --lef $PLATFORM_DIR/lef/sg13g2_tech.lef --lef $PLATFORM_DIR/lef/sg13g2_stdcell.lef \
        --cell-gds $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

The ``clear`` probe ran the same way in ``$P/clear``, and the release GDS
``build/eco1/track_tile/final.gds`` went through the same deck into
``$P/reference/drc``. KLayout was version 0.30.8.

``scripts/decap_markers.py`` compares the probe's markers with the release
run's, marker by marker, and names the Metal1 shapes on either side of each
new one (the decap's own Metal1, a signal wire, patch or Via1 landing, a
neighbour's pin, a rail). It also measures how near the signal Metal1 of the
DEF comes to each decap's own Metal1 off the rails, and finds shorts, which
the deck cannot see because touching shapes merge. It fails on a new
marker, a short, signal Metal1 under 0.18 um from a decap's Metal1, a moved
or changed release cell, a NETS section that differs from the release's, a
changed count of free sites, and on a deck run with a table that did not
complete or a report it cannot read.

Results
-------

=================== ============== ============== =========== =========== ======== ========== ===========
R54 layout          decap_8        decap_4        decap sites plain fill  M1.b     all        deck time
                                                              sites       markers  markers
=================== ============== ============== =========== =========== ======== ========== ===========
release (reference) 0              0              0           152,167     0        0          22 min 21 s
every free site     9,067          4,233          80,401      71,766      0        0          24 min 28 s
clear sites         8,639          3,847          75,861      76,306      0        0          23 min 32 s
=================== ============== ============== =========== =========== ======== ========== ===========

Each run wrote the same 590 rule categories, and every category was empty in
all three. Both probes keep the 33,670 release cells in place and their NETS
sections are equal to the release's. The router took 1 s for the ``every``
probe and 3 s for the ``clear`` probe, each GDS took 9 s, and each analysis
about 30 s.

The analysis of the ``every`` probe read::

    cells: 33670 of the release, 0 moved or changed, 0 added
    nets: equal to the release's NETS section
    outline rule: 1504 of 9067 sg13g2_decap_8, 1259 of 4233 sg13g2_decap_4 have signal Metal1 within 0.18 um of their outline
    shorts: 0 sg13g2_decap_8, 0 sg13g2_decap_4 touch or overlap signal Metal1
    inside the outline: 354 sg13g2_decap_8, 444 sg13g2_decap_4 have signal Metal1 inside their outline, as deep as 0.345 um
    decap Metal1 to signal Metal1: 0 under 0.18 um, 90 from 0.18 to 0.20 um, 207 from 0.20 to 0.22 um, 1782 from 0.22 to 0.30 um
    closest 0.180 um at (458.640, 866.880): via of net eco_net11145 against VSS of sg13g2_decap_4 FILLER_228_947
    closest 0.180 um at (227.640, 489.600): via of net _20044_ against VDD of sg13g2_decap_8 FILLER_128_459
    closest 0.180 um at (130.200, 84.960): via of net net766 against VDD of sg13g2_decap_8 FILLER_21_256
    closest 0.183 um at (110.460, 776.160): via of net _18858_ against VSS of sg13g2_decap_8 FILLER_204_215
    decap Metal1 to the neighbours' Metal1 off the rails: closest 0.235 um, A of _49460_ (sg13g2_and2_1) against VSS of sg13g2_decap_4 FILLER_108_815
    rule            probe  release      new
    M1.b                0        0        0
    DECAP MARKERS PASS

Cause
-----

The deck found no M1.b marker, and no marker of any other rule, with decap
in every free site. On this tile the kit's decap cells placed after routing
do not break M1.b, and the route stage's comment is not borne out for that
case. The case that it may describe, decap placed before the detailed route
(where the route stage places its fill), was not run, because R54 keeps the
routes.

The decap cells' Metal1 in the kit's GDS equals their LEF macros. Off the
rails it lies at least 0.13 um inside the outline (0.13 um on both sides of
``sg13g2_decap_4``, 0.175 and 0.155 um in ``sg13g2_decap_8``). No signal wire
on Metal1 crosses a free site, since none touches a decap's Metal1. Signal
Metal1 enters the outline of 798 decap cells, as far as 0.345 um, in 925 Via1
landings, 722 short wires that join landings to the pins of neighbouring
cells, and 2 patches. These stand in the gaps between the decap's VDD and VSS
fingers. The nearest three lie 0.180 um from a finger, at the limit, and 90
pairs of shapes lie under 0.20 um, so the layout is clean with no margin. A
landing 5 nm nearer would break the rule, so a decap cell placed after a
later route cannot be taken as clean without a check.

Neighbouring cells need no rule. The kit's cells keep their own Metal1 at
least 0.105 um from their edges (``sg13g2_and2_1`` and ``sg13g2_and2_2`` come
nearest), so an abutting cell stays at least 0.235 um from a decap's Metal1.
The rails are shared with the plain fill and carry the same shapes.

Placement rule
--------------

A decap cell placed after routing stays clean where no Metal1 shape of a
signal or clock net (wire, patch or Via1 landing) comes within 0.18 um of its
outline. Since the decap's own Metal1 lies at least 0.13 um inside the
outline, the rule leaves 0.31 um or more between it and any signal shape,
and it needs only the cell's outline and the routed shapes in the database. The deck's own limit, 0.18 um
from the decap's Metal1, admits every free site on this tile but with no
margin, as shown above.

Of the 152,167 free sites, 59,352 lie within 0.18 um of signal Metal1. The
``clear`` probe placed decap wherever a whole cell fits in the other 92,815:

================================ ==============
R54 ``clear`` probe              cells or sites
================================ ==============
``sg13g2_decap_8``               8,639
``sg13g2_decap_4``               3,847
decap cells in all               12,486
sites under decap                75,861
``sg13g2_fill_2``                32,658
``sg13g2_fill_1``                10,990
sites left as plain fill         76,306
================================ ==============

The deck found no marker in it, and nothing against the reference. No signal
Metal1 comes within 0.30 um of a decap's Metal1 there. Against decap in every
free site the rule costs 814 cells and 4,540 sites (5.6%). With 35.5 fF for
a ``sg13g2_decap_8`` and 17.9 fF for a ``sg13g2_decap_4``
(``doc/plan.rst``, Spare cells and decap) the ``clear`` probe holds
375.5 pF and the ``every`` probe 397.6 pF.

The check on a bad input
------------------------

A copy of the ``every`` DEF was made with the Via1 landing of
``eco_net11145`` at (458.640, 866.880) moved 80 nm toward ``FILLER_228_947``,
which leaves 0.100 um to its VSS finger. It was streamed the same way, and
the deck's ``metal1`` table was run on it and on the release GDS
(``--table=metal1``, 3 min 47 s and 3 min 34 s). The analysis failed, as it
must::

    decap Metal1 to signal Metal1: 1 under 0.18 um, 89 from 0.18 to 0.20 um, 207 from 0.20 to 0.22 um, 1782 from 0.22 to 0.30 um
    M1.b                1        0        1
    new M1.b: 1 between decap and via
    new M1.b: touch 1 decap cells (0 sg13g2_decap_8, 1 sg13g2_decap_4)
    example M1.b at (458.530, 866.555), 0.100 um: sg13g2_decap_4 FILLER_228_947 VSS (decap) against via of net eco_net11145 (via)
    fail the routes differ from the release
    fail 1 pairs of decap and signal Metal1 under 0.18 um
    fail 1 markers that the release run does not have
    DECAP MARKERS FAIL

Not checked
-----------

The deck's density rules, its extra rule sets and its antenna rules were not
run on the probes. LVS, extraction, timing and the static drop of the probe
layouts were not run, and no checkpoint of them was written. The top was not
streamed with a probe tile, and the top's own free sites were not probed.
Decap placed before the detailed route was not tried. The ``clear`` probe
fills each row greedily, widest cell first, as ``filler_placement`` does,
and a packing that puts more sites under decap was not tried. The rule is
not yet part of a flow stage.
