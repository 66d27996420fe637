R40: timing scan_en in shift mode
=================================

Up to release 1.0 both sign-off modes held ``scan_en`` by case analysis: 0 in
func and 1 in shift. Its arrival at the scan flops' SE pins and at the clock
gates' test enables was never timed, although the tester switches it between
shift and capture under the 40 ns shift clock. The constraints now hold only
``scan_mode`` in shift and time ``scan_en`` as an input under its shift
budget (18 ns at the top, 24 ns at the tile's pin). Func keeps it at 0. At the
top, chain 10 shifts on ``clk_reg``, so ``scan_en`` is also given an input
delay on ``clk_reg``, and each of its two launches is timed only into its own
clock's registers.

On the R37 layouts
------------------

With the kit's Liberty (R39's views) and only the constraints changed, sign-off
gave these shift figures:

=============================== ================ =================
shift, sign-off                 scan_en by case  scan_en timed
=============================== ================ =================
tile setup, slow                +14.584 ns       +2.261 ns
tile setup, fast                +15.362 ns       +10.480 ns
tile hold, fast                 +0.095 ns        +0.095 ns
top setup, slow                 +2.442 ns        +2.442 ns
top, worst scan_en path, slow                    +4.437 ns
top hold, fast                  +0.029 ns        +0.029 ns
=============================== ================ =================

In the tile the worst ``scan_en`` path reached
``harmonics.u_lms.regressors_4[23]/SCE`` 12.9 ns after the port, through 36
single-drive buffers and inverters (``load_slew*``, ``rebuffer*``). The top's
own distribution was alike, 13 ns to ``u_table.u_lane3.learn_rdata[1]``. The
flow had set a false setup path from ``scan_en``, so repair buffered it for
slew and fanout alone and never for delay.

First layout with the kit's files
---------------------------------

The first rebuild with the kit's Liberty (R40a, commit 9249a5d) closed at
sign-off: tile setup +0.131 ns and hold +0.107 ns, top setup +0.168 ns and
hold +0.040 ns, with slack, electrical and clocks passing. Flat timing then
found shift setup at -2.763 ns on 19,460 top-to-tile endpoints, all
``scan_en``. The tile's Liberty views are written from the flow's constraints,
and with the flow's false path they carried no setup arc for ``scan_en``, so
the top's sign-off could not see the tile's 13 ns of internal delay. The top
delivered ``scan_en`` to the tile pins at about 27 ns against the tile's 24 ns
budget, and the tile's chain then ran past the 40 ns edge.

The first route of that rebuild also stopped in extraction on two shorts
between ``u_nonius`` flops' Q nets and VDD on Metal1. Both flops stood against
the north-east keep-out, whose routing blockage on Metal1 to Metal5 took the
only track beside the Q pin. The router's via on the next track touched the
cell's own VDD bar, and rerouting the two nets first, or off the tracks, gave
the same wires. The rows now stop 0.96 um short of the keep-out's metal.

Fix
---

The flow no longer sets the false path, and the tile's views carry the
``scan_en`` arcs. Two bounds were tried for the flow:

* the func port budget, 2 ns of input delay in the 6.45 ns period (R40b). The
  tile's tree met it, at 6,700 um2 more cell area than the chain, which took
  the tile core to 63.2%. At the top ``scan_en`` missed at the tile pins by
  0.47 ns, and the repair of the top left the learning write data 0.54 ns
  short;
* a bound of two core periods, ``set_max_delay 12.9`` from ``scan_en`` in the
  flow at both levels (R40c on). The timing views are written without the
  bound, so that they carry the plain arcs. Sign-off's modes keep 2 ns in
  func, where ``scan_en`` is held at 0, and 18 ns in shift.

The second is kept. Its figures are in ``runs/r42_closure.rst``.
