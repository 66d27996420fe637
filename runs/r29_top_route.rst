R29: routing the top, and the grid ECO
======================================

Global route
------------

With the tile's adjustment of 0.15 on Metal2, the top's global route ended
with 270 tracks over the adjusted capacity after timing repair, all on
Metal2 and all in the 50 um gaps of the lower SRAM row and at the west ends
of both rows::

    ('Vertical', 700, 1300) 70      # gap between the learning table of track 0 and correction table 0
    ('Vertical', 1200, 1200) 56     # gap between correction tables 0 and 1

The gaps carry the wires from the logic strip to the north row and to the
register file, on Metal2 and Metal4. With Metal4 held back by a further 0.3
the overflow rose to 896. With no adjustment on any layer the route is
within capacity, and the router warns only that 5% of the die is crowded
(GRT-9012, up to 155% near 1234.8, 1247.4 um). Detailed routing then ends
with 7 violations after about four minutes at four threads.

=== ============================= ======== ========== ========= ========
run adjustment                    overflow router DRC  setup ns  hold ns
=== ============================= ======== ========== ========= ========
a   Metal2 0.15, others 0         270      7          +0.166    +0.074
b   Metal2 0.15, Metal4 0.3       896      (not run)
c   none                          0        7          +0.032    +0.070
=== ============================= ======== ========== ========= ========

The worst setup path of run c runs from ``u_reg_file.access_addr[8]`` to
``u_table.u_lane1.cor_din[31]`` through 17 cells.

Grid ECO
--------

All 7 violations are on VDD in the fixed grid, where a Metal1 rail between
two SRAMs is taken up to a TopMetal1 strap beside the end of a Metal5 strap
across an SRAM::

    4 Cut Spacing on TopVia1  at (1154.79 1492.83) - (1156.41 1492.89)
    1 Metal Spacing on Metal5 at (1154.40 1455.61) - (1157.15 1455.62)
    1 Minimum Cut on TopVia1  at (1231.53 1303.89) - (1231.95 1304.31)
    1 Metal Spacing on Metal5 at (1230.78 1349.77) - (1232.70 1349.96)

The rail's TopVia1 array stands within 0.5 um of the strap's own array, and
the rail's Metal5 pad either lies on the strap or ends 0.01 to 0.19 um short
of it. ``flow/eco.tcl`` removes such a rail array where its pad meets a
strap that has its own TopVia1 to the same TopMetal1 strap, and joins a pad
to a strap across a gap under 0.5 um with a Metal5 piece. On the routed top
it removed 7 arrays and bridged 4 gaps, both grids stayed in one piece
(check_power_grid), and the router's check found no violation left. The
grid script itself should keep rail stacks clear of the SRAM straps, so
that the ECO has nothing to do.
