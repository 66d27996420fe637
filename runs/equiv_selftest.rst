The equivalence check on a broken netlist
=========================================

The equivalence check of the routed netlists (``make equiv``) was run on
copies in which one gate had been swapped, to show that it finds a wrong
netlist. In each copy the first ``sg13g2_nand2_1`` of the netlist was replaced
by a ``sg13g2_nor2_1``, which has the same pins. The copies are made by
``make equiv-bad`` under ``build/equiv/bad/``, and the target fails unless the
checker reports both copies as not equivalent (exit code 1). The checker ran
with 8 threads, on the routed netlists of both levels (``6_final.v``), while
other jobs kept the machine's load near 13.

=============== ===================== ================================== ======
level           swapped instance      first difference                   time
=============== ===================== ================================== ======
``track_tile``  ``_24660_``           output ``trk_status[0]``           67 s
                (net ``_00033_``)
``primula_enc`` ``_14404_``           SRAM pin ``A_REN`` of              29 s
                (net ``_00801_``)     ``u_table.u_lane1.u_learn_ram``
=============== ===================== ================================== ======

In both copies the checker named the swapped instance as the one change that
mends every difference (10 differing points in the tile, 176 in the top). At
the top it also found that the output of ``_14404_`` should be the complement
of the reference's net. The checker's own lines are kept in
``tools/README.rst``.

============================= =================== ===================
netlist                       ``track_tile``      ``primula_enc``
============================= =================== ===================
routed                        equal, exit 0, 10 s equal, exit 0, 3 s
one gate swapped              differ, exit 1,     differ, exit 1,
                              67 s                29 s
============================= =================== ===================

Two further runs fail as a check that cannot run must. A missing netlist stops
``make equiv-tile`` before the checker starts, and a budget of 5 s on the
broken tile ends in no answer (exit code 2), which fails ``make equiv-bad``.

The whole of ``make equiv`` took 1 min 56 s. At the top the rule against
pulses on clocks and clears is off, since it gives no answer with two clocks,
so such pulses are not checked there.
