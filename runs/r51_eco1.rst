R51: ECO 1 on the routed release 1.1 tile
=========================================

ECO 1 adds the LMS speed gate (``doc/plan.rst``, Speed gate) to the routed
tile of release 1.1 without laying the tile out again. The RTL, model and test
changes are patches under ``eco/eco1/``, which ``make eco1`` applies to a copy
of the sources in ``build/eco1/src``. The stage script is
``flow/eco_layout.tcl``, and the top's is ``flow/eco_top.tcl``.

The patch
---------

The patched tile was synthesized with the release script and constraints.
It has five registers more than the release netlist (2,399 against 2,394):
the four bits of ``LMS_MIN_SPEED`` in ``u_config`` and ``below_min_speed`` in
the LMS. The ECO stage swaps its flops for their scan twins and stitches them
in the chain order that it reads from the routed release tile, with each new
flop after the last release flop of its unit (``flow/eco_netlist.tcl``). The
router's netlist update then compared this netlist with the routed checkpoint
register by register, proved 4,512 nets equal and changed only the logic
whose function differs: 30 register, block and port inputs took other
signals, 11 release cells went and 65 cells came. The same update with the
release netlist changed nothing (``tools/logs/eco1_update_netlist.txt``).

The removed cells are ten gates of the read-back multiplexer of ``LMS_CTRL``
bits 4, 6 and 7 (seven ``a22oi`` and three ``and4``) and an inverter on
``LMS_ENABLE`` whose loads, in the accumulate and clear logic, now read
``adapt``. They are listed under ``frozen.except`` in
``signoff/track_tile_eco1.toml``.

Placement and routing
---------------------

Three runs of the stage decided its form. Each started from the same routed
release tile and routed the patch in detail with no router violation and no
antenna.

=========================================== =========== ========== ============= =========================
run of the stage                            setup, slow hold, fast cells added   release cells changed
=========================================== =========== ========== ============= =========================
new cells where the update put them         -0.014 ns   +0.061 ns  65            none
  and one round of setup repair             +0.010 ns   +0.061 ns  65            1 resized
new cells at the mean of their connections  +0.047 ns   +0.061 ns  65            none
  with the fanout of the patch's nets       +0.046 ns   +0.061 ns  71            none
=========================================== =========== ========== ============= =========================

Slacks are the stage's own, on OpenROAD's extraction at both corners in one
session; the release tile reads +0.048 and +0.061 ns there.

In the first run the update's own places put the new read-back gates beside
the nearest free sites, up to 100 um from the registers that they read. One
of them loaded ``u_config.off_sin[6]``, whose net to the conditioning grew
from 0.04 to 0.19 pF, and the path to ``u_conditioning.slice_y_2[7]`` lost
the slack. Each new cell now starts at the mean of the cells that it connects
to, leaving out clock, reset and scan-enable nets, and is legalized with
every release cell locked.

Sign-off's electrical check of that layout found seven pins over the fanout
limit of 8, all from the patch: the velocity's sign bit (13, from the nine XOR
gates of the ones' complement), five nets that took one load more, and the
clock leaf that took two of the new registers. A repair of the whole tile
(``repair_design``) mended them with 22 buffers but resized three release
inverters and moved three release cells. The stage now puts each new register
on the nearest clock leaf with room under the limit, and feeds the new loads
of a net that the patch takes over the limit through buffers of their own,
placed among those loads: six buffers, and no release cell is resized or
moved. The velocity's sign bit then drives its release loads and one buffer
for the eight new gates.

Each legalization locked the release cells and afterwards set them back to
PLACED, which took the fixed status off the 1,124 slice registers. Sign-off
passed that layout in R52, but the routed floorplan check failed it. The
stage now gives each release cell back its own status (592744a).

The frozen figures of the final layout are those of sign-off's ``frozen``
check in R52: 71 cells added, 11 removed, 0 resized, 0 moved and 275 nets
rerouted.

The top
-------

The top keeps its release checkpoint. ``flow/eco_top.tcl`` reads it with the
patched tile's timing views and extracts it again, and stops if the new views
leave a miss. The top's DEF, netlist and parasitics are byte-equal to
release 1.1's (R48), and only its GDS changes, since it holds the patched
tile. The flow's own timing of the top with the new views read +0.062 ns of
setup and +0.100 ns of hold.
