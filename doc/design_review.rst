Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and were given only the requirements and the
plan. Each finding below came with a failing case traced through the plan
step by step. The plan was fixed for every finding except DR-14, and each
finding is covered by the test or run named in the last column. A second reading of the plan gave the cases R2-1 to
R2-6, all of which held and were fixed in ``doc/plan.rst`` and ``doc/interface.rst``.

Test cases are the testbench runs of ``doc/verification.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - DR-01
     - Requests passed by toggles. After a core reset alone the last access
       is replayed, or a started access is acknowledged with stale data. A
       register-clock reset alone makes the core run a phantom access.
     - serious
     - Level request and level acknowledgement, each reset to idle in its own
       domain. ``reg_port`` starts only with the synchronized acknowledgement
       low and core-ready high. The core copies address and data on
       acceptance, and a pending request is carried out once the core is
       ready.
     - case ``resets``: each reset alone in mid-access and in idle, an access
       in the first cycle after each reset ends
   * - DR-02
     - The learning clock gate followed the enable, so clearing the enable
       froze updates in flight, which later rewrote a cleared sector.
     - serious
     - Only the accumulate datapath is gated. The gate stays open while any
       read-modify-write stage holds a valid update. Ports, arbitration and
       read return run on the free clock.
     - case ``tables``: learning disabled mid-update, read, cleared, enabled
       again; the same case on the netlist (gate-level run)
   * - DR-03
     - A reset asserted inside an SRAM's setup or hold window writes an
       undefined word.
     - serious
     - MEN, WEN and REN registers take a reset asserted and released on a
       ``clk_core`` edge. Address, data and mask registers have no reset.
       The registers that feed them in the same cycle take an asynchronous
       reset from the same edge-aligned flop, so they hold through the
       reset's first edge.
     - sign-off timing of the synchronous reset paths; case ``resets`` with
       table read-back after core resets at several phases; the reset skew
       bench, which delays the reset to part of the design
   * - DR-04
     - The north band was 508 um tall, 45% utilization against 62%, and a 2P
       table lay under the keep-out's x range.
     - serious
     - All SRAMs west of the keep-out in two rows, band height from the
       measured top cell area at 62%.
     - floorplan check on the placed and routed top (band and tile
       utilization, outline, macro positions)
   * - DR-05
     - A register access to a correction table displaced a lookup, and the
       lane repeated its last result, so the output depended on the clock
       phase.
     - serious
     - The lane holds its entries and interpolates every cycle. It reads the
       SRAM only on a miss, and register accesses take cycles without a
       lookup.
     - case ``workload``: correction-table reads and rewrites during traffic,
       every word compared
   * - DR-06
     - P was a per-tile register, so four writes switched the tracks about 100
       cycles apart and the position was off by about 24 degrees.
     - serious
     - P is one top register driven to all tiles through registers of equal
       depth.
     - case ``projection``: P changed in traffic at high speed, one switch
       point, no rounding flag
   * - DR-07
     - At H = 5 the outline reaches 5.4 mm2.
     - serious
     - H is set nearest 130,000 cells but never so high that the outline
       passes 5 mm2. The tile's routed cell area stays under about 0.52 mm2.
     - first synthesis counts in ``runs/``, outline from the floorplan check
   * - DR-08
     - The table loop was counted from ``trk_*``, which hid two cycles.
     - moderate
     - The budget starts at the observer state register: 13 of 14 cycles.
     - latency check from the observer register to the tile's correction
       register, per track
   * - DR-09
     - One LMS accumulator bank was overwritten by the next frame before the
       sweep read it.
     - moderate
     - Sums are copied to a holding bank at the frame boundary, and the sweep
       reads that bank. The model does the same.
     - case ``harmonics``: LMS convergence, every word compared; mutants in
       the LMS unit
   * - DR-10
     - The harmonic regressors included the sector correction, so order k was
       off by k times the correction.
     - moderate
     - The harmonic projection takes the correction off again.
     - case ``harmonics`` with a non-zero correction table
   * - DR-11
     - A port A read of the word that port B writes in the same cycle returns
       undefined data in silicon, though the kit's model returns the old word.
     - moderate
     - Such a read is answered from the forwarding stages and never issued.
       The SRAM wrapper asserts against a same-address read and write.
     - case ``tables``: reads of the sector being learned at standstill, with
       the wrapper assertion active
   * - DR-12
     - The ADC input buffers in the south margin had no supply rails, and each
       ADC bit needs hold delay at fast.
     - moderate
     - Top rows and Metal1 rails wherever top cells stand, the south margin
       included, with the hold delay placed there.
     - sign-off grid and hold at the top, flat timing hold at the tiles' ADC
       registers
   * - DR-13
     - The SRAM clock advance was sized from read setup, leaving about 0.6 ns
       of input hold to repair on up to 75 inputs a port.
     - moderate
     - SRAM clock pins about 0.7 ns ahead of the lane registers, sized from
       input hold at slow.
     - sign-off setup and hold on every SRAM pin, flat timing script
   * - DR-14
     - A tree balanced to the tiles puts about 3 ns of latency on the output
       registers against a 3.2 ns output budget.
     - moderate
     - No change. Port budgets count from the mean clock arrival, so the
       common latency cancels. Port registers stay within 500 ps of the mean.
     - sign-off clocks check and port budgets at both corners

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - With the shaft parked, a correction entry written after the first
       lookup was never loaded, and after a core reset in sector 0 the
       cleared entry matched sector 0.
     - serious
     - Each held entry has a valid bit. Core reset clears it, and a register
       write to the held sector clears it and stops lookups in flight from
       filling it.
     - case ``startup``
   * - R2-2
     - The observer started at angle 0, so the first words could be wrong yet
       pass the rounding check.
     - serious
     - The observer loads the first valid sample with zero velocity. Status
       bit 1 stays set until every track's residual has stayed within
       ``SETTLE_TOL`` for 255 samples.
     - case ``startup``, first words after reset
   * - R2-3
     - The 8-bit learning count overflowed at any practical speed.
     - moderate
     - At a count of 255 the word is left unchanged until software clears it.
     - case ``learnsat``
   * - R2-4
     - A core reset while a read's acknowledgement returned could acknowledge
       the read with cleared data.
     - serious
     - Core-ready stays low for 32 core cycles per reset. ``reg_port`` raises
       ``reg_ack`` three cycles after capture only if core-ready stayed high
       and a flag set at the capture, which the core reset clears at once,
       is still set, and otherwise repeats the access.
     - case ``resets``: core resets at several offsets across a read's
       return; case ``ack_reset``: core resets up to the edge at which
       ``reg_ack`` would rise
   * - R2-5
     - With gaps in ``adc_valid`` a per-sample velocity doubled the projection.
     - moderate
     - Velocity is per ``clk_core`` cycle. The observer advances every cycle
       and applies its gains only with a valid sample.
     - case ``gaps``
   * - R2-6
     - A position changing sector every cycle starved a correction-table
       access forever and blocked the register port.
     - serious
     - Two entries per lane, so alternation needs no lookup. A waiting access
       of either table ends after 256 cycles with an error bit, and is
       dropped when its request level falls.
     - case ``alternate``; case ``learn_busy`` for the learning table

Found while building the model
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V-1
     - Each vernier level rounded its digit from the raw beats. When a finer
       beat had just crossed a turn that the coarser beat had not reached, a
       digit came out one off while every residual stayed inside the
       tolerance, so a wrong position carried no rounding flag (18 words over
       four cases in the first model runs).
     - serious
     - The levels run from the finest up, and each coarser level rounds
       against the finer beat as refined by the digits already found
       (``doc/plan.rst``, Nonius).
     - every case compares each word with the model; case ``projection``
       requires no word with the rounding flag

Review of ECO 1
---------------

The speed gate of the LMS (``doc/plan.rst``, Speed gate) was reviewed before
its RTL patch was written. The reviewer had no part in the change and was
given the plan's sections on the tile pipeline, the observer, the harmonic
estimate, the LMS and reset, ``doc/interface.rst``, the change itself and the
reference model. The reviewer traced the cases below through the plan and ran
them on a copy of the model with the gate added. The change was then fixed for
every finding, and the RTL and the model were written from the fixed text.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - ECO1-01
     - The shaft holds a speed at the threshold after learning at 0.008
       period per cycle. The harmonic's own error moves ``V / 2^22`` between
       4.99 and 5.007 at setting 5, so the gate opened and closed about 450
       times in 15,500 cycles, samples were accumulated in only part of each
       period, and the coefficients ended 121 to 151 LSB from the injected
       ones.
     - moderate
     - Hysteresis of one step. ``below_min_speed`` is set below the setting,
       cleared above it and kept at it.
     - case ``lms_speed``, hold at the gate (67.8 LSB total against 30.2 LSB
       learned at 0.008)
   * - ECO1-02
     - A write of ``LMS_MIN_SPEED`` in traffic. The text gave the velocity
       "as it stands before the edge" but not the field, so an RTL that fed
       the write data through, as the gains do, would differ from the model
       by one frame's update.
     - minor
     - The field is taken from its register, so a write reaches
       ``below_min_speed`` at the edge after the register takes it and
       ``adapt`` one edge later. ``doc/interface.rst`` states it.
     - case ``lms_speed``, part c, field written in traffic at settings on
       both sides of the speed and equal to its step
   * - ECO1-03
     - ``adapt`` falls while a sweep runs. The coefficients are updated in
       the sweep's remaining edges, which contradicted "the coefficients keep
       their values while adapt is clear".
     - minor
     - Reworded: no new frame completes, a sweep under way completes and
       register writes still apply.
     - case ``lms_speed``, part c
   * - ECO1-04
     - The text named no clock for the new registers. Behind the LMS clock
       gate, ``below_min_speed`` would be stale when the LMS is enabled, and
       a field write with ``LMS_ENABLE`` clear would be lost.
     - minor
     - The field and ``below_min_speed`` run on the free core clock.
     - case ``lms_speed``, LMS switched off and on while gated; the ECO
       layout puts the five registers on free clock leaves
   * - ECO1-05
     - At H = 1 the field's existence was not stated.
     - minor
     - The field is absent at H = 1 and reads 0. The design is built at
       H = 2, so no test covers H = 1.
     - none (H = 2)
   * - ECO1-06
     - The cost left out the nine XOR gates of the ones' complement and the
       loads on ``V[31:22]``, and ``doc/interface.rst`` still showed the old
       ``LMS_CTRL``. Software that wrote ones into bits 7:4, which release
       1.1 ignored, now switches the gate on.
     - minor
     - Cost corrected, the field added to ``doc/interface.rst`` with a note
       on bits 7:4.
     - the ECO record gives the cells added

The cases that held were the slowdown from 0.008 to 0.003, 0.001 and
standstill, a reversal to -0.008 period per cycle, writes during an update
sweep, LMS enable and disable below and above the speed, a core reset in
mid-frame, and the setting 0, which replayed four release cases word for word.
The reviewer did not check RTL, synthesis or timing, observer gains other
than the reset values, or tiles 1 to 3.

Review of ECO 2
---------------

The plan of ECO 2 (``doc/plan.rst``, ECO 2) was reviewed once, by a reviewer
who had only the requirements, the plan and ``doc/interface.rst``. Each
finding was fixed in the plan before any script or patch was written.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - ECO2-01
     - The decode and write bits were taken from the bus input registers
       (``address``, ``write_request``, ``write_data``), which drive the gain
       and quadrature products directly. The tile's worst path starts there
       at +0.040 ns, and R55 measured about 7 ps per fF on it, so a 150 um
       branch to a spare (about 33 fF) breaks it. A metal-only change cannot
       resize a cell to repair it.
     - serious
     - The decode of 0x23 and the write bits come from the ``cfg_write``,
       ``cfg_addr`` and ``cfg_wdata[3:2]`` input nets (about 0.86 ns of
       slack) and are registered in spare registers at the same edge as the
       bus input registers. No net of a path with under 0.2 ns of setup
       slack takes a new load, and the stage lists every loaded net with its
       release slack. The RTL has the same registers.
     - the stage's load list (``mapping.txt``) and its 0.2 ns stop (worst
       loaded net 0.203 ns, a clock leaf; worst data net 1.74 ns);
       sign-off slack of ``track_tile_eco2`` (+0.0398 ns against +0.0403 ns,
       R59 and R62); equivalence with the patch (``make eco2-equiv``)
   * - ECO2-02
     - A summary bit in the top's ``STATUS`` puts a multiplexer on the
       ``rdata`` endpoints, the top's worst paths. Selected by
       ``status_read``, it also corrupts a read of ``ID`` that follows a
       ``STATUS`` read.
     - serious
     - Dropped. The top's netlist and layout stay release 1.3's, and
       software reads the four ``TRACK_STATUS`` words.
     - frozen check of ``primula_enc_eco2`` (netlist) and the byte-equal
       top DEF in ``make eco2-checks`` (R62)
   * - ECO2-03
     - A core reset during a 0x0C write replays the write after core-ready,
       while the magnitude reference is still 0, and sets a false flag. A
       reset without an access turns latching off with nothing to show it.
     - moderate
     - The flag is armed only once the track has settled since
       ``FAULT_LATCH`` was written from 0 to 1. The reset table gives both
       cases, and bit 3 reads 0 after a core reset.
     - case ``fault_latch``: a core reset in mid-traffic and in the middle
       of a 0x0C write, each read back at once, and tile 3 latched in the
       fault after a reset, before it settles (bench of both ECO 2
       configurations, R62)
   * - ECO2-04
     - An RW enable beside a W1C flag: software that clears the flag with
       0x04 turns latching off.
     - moderate
     - ``doc/interface.rst`` states that every write writes bit 3, and that
       0x0C (or the word read back) clears and keeps latching.
     - case ``fault_latch``: a write of 0x04 followed by a fault that must
       not set the flag (R62)
   * - ECO2-05
     - The crossing skew is 141 of 150 ps, and a trim buffer would be a new
       cell, which a metal-only change forbids.
     - moderate
     - The new registers take ``clk_core`` leaves that drive no tile port
       register, with room under the fanout limit.
     - the clock leaves in ``mapping.txt``; the flat timing check's skew
       (135 ps at slow, R62)

Review of release 2.0
---------------------

The plan of release 2.0 (``doc/plan.rst``, Release 2.0) was reviewed once,
before design work, by a reviewer who had the requirements, the whole plan,
``doc/interface.rst`` and the RTL as built, and read the kit's typical views
for energy figures. Each finding was fixed in the plan.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - LP-01
     - A target of 10% rested on measures that the plan did not size.
       Gating every configuration group saves about 6 mW (2.7%), no
       datapath stage is idle at one word a cycle, and the learning tables'
       port B writes cannot be cut without changing the tables' contents.
     - serious
     - The target is 5% (209.2 mW). The power of release 1.4 was broken down
       before the RTL patch, and the measures were ranked from it: the clock
       tree first (about 32 mW), then the gates (about 8 mW).
     - breakdown R64 (``runs/r64_power_breakdown.rst``); sign-off power of
       ``primula_enc_lp`` and its goal of 209.2 mW
   * - LP-02
     - Leaving out a learning write that a later update overwrites loses
       every update of a long stay in one sector at a core reset, where
       release 1.4 loses only those in flight.
     - serious
     - Every SRAM holds release 1.4's contents at every edge. The revision
       leaves no SRAM access out, since the target is met without it
       (``doc/plan.rst``, Release 2.0).
     - case ``learn_reset``: every lane learns sector 150 for 100 samples,
       a core reset lands with ``LEARN_ENABLE`` set, and the first access
       after core-ready reads that word; a copy of the RTL that drops the
       memory writes of forwarded updates fails it (``register operation 33
       read 896``); equivalence with release 1.4's RTL
   * - LP-03
     - Release 1.4 has eight clock gates, not five. ``PROJ``, the projection
       count and ECO 2's registers were named as gated groups, and an enable
       built from the write and flag terms leaves out the arming.
     - minor
     - The count is corrected. ``PROJ``, the projection count and ECO 2's
       seven registers stay on the free clock.
     - case ``fault_latch`` on both ``_lp`` configurations; the flat timing
       check's crossing skew on the revision's hierarchy
   * - LP-04
     - "Every limit holds unchanged" read as taking in ECO 2's metal-only
       targets, which an all-layer revision breaks by construction.
     - minor
     - The ``_lp`` configurations include the locked base limits, and ECO
       2's own targets (metal-only layers, mask list, the unchanged top,
       the load rule of 0.2 ns) are named as not applying.
     - sign-off of ``track_tile_lp`` and ``primula_enc_lp``

Review of release 3.0
---------------------

The plan of release 3.0 (``doc/plan.rst``, Release 3.0) was reviewed once,
before design work, by a reviewer who had the requirements, the whole plan
and release 2.0's measured figures, and read the kit's slow views of the
standard cells and SRAMs. Four findings changed the plan, and one stands
without a change, for the reason given.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - HS-01
     - A loop term precomputed from a setting register and loaded from that
       register's output lags it by one edge, so after a gain write the
       observer state differs from release 2.0's from the next cycle on, and
       such a register has no partner for a register-by-register proof.
     - serious
     - A precomputed term loads at its source's edge from the source's next
       value, with the term of the reset value as its reset, and is listed
       for equivalence. The grade makes no such term: its RTL is release
       2.0's, unchanged.
     - case ``live_writes`` (62 writes of every gain, step, ``PROJ`` and
       configuration word in traffic), passed on release 2.0's RTL and in
       sign-off of both ``_170`` configurations; its copies with a stale
       ``KA``, ``KV``, ``MU`` or ``PROJ`` fail it. A one-edge lag is left to
       equivalence (``hs-equiv-20``), since a write in traffic may not depend
       on its landing cycle
   * - HS-02
     - At the frozen outlines the north band has about 2,000 um2 of room and
       a tile about 6,600, while one copy of ``cor_capture``'s slope bits in
       each lane is about 4,100 um2.
     - serious
     - Each level has an area budget, and each measure an area estimate.
       Area is recovered first (the SRAM clock advance removed 240 hold cells
       at SRAM pins), and ``cor_capture`` is not copied.
     - breakdown R70 with its area estimates; the routed floorplan check of
       both ``_170`` levels (``hs-floorplan``: 61.9% and 61.9%)
   * - HS-03
     - The reviewer counted the top tree's insertion delay against the 3.2
       ns position output budget and found the outputs short at 5.88 ns.
     - moderate
     - No change. Port budgets count from the mean clock arrival at the port
       registers (DR-14), so the insertion delay cancels, and a position
       output keeps about 2.5 ns.
     - sign-off port budgets and the clocks check of ``primula_enc_170`` at
       every corner
   * - HS-04
     - A copy of a high-fanout launch inside the conditioning, harmonic or
       CORDIC slices is a pipeline register out of its column, and a copy
       in the column still drives the whole width.
     - moderate
     - Copies only outside those slices, and inside them buffer trees along
       the rows or copies placed in the source's column. The grade copies no
       register.
     - the slice check on the routed ``_170`` tile (0 out of column, 0
       moved, 0 new)
   * - HS-05
     - The plan said that the ``_170`` limits equal release 2.0's but for
       the period and crossing bound, while it also split the tile's port
       budgets again and raised the power ceiling.
     - minor
     - The locked limits differ only in the core period and the crossing
       bound (5.88 ns). The tile's port budgets are in its SDC and in
       ``track_tile_170_common.toml``, and the power ceiling of 220.3 mW is a
       goal of ``primula_enc_170``.
     - ``signoff lock``; sign-off of both ``_170`` configurations
