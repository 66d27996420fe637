R24: the tile's clock tree
==========================

The tile has 2,179 flops on ``clk_core`` and one clock gate
(``harmonics.u_lms.u_clock_gate``) in front of 215 of them. The tree was
built on the placed tile of commit 1dfea19 with a fanout of 8 at the leaves,
and each setting was judged by the tree builder's own latency and by the
spread of the register arrivals that the timer gives at the slow corner.

A first tree was built from an entry buffer inserted by hand at the clock
pin, with the entry net and the gated net named as the tree's nets. The gated
branch then got a tree of its own that was not balanced against the rest::

    [WARNING CTS-0928] By the timer the registers of clk_core lie 945.1 ps apart

Built from the clock port instead, the tree balances the gated branch, and
its root buffer (``clkbuf_0_clk_core``) lands at the clock pin by itself
(at 343.7, 1043.3 um, below the pin at 351.3, 1054.6 um), so no entry buffer
is inserted by hand.

=== ========================================== ===== =========== ========== ======= ========
run settings                                   depth latency ns  spread ps  buffers setup ns
=== ========================================== ===== =========== ========== ======= ========
a   distance 160, skew 0.10                    16-17 1.92-1.96   238        612     +0.278
b   distance 160                               12-14 1.58-1.63   n/a        601     +0.360
c   a, buffers 4/8/16                          13-15 1.68-1.74   232        617     +0.305
d   a, slew 0.15                               16-18 1.85-1.92   255        785     +0.288
e   distance 300, skew 0.15, slew 0.15,        9     1.30-1.34   176        546     +0.338
    buffers 8/16
f   e, skew 0.10, cluster span 100 um          9-10  1.32-1.41   226        382     +0.314
g   e, buffers 16 only, distance 400           9     1.27-1.32   180        538     +0.382
h   e, buffers 4/8/16, slew 0.12               9-10  1.47-1.52   199        761     +0.312
=== ========================================== ===== =========== ========== ======= ========

Setting e is kept (``flow/cts.tcl``). It halves the depth and takes 0.6 ns
of insertion delay off setting a, which the top's tree would otherwise have
to start early at every tile pin. Setting g is as fast but puts 9,000 um2
more of buffer area into the tile. The spread includes the gated branch,
which the tree reaches 0.68 ns ahead of its last register.

On the routed tile the slow view gives an insertion delay of 1.11 to 1.17 ns
on its latest registers and 1.02 to 1.08 ns on its earliest, for input slews
up to 0.1 ns, and 0.50 ns at the fast corner.
