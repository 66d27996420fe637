Worst paths at placement
========================

The figures are from R16, the placed layouts of commit 28c7d22 (H = 2), at
the slow corner with ideal clocks, 5% derates and 0.2 ns of setup
uncertainty. Depth counts the cells on the path, buffers included.

Top
---

======= ===== =================================================== ================================================
slack   depth start                                               end
======= ===== =================================================== ================================================
-0.04   20    ``u_reset_core.second_stage``                       ``u_tile3/rst_core_n``
+0.04   20    ``u_reset_core.second_stage``                       ``u_tile2/rst_core_n``
+0.19   4     ``u_table.u_lane1.u_learn_ram.u_macro`` (B_DOUT)    ``u_table.u_lane1.learn_capture[31]``
+0.20   4     ``u_table.u_lane1.u_cor_ram.u_macro`` (A_DOUT)      ``u_table.u_lane1.cor_capture[27]``
======= ===== =================================================== ================================================

The core reset leaves ``u_reset_core`` near the west edge, passes the
``scan_mode`` multiplexer and 18 buffers over about 2.3 mm, and reaches tile
3 after 2.60 ns, against the 2.0 ns that the tile's budget leaves the top. The
tile needs 3.69 ns behind its pin for its own reset tree. One reset register
for each tile, placed at the tile's north edge and fed from the
synchronizer's second stage, would split the path in two. Its release would
come one cycle later in every tile alike.

The SRAM read paths end in the capture registers after two to four cells,
so their time goes to the macro's clock to output. The SRAM inputs have 3.6 ns
to spare (``u_table.u_lane0.u_learn_ram.u_macro/B_MEN`` at H = 4), so the
planned advance of the SRAM clock by about 0.7 ns moves slack from the inputs
to these read paths.

Hold at the fast corner, with ideal clocks, misses by up to 0.64 ns at the
learning tables' data inputs (``u_table.u_lane*.write_data[*]`` and
``port_a_din[*]`` to ``u_learn_ram.u_macro``). The advanced SRAM clock and hold
buffers at the clock tree stage are to take this.

Tile
----

======= ===== ================================================== ==================================================
slack   depth start                                              end
======= ===== ================================================== ==================================================
+0.48   34    ``u_observer.observer_angle[10]``                  ``harmonics.u_harmonic_estimate.angle_ahead[23]``
+0.48   33    ``u_projection.angle_22[7]``                       ``u_projection.trk_angle[23]``
+0.49   31    ``harmonics.u_harmonic_estimate.cosine[1][2]``     ``harmonics.u_harmonic_estimate.fundamental_cosine_product[27]``
+0.50   35    ``harmonics.u_harmonic_estimate.cosine[2][2]``     ``harmonics.u_harmonic_estimate.product[3][22]``
+0.50   32    ``u_config.address[0]``                            ``u_conditioning.quad_high[22]``
======= ===== ================================================== ==================================================

The tile meets setup with 0.48 ns. The observer's angle, the projection's sum
and the harmonic products end within 20 ps of each other, with 31 to 35 cells
a path, so no single path stands out. At H = 4 (commit b1708b6) the CORDIC
stages, with two 26-bit carry chains a stage, joined them at +0.40 ns.
