R12 to R19: static drop of the grids at placement
=================================================

The placement stage now reports the static drop of each supply net at the
slow corner, at the default activity and fed at the level's supply pins. The
tile's power is estimated at 366 mW, well above what the workload will give,
so the figures are upper bounds.

Tile
----

With Metal4 straps every 60 um (the first 30 um inside the core), the worst
drop on VDD was 10.4%. The rails lost their voltage along the 30 um and more
between the core's west edge and the first strap::

    5.3 0.9676
    31.4 0.9840
    57.6 1.0506
    101.4 1.0671

Straps every 40 um, the first 10 um inside the core, brought it to 2.56%.
Wider Metal4 straps (2.4 um) and Metal5 straps every 40.32 um brought it to
2.18%. Wider Metal5 straps alone (6 um) did not help, since the drop is in the
via stacks from Metal1 to Metal4.

=== =========================== ========= ========= =========
run Metal4 (width, pitch)       Metal5    VDD worst VSS worst
=== =========================== ========= ========= =========
R12 1.8 um, 60 um               60.48 um  10.41%    4.27%
R13 1.8 um, 40 um               60.48 um  2.56%     2.24%
R13 2.4 um, 40 um               40.32 um  2.18%     1.98%
R13 1.8 um, 40 um, Metal5 6 um  40.32 um  2.61%     2.16%
R14 2.4 um, 40 um               40.32 um  2.15%     1.98%
R16 2.4 um, 40 um (H = 2)       40.32 um  2.21%     1.38%
R19 2.4 um, 40 um, in pairs     40.32 um  1.24%     1.96%
=== =========================== ========= ========= =========

With the default starting net (ground), the first strap of each pitch was
VSS, so every VDD rail ran 30 um beyond its last strap at the west edge. In
R19 the Metal4 straps stand in VDD and VSS pairs 2 um apart, and the pairs are
centred on the core so that both nets end within 5 um of its edges. The worst
spots then moved to the south end of the tile, around (110, 55) um, where the
ADC input registers and the first conditioning stages stand close together,
half way between two pairs.

The tile's target is 1%. The power at the default activity (366 mW at H = 4)
is an upper bound, and the rest of the margin would take denser Metal4 straps
over the south end, since more Metal4 everywhere costs routing tracks in
proportion.

Top
---

The top's VDD dropped 14.4% at first (R14), against 0.78% on VSS. The worst rows
lay every 30.24 um in the band, under the Metal5 straps of the other net: a
Metal5 strap covers one rail, and that rail's via stacks up to TopMetal1 were
blocked over the strap's whole length. A sliver of rows between the
learning table of track 3 and the keep-out, 9 um wide and with no strap,
held the single worst spot (0.924 V). Metal4 straps under the TopMetal1 straps
now join the rails of the band to Metal5, and row pieces under 12 um are cut.
The worst drop became 0.37% on VDD and 0.85% on VSS (R15), against the
top's target of 2%. The tiles' Liberty views carry no power, so the top's
figure leaves their current out; the tiles' own drop comes on top of it.
