R28: the top's clock tree, SRAM advance and tile latency
========================================================

The top's ``clk_core`` tree drives 3,882 flops, four clock gates, the 12
clock pins of the eight SRAMs and the clock pins of the four tiles. The
tiles' slow views from the routed tile give an insertion delay of 1.02 to
1.17 ns, and the tree builder balances each tile's clock pin as a sink with
that latency. ``clk_reg`` (90 flops) gets a tree of 7 levels at 0.91 ns.

Without an advance, the SRAM clock pins came out level with the registers
(2.35 to 2.66 ns at slow against a register mean of 2.52 ns), and hold into
the SRAMs missed at the fast corner::

    Found 732 endpoints with hold violations.
    -0.746  -186.104  u_table.u_lane3.u_learn_ram.u_macro/A_DIN[14]

Hold repair then put 1,031 buffers into the band. The SRAM clock pins
(``A_CLK``, ``B_CLK``) are now given a clock latency of -0.7 ns before the
tree is built, and the tree builder builds that latency as skew and drops it.
The SRAMs then sit 0.71 ns ahead of the registers.

=== ==================== ============== ============== ========= ======== =======
run SRAM clock           register mean  SRAM pins      hold ends hold     setup
                         ns (slow)      ns (slow)      at repair buffers  ns
=== ==================== ============== ============== ========= ======== =======
a   with the registers   2.52           2.35-2.66      732       1,031    +0.171
b   0.7 ns ahead         2.84           1.98-2.29      273       256      +0.421
=== ==================== ============== ============== ========= ======== =======

The SRAM figures are the early and late arrivals at slow with the 5%
derates. The advance costs the tree 0.3 ns of latency and takes 2.4 ns from
the SRAM inputs' setup, which still meet with 2.42 ns on the routed top
(``u_table.u_lane3.u_cor_ram.u_macro/A_MEN``). Their hold at fast is
+0.06 ns (``u_table.u_lane1.u_cor_ram.u_macro/A_DIN[29]``), short of the
0.1 ns margin that hold repair aims at. The read paths into the capture
registers meet with 0.52 ns.

Tile latency
------------

Midway between early and late, the tile clock pins are reached at 1.64 to
1.70 ns at slow. The slow view puts the tile's registers 1.02 to 1.13 ns
behind the pin, so they see the clock at 2.66 to 2.83 ns, against 2.80 to
2.87 ns for the top's registers. By the views alone a top register and a
tile register can thus lie up to 0.21 ns apart, over the 0.15 ns allowed,
although only the registers at the tile's ports count.

Flat timing of the routed top of R30 with the four tiles' netlists and
parasitics confirms the miss. The worst pair is ``u_reg_file.cfg_wdata[10]``
against ``u_tile3/u_config.write_data[10]``, whose clocks arrive at 2.92 ns
(late) and 2.46 ns (early) at slow, about 0.19 ns apart before the 5%
derates. The own flat check, which counts the derates, reads 0.572 ns over
10,976 pairs. The top's tree balances each tile pin against the latest
registers of the tile's view (1.15 ns), so the tile's earlier registers
(1.02 to 1.06 ns) run ahead of the top's, and the top's 21 levels of tree
(2.9 ns) add the derates on their own part of each path. A delay of about
0.08 ns put on each tile's clock pin after the tree (insert_buffer on the
pin) would centre the two spreads, and a shallower top tree would cut the
derated part. Neither has been tried.
