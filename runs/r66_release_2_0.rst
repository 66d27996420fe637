R66: release 2.0's layouts and their sign-off in the work tree
==============================================================

Release 2.0 is built by ``make lp``: ECO 2's sources with the revision's
patches (``eco/lp/``), synthesis of both levels, the released flow on
release 1.4's outlines and pins (``OUTLINE_FROM``), spares and decap by
release 1.3's stage and plan, the GDS and the tile's views one corner a
session. The layouts below were laid in the work tree between commits
d91d115 and the design commit of release 2.0, at 8 router threads. R66 is
the whole sign-off of ``track_tile_lp`` and ``primula_enc_lp`` on the last
of them, without ``--record``.

Steps
-----

Each step was judged by the flow's own figures after the tree and the ECO
stage, the flat timing check and sign-off's ``--only
slack,electrical,power,clocks``.

============================================= ========= ========= ========= ==========================
layout                                        tile      top       crossing  power, tile / top own
                                              setup     setup     skew slow
============================================= ========= ========= ========= ==========================
release 1.4 (R62)                             +0.040    +0.066    135 ps    42.89 / 48.75 mW
tree only, release 1.4's RTL (R65)            +0.164    +0.075              35.77 / 42.49 mW
gates and tree, skew bound 0.15 ns            +0.041    +0.055    183 ps    35.67 / 40.03 mW
as above, trims counted as the pin's whole    +0.041              159 ps
arrival
gates and tree, skew bound 0.08 ns, trims     +0.035    +0.047    129 ps    35.91 / 39.01 mW
sized from ``buf_4`` up
============================================= ========= ========= ========= ==========================

Setup is sign-off's at slow (flow's ECO stage for the tree-only row), and
the power is sign-off's power check.

Crossing skew. With leaves of ``buf_2`` and ``buf_4`` driving eight
registers each, the arrivals at the tile's port registers spread over 139 ps
(1.191 to 1.329 ns behind the clock pin, slow) against 90 ps in release
1.4, and the top's arrivals at the registers that pair with them spread too:
over each tile's pairs, top minus tile ranged over 189 to 251 ps. The tree
builder had a skew bound of 0.15 ns, which it spends on timing. The trims of
the tile entries then missed by up to 57 ps, because the ECO stage sized only
the last of its ``buf_8`` trim buffers and one buffer is worth about
0.1 ns. The worst pair was ``u_tile1/u_projection.trk_residual[10]`` to
``u_nonius.residual_24[26]`` at 183 ps. A bound of 0.08 ns (tried in a
folder of its own at 6 threads) brought the spreads to 115 to 210 ps, and
the ECO stage now sizes every trim buffer from ``buf_4`` up on the pin's
whole arrival (``TRIM_BY_TOTAL``): the trims land within 13 to 20 ps of
their aim (+0.158, +0.101, +0.159 and +0.149 ns against +0.145, +0.111,
+0.172 and +0.129 ns), and the flat skew is 129 ps at slow and 91 ps at
fast.

Parasitics. The first layout's flat timing found one driver without
parasitics over its allowance: ``_28015_``, a buffer of the tie that the
RTL puts on ``scan_out[9]``. Scan stitching takes the port off that net and
leaves the buffer on it, and repair later gives the buffer the tie's other
load (``u_nonius.tol_upper[23]``), so the net kept the port's name and its
parasitics were read back onto the port's net. The revision's place stage
renames such a net (``RENAME_SCAN_TIES``); the released layouts keep theirs
and stay byte-equal, which a rebuild of releases 1.1 to 1.4 with the
changed scripts confirmed.

Slack against release 1.4
-------------------------

The tile's setup fell 4.7 ps and its hold rose. At the top the setup fell
18.7 ps and the shift removal 15.9 ps.

* Setup at the top: ``u_table.u_lane0.cor_capture[28]`` to
  ``u_table.u_lane0.product_low_32[23]``, +0.047 ns. The launch register
  drives 491 fF (1.33 ns from its clock), and its leaf is a ``buf_2`` with
  eight registers (0.23 ns, 145 ps slew), so it launches 3.34 ns after the
  edge. Release 1.4's worst path was ``u_reg_file.access_wdata[15]`` to
  ``u_table.u_lane3.write_data[15]`` at +0.066 ns.
* Removal in shift at fast: ``rst_reg_n`` to ``u_reset_reg.second_stage``,
  +0.009 ns (release 1.4: +0.025 ns to ``first_stage``). The ``clk_reg``
  tree's latency rose from 1.02 to 1.30 ns with the smaller cells, so its
  registers' clocks come later against the port's fixed reset. Func takes
  the resets as asynchronous, and the flow does not repair this arc.

Hold and repair buffers
-----------------------

========================== ============== ==============
cells                      release 1.4    release 2.0
========================== ============== ==============
tile hold buffers          0              0
tile repair buffers        8,610          8,953
tile clock tree            587            397
top hold buffers           742            1,004
top repair buffers         4,768          4,736
top clock tree             914            972
========================== ============== ==============

The top's hold buffers rose by 262, mostly into the data and scan inputs of
the gated lane registers (``port_a_din``, ``learn_rdata``, ``cor_din``),
whose clocks arrive behind their gates later than those of the registers
that feed them. They take 0.11 mW. The flow repairs hold as released, with
delay cells on the ends under its margin.

Sign-off and own checks in the work tree
----------------------------------------

The whole sign-off of ``track_tile_lp`` passed 29 checks and failed only
``record``, since ``runs/signoff.csv`` had no row for it yet; that of
``primula_enc_lp`` passed 30 and failed ``record`` and ``levels``, which
wants the tile's run to pass. Its goals, the power of 209.2 mW among them,
passed.

==================================== ===========================================
own check (``make lp-checks``)       result
==================================== ===========================================
floorplan against release 1.4        outline, 198 and 281 pins, 12 macros equal
routed floorplan, utilization        tile 62.1%, band 62.7%, 15 of 15 at the top
spares and their broken copies       40 and 81 groups with full reach; both
                                     copies fail
table loop                           13 on every track
flat timing                          pass; crossing skew 129 ps slow, 91 fast
IR sum                               0.05% + 0.13% = 0.18% (run after the top's
                                     report existed)
scan shift                           all 11 chains, 1,203 to 2,037 flops
slices                               0 of 1,124 moved
router checks of the final layouts   pass
equivalence with the revision's RTL  tile 7 s, top 4 s
equivalence with release 1.4's RTL   top direct 4 s; release 1.4's routed tile
                                     against the revision's RTL 64 s
bad copies of the gate enables       not equivalent (exit 1) at both levels
four-state run                       ``resets`` and ``startup`` pass
case regeneration                    every case equal
==================================== ===========================================

The revision's routed tile against release 1.4's RTL directly (``make
lp-equiv-14-tile``) ended in no answer after 874 s at 4 threads, with 130
data inputs of registers behind multipliers undecided. Earlier runs on the
tile of the first layout left 107 open after 1,596 s at 6 threads, and 103 to
142 open after 600 to 900 s at 8 threads with hints from the revision's
synthesis or with release 1.4's RTL synthesized to build its multipliers
like the revision's. It stays a listed miss.
