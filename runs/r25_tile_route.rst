R25 and R26: routing the tile, and buffers at its ports
=======================================================

Global routing adjustments
--------------------------

The first route took the adjustments that shortened detailed routing on
other IHP blocks (0.65 on Metal2, 0.15 above). Detailed routing then
finished in a minute with no violation, but the global route ended over the
adjusted capacity::

    [INFO GRT-9010] 365 gcell edges exceed the adjusted capacity by 395 tracks; all have free tracks.

and by 748 tracks after timing repair. Every edge over capacity lay on
Metal2 and Metal3 in the CORDIC columns. Lower adjustments were tried on the
same clock tree:

=== ====================== ============ ============= ========= ========
run Metal2, Metal3-Metal5  overflow     overflow      router    setup ns
                           first route  after repair  DRC
=== ====================== ============ ============= ========= ========
a   0.65, 0.15             395          748           0         +0.219
b   0.30, 0.15             28           18            0         +0.379
c   0.15, 0.05             2            2             0         +0.301
d   0.15, 0.00             0            0             0         +0.362
=== ====================== ============ ============= ========= ========

Setting d is kept for the tile. Detailed routing takes 30 to 40 s at eight
threads with it. The setup figures of run a come from the global-route
estimates, since that run did not yet read the extracted wires back.

A route with no congestion writes no congestion report, so the first
version read the report of an earlier run and claimed 748 for a clean route.
The route stage now deletes the reports before it routes.

Port buffers
------------

A partial sign-off of the routed tile failed on the ports::

    FAIL  electrical   18 of 19 items passed
            fail port_buffers: 110 ports meet logic with no buffer or pad between

Each switching port now gets a ``sg13g2_buf_2`` ahead of the clock tree. The
stage-1 slice registers and the first scan flops are dont_touch from
placement, so 30 inputs (``adc_*``, ``scan_in[*]``) were still refused
(RSZ-0085), and 5 of them came out unbuffered. The clock tree stage now lifts
dont_touch for the buffering and sets it again. 77 input and 101 output
buffers are inserted, and the router settings keep them through later
repairs.

=== ============================= ============= ======== ======== =========
run ports                         unbuffered    setup ns hold ns  cells
=== ============================= ============= ======== ======== =========
R25 no port buffers               110           +0.362   +0.065   32,903
R26 buffers, dont_touch kept      5             +0.359   +0.089   33,066
R26 buffers, dont_touch lifted    0             +0.339   +0.112   33,133
=== ============================= ============= ======== ======== =========

The setup and hold figures are at the end of routing, on extracted wires.
