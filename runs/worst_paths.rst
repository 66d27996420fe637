Worst paths at placement
========================

The figures are from the placed layouts of the RTL at commit b1708b6
(H = 4), the top with the grid of 28c7d22, at the slow corner with ideal clocks, 5%
derates and 0.2 ns of setup uncertainty. Both levels meet setup at
placement, so nothing here needs a change now. The tables show where the
clock will bind first. Depth counts the cells on the path, buffers included.

Tile
----

======= ===== ================================================== ==================================================
slack   depth start                                              end
======= ===== ================================================== ==================================================
+0.40   32    ``harmonics.u_harmonic_estimate.cosine[1][1]``     ``harmonics.u_harmonic_estimate.fundamental_cosine_product[25]``
+0.40   31    ``harmonics.u_harmonic_estimate.cosine[3][1]``     ``harmonics.u_harmonic_estimate.product[5][24]``
+0.41   33    ``harmonics.u_lms.coefficient[9][7]``              ``harmonics.u_harmonic_estimate.product[9][26]``
+0.41   36    ``u_cordic.slice_x_16[18]``                        ``u_cordic.slice_x_17[11]``
+0.41   30    ``u_observer.observer_angle[10]``                  ``harmonics.u_harmonic_estimate.angle_ahead[23]``
+0.41   37    ``u_sector_correction.angle_20[1]``                ``u_observer.observer_angle[30]``
======= ===== ================================================== ==================================================

The harmonic estimate's products, the CORDIC stages (two micro-rotations, so
two 26-bit carry chains, a stage) and the observer's angle sum all end within
20 ps of each other, with 30 to 37 cells a path. The tile has no single path
to shorten: a faster clock would need a stage more in each of them.

Top
---

======= ===== ================================================== ==================================================
slack   depth start                                              end
======= ===== ================================================== ==================================================
+0.16   3     ``u_table.u_lane0.u_learn_ram.u_macro`` (B_DOUT)   ``u_table.u_lane0.learn_capture[9]``
+0.25   3     ``u_table.u_lane1.u_cor_ram.u_macro`` (A_DOUT)     ``u_table.u_lane1.cor_capture[26]``
+0.26   27    ``u_nonius.angle0_26[4]``                          ``u_nonius.level2_27[27]``
======= ===== ================================================== ==================================================

The SRAM read paths end in the capture registers after two or three cells,
so their time goes to the macro's clock to output. The SRAM inputs have 3.6 ns
to spare (``u_table.u_lane0.u_learn_ram.u_macro/B_MEN``), so the planned
advance of the SRAM clock by about 0.7 ns moves slack from the inputs to these
read paths. The nonius levels are the top's longest logic.

Hold at the fast corner, with ideal clocks, misses by up to 0.65 ns at the
learning tables' data inputs (``u_table.u_lane*.write_data[*]`` and
``port_a_din[*]`` to ``u_learn_ram.u_macro``). The advanced SRAM clock and hold
buffers at the clock tree stage are to take this.

Before the RTL of R10, the worst path of the top ran from
``u_reset_core.second_stage`` through 21 buffers to the reset pin of tile 3
(-0.30 ns). A reset register at each tile's north edge would take that
distance off the path, should it come back.
