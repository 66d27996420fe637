R41: the flow's parasitics against sign-off's
=============================================

On the R37 layouts sign-off read the top's setup at slow as +0.112 ns, while
flat timing and the hand-off SDC check, both on the flow's SPEF files, read
+0.042 ns. R41 compared the two on the same paths in one timer, with the
platform's 0.1.3 cell Liberty (as both had used in R37), the func constraints
and the same derates.

Cause
-----

Both extract with the kit's ``IHP_rcx_patterns.rules`` (the same file) and
the technology LEF's via resistances (Cont 22 ohm, Via1 to Via4 20 ohm,
TopVia1 4.0 ohm, TopVia2 2.2 ohm). Both make the slow and fast files from the
nominal one by scaling capacitance by 1.12 and 0.88 and leave resistance as
it is. The extractors differ. The flow wrote its SPEF with the router's own
extraction, and sign-off uses OpenROAD's ``extract_parasitics`` on the final
DEF. Net by net at slow:

======================= ================= ====================== ==========
nets (top)              total C, flow /   C ratio, p10 p50 p90   R
                        sign-off (pF)
======================= ================= ====================== ==========
clock (901)             14.65 / 13.62     1.04  1.11  1.16       -0.5%
over 500 um (826)       168.4 / 167.0     0.99  1.01  1.02       -0.6%
other (23,511)          261.6 / 254.6     1.00  1.07  1.19       -0.7%
tile, all               330.2 / 319.6     median 1.08 to 1.09    -0.8%
======================= ================= ====================== ==========

A fit over the nets puts the excess at about 0.04 fF per Via1 and Via2 and
0.035 fF per patch, with Metal2 about 6% high. None of the router's extraction
settings closed it to better than 57 ps on the worst paths.

On the ten worst sign-off paths the slack difference is almost all in the
cells, which drive more load in the flow's files. The clock nets carry 7% more
capacitance there too, so launch and capture both arrive about 18 ps later
and nearly cancel. The tile's Liberty view accounts for none of it, since
none of those paths crosses a tile edge.

=================================== ========= ========= ======= ======= ======= =======
endpoint                            flow      sign-off  gain    cells   nets    clocks
                                    SPEF      SPEF      (ps)    (ps)    (ps)    (ps)
=================================== ========= ========= ======= ======= ======= =======
``u_table.table_rdata[9]``          +0.042    +0.112    +69.2   +69.5   -6.4    +1.4
``u_lane2.write_data[12]``          +0.133    +0.171    +38.3   +40.7   -7.9    +5.5
``u_lane2.port_a_din[30]``          +0.123    +0.214    +91.1   +83.1   +0.3    +7.0
``u_lane3.cor_din[13]``             +0.143    +0.218    +75.2   +76.8   -6.2    +5.8
``u_table.table_done``              +0.201    +0.279    +77.3   +71.9   -0.1    +5.3
``u_tile0..3 trk_angle[23]``        +0.161    +0.245    +83.9   +84.1   +0.2    +0.5
=================================== ========= ========= ======= ======= ======= =======

The remaining part of each gain is the common path's credit and the setup
time.

Fix
---

``write_corner_spefs`` in ``flow/metrics.tcl`` keeps the router's extraction,
which refuses a layout with shorts, but writes the SPEF from OpenROAD's
extractor (``flow/extract.tcl``) on the stage's DEF with the same rules and
via resistances. Re-extracted so, the R37 files equalled sign-off's net by
net (the top's nominal file was equal but for its date), and flat timing read
+0.112 ns at func slow against sign-off's +0.1115 ns, with no difference on
the 15 worst paths. Hold read +0.221 ns at slow and +0.097 ns at fast, equal
to sign-off's. The tile's views written from the new files timed the top at
+0.1115 ns as well. The extraction takes about 30 s on the top and 40 s on the
tile. Every stage from the clock tree on now repairs and judges on the same
parasitics as sign-off, so the R37 margin of 70 ps between the flow's last
figure and sign-off's is gone.

Not compared
------------

Shift mode was not compared here, since its constraints changed in R40. Func
setup at fast read 2.627 ns against sign-off's 2.625 ns, and the 2 ps was not
looked into.
