Worst paths at placement
========================

The figures are from R16 and R17, the placed layouts of commit 28c7d22
(H = 2), at the slow corner with ideal clocks, 5% derates and 0.2 ns of setup
uncertainty. Depth counts the cells on the path, buffers included.

Top
---

======= ===== =================================================== ================================================
slack   depth start                                               end
======= ===== =================================================== ================================================
-0.04   20    ``u_reset_core.second_stage``                       ``u_tile3/rst_core_n`` (R16)
+0.22   13    ``u_reset_core.second_stage``                       ``u_tile0/rst_core_n`` (R17)
+0.26   27    ``u_table.u_lane0.fraction_31[11]``                 ``u_table.u_lane0.product_high_32[23]`` (R17)
+0.27   3     ``u_table.u_lane1.u_learn_ram.u_macro`` (B_DOUT)    ``u_table.u_lane1.learn_capture[11]`` (R17)
+0.29   4     ``u_table.u_lane0.u_cor_ram.u_macro`` (A_DOUT)      ``u_table.u_lane0.cor_capture[19]`` (R17)
======= ===== =================================================== ================================================

In R16 the core reset left ``u_reset_core`` near the west edge, passed the
``scan_mode`` multiplexer and 18 buffers over about 2.3 mm, and reached tile
3 after 2.60 ns, against the 2.0 ns that the tile's budget leaves the top. The
tile needs 3.69 ns behind its pin for its own reset tree. With the
synchronizer fixed above the middle of the tiles (R17, r17_reset_anchor.rst)
the path meets with 0.22 ns. One reset register for each tile, placed at the
tile's north edge and fed from the synchronizer's second stage, would split
the path in two and keep it off the top's clock after the tree. Its release
would come one cycle later in every tile alike.

The SRAM read paths end in the capture registers after two to four cells,
so their time goes to the macro's clock to output. The SRAM inputs have 3.6 ns
to spare (``u_table.u_lane0.u_learn_ram.u_macro/B_MEN`` at H = 4), so the
planned advance of the SRAM clock by about 0.7 ns moves slack from the inputs
to these read paths.

Hold at the fast corner, with ideal clocks, misses by up to 0.64 ns at the
learning tables' data inputs (``u_table.u_lane*.write_data[*]`` and
``port_a_din[*]`` to ``u_learn_ram.u_macro``). With the SRAM clocks advanced
by 0.7 ns (tried with ideal clocks in R23, r23_sram_clock_advance.rst) hold
meets with 0.04 ns and setup rises to +0.38 ns.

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
