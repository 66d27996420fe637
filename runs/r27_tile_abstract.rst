R27: pin access on the routed tile's abstract
=============================================

The first top route against the views of the routed tile stopped in
detailed routing before its first pass::

    [ERROR DRT-0073] No access point for u_tile0/trk_angle[0] (track_tile). 600 pins have none
    (...). Fixed metal, fill, blockages, neighbours or the die's edge shut them in.

The abstract blocks every layer that the tile uses over its whole outline.
On the placed tile Metal2 carried no wires, so the north pins on Metal2 lay
open. Once routed, the Metal2 blockage covered all 150 pins that stand
wholly inside the die, four times over. Only ``clk_core`` and the south
``adc_*`` pins, which reach 0.36 um past the edge, kept access.

The abstract's shape-following modes did not help. With the default growth
and with ``-edge_detail 5``, 181 to 185 of the 200 pins still touched a
blockage on their own layer, since the tile's own wire into each pin is
drawn as blockage too.

The views stage now writes the blocked abstract and then cuts the Metal2
blockage along the north and south edges into pieces that leave a notch at
every pin. A notch is the pin widened by the Metal2 spacing (0.21 um) on
either side, and it reaches from the edge to 0.21 um past the pin's inner
end. Other nets of the tile keep at least that spacing from the pin, so the
notch exposes only the pin and its own wire. The stage stops if a pin is on
another layer or edge.

=== =================================== ============================ ==========
run abstract                            pins without access at top   top route
=== =================================== ============================ ==========
a   blocked outline                     600                          stopped
b   blocked outline, notch at each pin  0                            completed
=== =================================== ============================ ==========
