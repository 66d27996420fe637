R30: timing the routed top as sign-off does
===========================================

The routed top of R29 met setup by 0.032 ns in the flow, but a partial
sign-off of it missed::

    fail setup/func/slow_1p08V_125C: -0.31883 ns (at least 0), u_reg_file.access_addr[8]$_DFFE_PP0P_/Q
         to u_table.u_lane1.cor_din[31]$_DFFE_PP_/D; 11 of 9155 endpoints miss, by 1.915 ns in all
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer793/X 311.3 fF (at most 300)

The flow extracted with the kit's nominal rules and timed both corners on
them, and the platform's wire settings leave the database with 2 ohm vias.
Sign-off extracts with the technology LEF's via resistances (20 ohm on Via1
to Via4) and scales capacitance by 1.12 at slow and 0.88 at fast. The long
band nets from the register file to the lanes lose most by this.

Every routed stage now extracts the same way and times each corner on its
own scaled copy of the parasitics, and the same files go into the hand-off
and the tile's views. On these, the routed top of R30 (re-placed against
the tile views of the new extraction) missed setup by 0.651 ns in the
register file's read multiplexer (``u_reg_file.access_addr[11]`` to
``u_reg_file.rdata[0]``, 15 cells). The ECO stage therefore repairs load
limits, setup and hold on the extracted wires after the grid fix, inside an
incremental route, and lets the router mend the touched nets.

======= ================================= ========= ========= ======== =======
run     stage                             setup ns  hold ns   router   cells
                                                              DRC
======= ================================= ========= ========= ======== =======
R29     route, nominal extraction         +0.032    +0.070    7        24,687
R29     partial sign-off                  -0.319    (passed)  n/a      n/a
R30     route, sign-off extraction        -0.651    +0.092    7        24,392
R30     ECO                               +0.050    +0.119    0        25,126
R30     partial sign-off                  +0.150    +0.035    n/a      n/a
======= ================================= ========= ========= ======== =======

The ECO resized 21 cells for setup (85 ends from -0.651 ns). Hold repair,
which aims at 0.1 ns, found 6 ends under it (the worst at
``u_table.u_lane2.u_cor_ram.u_macro/A_DIN[29]``, +0.092 ns) and still put in
734 buffers and resized 63 cells, for 0.1% more cell area, since it also
pads ends that meet the margin narrowly. Its
incremental global route left 38 tracks over capacity on 32 gcell edges
(GRT-9010, all with free tracks), which detailed routing cleared with no
violation. The flow's slack now reads 0.07 to 0.1 ns below sign-off's on
setup, since its slow parasitics are a uniform scale of the nominal ones.
