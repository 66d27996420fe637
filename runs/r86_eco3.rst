R86 and R87: ECO 3, the mends in metal on release 1.4's top
==============================================================

Release 1.4 kept the four faults that releases 2.1 and 3.1 mend
(``runs/r78_mends.rst``). ECO 3 makes the same mends on release 1.4's
routed top in metal only (``doc/plan.rst``, ECO 3). All runs below are in
the work tree, on release 1.4 as ``make eco2`` rebuilds it.

Function before the layout
--------------------------

``make eco3-before`` runs the mends' cases on release 1.4's RTL with the
mends' bench and cases. Each fails as on release 2.0::

    cycle 11251: reg_ack rose after a core reset before core-ready
    cycle 4852: register operation 43 (kind 2, address 805, start 4440) not complete by cycle 4852
    cycle 2724: register operation 23 read 101 expected 00000123 mask ffffffff, got 00005b79
    94 SRAM writes of the device differ from the reference

``make eco3-skew`` passes on the mended RTL with 1,464 SRAM writes compared.

The first gate list proved against the mended RTL only after one change:
the acknowledgement's next value had been built as the release's next value
with its count term gated by ``core_live``, which keeps a hold term that the
RTL does not have where ``CHECK`` meets ``reg_ack`` high (an unreachable
state, so eqcheck ended in no answer, exit 2, on ``reg_ack``). A multiplexer
that takes ``core_live`` where ``CHECK`` would raise the acknowledgement
matches it, and the edit's netlist is then proved equal (``make
eco3-equiv-edit``, exit 0 in 5 s).

R86: layouts that failed
------------------------

R86 is the series of layouts of ``make eco3`` while the stage was written.

============================================ ========== ========= =========================
try                                          setup, ns  markers   cause
============================================ ========== ========= =========================
A: changed nets routed with every other      n/a        2 left    tie nets of spares in
wire held, freeing held nets beside                               groups 43 and 49: Metal1
markers                                                           spacing at a pin of a
                                                                  spare on the same tie net
B: spares of groups 43 and 49 avoided        n/a        0         the global router added
                                                                  a diode (ANTENNA_167)
C: no diode cell allowed, repair by jumpers  -2.132     0         reset recovery through a
                                                                  tree of buffers and
                                                                  multiplexers with 1.1 ns
                                                                  edges and deep subtree
                                                                  chains; freed nets laid
                                                                  round held wires
D: inverters above the first level, two top  -1.559     0         freed nets: the table read
drivers, edge nets hung directly, a cost of                       mux net ``_10045_`` took
40 um for each buffer more on a pin's way                         0.28 pF
E: freed nets bounded to 1.25 times their    -1.702     0         the bound was not kept:
release length and 30 um                                          ``slot_sector[3][3]`` went
                                                                  from 0.153 to 0.477 pF
F: the edit inside an incremental global     -0.002     0         ``rebuffer9624`` moved by
route, detailed router free to move nets                          the router, 33 fF more
G: as F, nets of paths under 0.8 ns bounded  +0.046     0         (sign-off, below)
to 1.1 times their release length and 10 um
============================================ ========== ========= =========================

The first sign-off of G then failed two checks::

    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 5 pins over; worst spare_g58_mux_0/A1 2.837 ns (at most 2.507)
    FAIL  frozen       15 of 16 items passed
            fail listed: 5 frozen.except names that match no change: _07690_, _12999_, _14175_, net7743, ...

The state multiplexers' select came from a NOR 500 um away, so a spare
buffer now drives it. The five nets had their runs split differently but
their metal unchanged, so ``scripts/changed_wiring.py`` compares merged runs
on each layer and track. The layout with both changes (setup +0.045 ns,
hold +0.100 ns in the flow's timing, 0 router violations, 0 antenna nets, 0
cells changed) is the one signed off below.

R87: sign-off
-------------

R87 signs off ``track_tile_eco2`` (release 1.4's tile, unchanged) and
``primula_enc_eco3`` with ``--record`` in the work tree at commit b223df2
plus the changes of the next commit, and runs ``make eco3-checks``.

Both configurations pass::

    SIGNOFF PASS track_tile_eco2: 30 passed; not applicable: macros, rebuilt, levels, faults
    PASS  frozen       16 of 16 items passed, 179 s
    PASS  equiv        6 of 6 items passed, 64 s
    PASS  slack        48 of 48 items passed, 68 s
    SIGNOFF PASS primula_enc_eco3: 31 passed; not applicable: rebuilt, faults, record

``make eco3-checks`` then passes whole::

    frozen except: 1391 nets and 1 patterns, as the stage changed them
    SPARES PASS: 82 groups, 176 spares, 112 tie cells
    mask list: Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
      func slow crossing skew               0.136 ns  (10122 register pairs, limit 0.150 ns at slow, ...)
    FLAT TIMING PASS: both modes at both corners met, crossing skew within 150.0 ps
    SCAN SHIFT PASS: 11 chains intact, lengths 1198 1208 1198 1208 1198 1208 1198 1208 2037 2037 91, 2293 shifts each
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...
    every case of the mends and the reset skew bench fail on release 1.4's RTL

The flat timing check first failed with 773 drivers without parasitics: it
allowed open outputs of spares only, and ECO 3 opens the outputs of 26
release cells that it leaves without loads (the two count inverters of
``reg_port`` and buffers of the old reset tree). The check now counts open
outputs of every standard cell.

R88 is ``signoff run --release`` of ``primula_enc_eco3`` on R87's layout, in
its own folder: SIGNOFF PASS with 32 checks.

================================ =========== ===========
figure                           release 1.4 release 1.5
                                 (R62)       (R87)
================================ =========== ===========
top setup, slow                  +0.0655 ns  +0.053 ns
top hold, fast (``shift``)       +0.025 ns   +0.023 ns
flat crossing skew, slow         135 ps      136 ps
workload power                   220.31 mW   220.36 mW
cells added, removed, resized,   0, 0, 0, 0  0, 0, 0, 0
moved (top)
nets with new wiring (top)       0           1,437
================================ =========== ===========

Not run: a clean-clone record of ECO 3, and ``make signoff`` or ``make
signoff-all`` whole. With ``scan_mode`` at 0 in equivalence and in every
test, the scan-mode inputs of the two new reset multiplexers are not
exercised.
