Primula-ENC integration notes
=============================

Primula-ENC is delivered as one hard macro, ``primula_enc``, that contains
its four track tiles and its eight SRAMs. The chip sees only the top's ports
(``doc/interface.rst``) and its supply pins. This document lists what is handed to
chip integration and what the chip must provide.

Hand-off views
--------------

``make handoff`` rebuilds every view from the checkout and gathers them in
``build/handoff/``.

============================== ===================================================
view                           content
============================== ===================================================
``primula_enc.gds``            top GDS, tiles and SRAMs merged
``primula_enc.v``              routed netlist of the top, tiles as instances
``primula_enc_<corner>.spef``  top parasitics at slow and fast
``primula_enc_func.sdc``       constraints in functional mode
``primula_enc_shift.sdc``      constraints in scan shift
``track_tile.lef``             tile abstract
``track_tile_slow.lib``        tile timing model, slow_1p08V_125C
``track_tile_fast.lib``        tile timing model, fast_1p32V_m40C
``track_tile.v``               routed netlist of the tile
``track_tile_<corner>.spef``   tile parasitics, read with ``-path u_tile<k>``
============================== ===================================================

The tile views are for flat timing of the whole block. The SRAM views are
the kit's own (``RM_IHPSG13_1P_256x32_c2_bm_bist`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist``), with the fast_1p32V_m55C file at the
fast corner.

Clocks and resets
-----------------

``clk_core`` (155 MHz) and ``clk_reg`` (25 MHz) are asynchronous and enter on
the west edge. The block synchronizes each reset in its own domain, so
``rst_core_n`` and ``rst_reg_n`` can be asserted at any time and released
without regard to the clocks. Either reset can be applied alone. SRAM
contents survive both, so the correction tables need not be loaded again
after a reset.

Port timing
-----------

Port budgets count from the mean arrival of the block's clock at its port
registers. The chip's clock tree must therefore deliver ``clk_core`` to the
ADC front end and to the position consumer with the same latency as to this
block's clock pin, within the chip's own skew budget.

=================== ===============================================
ports               budget
=================== ===============================================
``adc_*``           input delay at most 2.6 ns, at least 0 ns
``pos_*``           output delay at most 3.2 ns, at least 0 ns
``reg_*``           18 ns each way on ``clk_reg``
``scan_*``          18 ns each way in scan shift at 25 MHz
=================== ===============================================

Every input is characterized with a ``sg13g2_buf_4`` driver and every output
with a 20 fF load.

Physical
--------

The ADC inputs are on the south edge, each track's pins under its tile, and
every other port is on the west edge. The block routes signals on Metal1 to
Metal5 and must not be routed over by the chip on those layers. Its supply
enters through the TopMetal1 and TopMetal2 ring, which the chip's grid
connects to. A 300 x 300 um area at the north-east corner is kept free of
cells and of signal routing on Metal1 to Metal5 for the trim fuse bank.

Scan
----

The block has 11 scan chains (``scan_in[10:0]``, ``scan_out[10:0]``). Chains 0
to 7 run through the tiles, chains 8 and 9 through the top's ``clk_core``
registers and chain 10 through its ``clk_reg`` registers, so no chain
crosses a clock domain. Chain lengths are listed in the build's
``scan_chains.txt``. In scan mode the resets come straight from the reset
ports, and ``scan_en`` opens every clock gate.
