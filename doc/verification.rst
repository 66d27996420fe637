Primula-ENC verification
========================

The engine is verified at the top by one self-checking testbench
(``tb/primula_tb.sv``), written from ``doc/plan.rst`` and ``doc/interface.rst``, which
compares every position word with the bit-exact reference model
(``model/``). The tile is tested where it stands, through the top. The model
is cycle based: it runs the four tiles and the top pipeline one ``clk_core``
cycle at a time and writes the stimulus and the expected words of every test
case into ``tests/cases/``. The register port is not modelled cycle by cycle,
because its timing depends on the phase of the two clocks. Register accesses
that matter to the datapath are therefore placed in gaps of ``adc_valid``,
where their exact cycle makes no difference (``doc/interface.rst``, Contention).

Test cases
----------

Each case is one run of the testbench, selected by ``+test=NAME``.

================= ==============================================================
case              content
================= ==============================================================
``workload``      sustained traffic, every cycle valid, all four tracks moving
                  with offsets, gain errors and harmonics; LMS, correction and
                  learning enabled. Correction-table reads and rewrites of the
                  same words, and rewrites of every tile's conditioning
                  registers with their own values, during traffic. Ends with
                  read-back of coefficients, observer values and table words of
                  all tracks. Prints the FIGURE lines and gives the activity for
                  power.
``projection``    P changed during traffic at high speed with correction off;
                  every word matches the old or the new P with a single switch
                  point, and no word is inconsistent.
``resets``        core reset alone in mid-traffic, register-clock reset alone
                  in mid-access and in idle, an access in the first cycle after
                  each reset ends, core resets at several offsets across a
                  read's return, and three core reset pulses in traffic with
                  ``scan_mode`` high, each between two rising edges of
                  ``clk_core``.
``tables``        correction-table writes to the held sector, learning-table
                  reads of the sector being learned at standstill, learning
                  disabled mid-update, read out, cleared and enabled again.
``harmonics``     harmonic content with a non-zero correction table, every tile
                  with its own settings read back; LMS converges, then runs with
                  large steps, and the coefficients are read back.
``gaps``          ``adc_valid`` high every second and every third cycle with
                  P = 40, velocity per cycle; ``NONIUS_TOL`` inside the spread of
                  the vernier residuals.
``limits``        saturation of the conditioned samples and at stage 6 both
                  ways, angle wrap through 0, a corrupted track that raises the
                  rounding flag, a weak track in fault, a step against a settle
                  tolerance equal to its residual.
``startup``       shaft parked in sector 57 with the correction table written
                  after the first lookup; core reset with the shaft in sector
                  0; the first words after reset.
``learnsat``      more than 255 samples in one sector; the count stops at 255
                  and the sum stays correct.
``alternate``     position alternating between two sectors (no lookup, register
                  access completes), a rotation over seven sectors that needs a
                  lookup every cycle (access times out, read returns 0,
                  ``STATUS[1]`` set), patterns over three and four sectors that
                  leave free cycles only with the right replacement order, a
                  correction write that lands on the edge where a lookup of its
                  sector fills an entry, and learning over three sectors with
                  saturated words written and read in traffic.
``suppression``   a second harmonic of known size on track 0 alone, at 0.008
                  and at 0.003 period per cycle, each with LMS off and then on
                  (``MU`` 8), with the coefficients of tile 0 read back after
                  each speed.
``lms_speed``     ECO 1 only, from its patch: the speed gate at setting 7 on
                  ``suppression``'s track 0, with cold starts from standstill
                  to 0.01 period per cycle with LMS off and on, learning at
                  0.008 and slowing to 0.003, 0.001 and standstill, a hold at
                  the gate, a reversal, gate and ``LMS_CTRL`` writes in
                  traffic and in gaps, writes during sweeps and a core reset
                  in mid-frame. ``model/lms_speed.py`` holds its words to
                  the targets of ECO 1.
``live_resets``   release 1.3: core resets while tile 0 adapts with LMS on
                  (``MU`` 8) in mid-frame, with a sample at stage 6 and the
                  tile read bus on ``VELOCITY`` of a moving shaft. One reset
                  comes through the synchronizer in traffic, with
                  ``LMS_CTRL`` and the coefficients of tile 0 read from the
                  first cycle after it, one register-clock reset is followed
                  at once by a read of ``LMS_CTRL``, which keeps its value,
                  and one pulse falls between two edges with ``scan_mode``
                  high and is read back 41 cycles after it. LMS learns again
                  after each reset, and the coefficients are read at the end.
``fault_latch``   ECO 2 only, from its patch (``model/gen_fault_cases.py``):
                  ``FAULT_LATCH`` written before and after settling, dips of
                  three cycles of the magnitude on one track between two polls,
                  read on that track only, a clear with 0x0C during a lasting
                  fault (the flag stays) and after it (the flag clears), 0x04
                  followed by a fault that sets nothing, core resets in traffic
                  and in the middle of a 0x0C write with a read in the first
                  cycle after each, a register-clock reset alone that keeps
                  both bits, the four tracks latching independently, and
                  tile 3 latched by 0x08 after a core reset while its track
                  is in fault and not yet settled, which sets nothing.
``learn_reset``   Release 2.0 only, from its patch
                  (``model/gen_learn_reset_cases.py``): every lane learns
                  sector 150 for 100 samples in a row, first at standstill and
                  then turning inside the sector, and each stay ends in a core
                  reset with ``LEARN_ENABLE`` still set (one through the
                  synchronizer, one pulse with ``scan_mode`` high). The first
                  access after core-ready reads the learning word of track 0,
                  sector 150; the words of tracks 1 to 3 and sector 151 follow,
                  and 60 more samples learn on top of the word read.
``gate_enables``  Release 2.0 only (``model/gen_gate_cases.py``): ``OBS_GAIN``
                  at 0x0A05 (an odd ``KA``) in every tile, learning words of
                  another sector written through port A and read back while
                  every lane updates sector 170 for 1,200 cycles, and a turn
                  to 0.003 period per cycle with the odd ``KA``.
``ack_reset``     Releases 2.1, 3.1 and 1.5 (``model/gen_ack_reset_cases.py``): no
                  samples, 100 accesses of ``OFF_SIN`` of tile 0, half writes
                  of 0x1234 read back and half reads, each hit by a core reset
                  of 1 to 8 cycles between ``reg_req`` and the edge at which
                  ``reg_ack`` would rise, 64 of them in the last two
                  ``clk_reg`` cycles.
``learn_busy``    Releases 2.1, 3.1 and 1.5 (``model/gen_learn_busy_cases.py``):
                  one sample in each of sectors 0, 37, 74 and 111 in turn with
                  ``KV`` 31 and learning on, a learning read and a learning
                  write that each time out after 256 cycles, then the same
                  words read at once with learning off.
``held_access``   Releases 2.1, 3.1 and 1.5 (``model/gen_held_access_cases.py``):
                  258 writes of ``OFF_COS`` of tile 0, each with a
                  register-clock reset 5 ns after the request level rises,
                  over every phase of the two clocks at 6.45 and 5.88 ns, and
                  a read-back after each.
================= ==============================================================

Vector files
------------

Each case has a folder ``tests/cases/NAME/`` holding four files of hex
numbers, one per line, read by ``$readmemh``. They are written by
``model/gen_cases.py`` (``live_resets`` by ``model/gen_reset_cases.py``, run
from ECO 1's patched model) and must not be edited by hand.

``counts.hex`` has three lines: the number of stimulus cycles, of expected
words and of register operations.

``stim.hex`` has one 116-bit line per ``clk_core`` cycle, which the testbench
applies in that cycle (changing inputs just after the rising edge):

========== ===================================================================
bits       meaning
========== ===================================================================
115        core reset pulse: ``rst_core_n`` is low from a quarter to three
           quarters of this cycle, so that no rising edge falls inside it
114        ``scan_mode`` is high in this cycle
113        core reset: ``rst_core_n`` is low in this cycle
112        ``adc_valid``
111:98     ``adc_sin0``
97:84      ``adc_cos0``
83:70      ``adc_sin1``
69:56      ``adc_cos1``
55:42      ``adc_sin2``
41:28      ``adc_cos2``
27:14      ``adc_sin3``
13:0       ``adc_cos3``
========== ===================================================================

``expect.hex`` has one 60-bit line per valid position word, in order: bits
59:28 the position, 27:4 the velocity and 3:0 the status. In the
``projection`` case a second file, ``expect_alt.hex``, holds the words for
the new P, and every word must match one of the two files, switching from the
first to the second once.

``regops.hex`` has one 120-bit line per register operation, carried out in
order:

========== ===================================================================
bits       meaning
========== ===================================================================
119:96     stimulus cycle at which the operation starts (at the first
           ``clk_reg`` edge after it)
95:92      kind: 1 write, 2 read and compare, 3 read without compare,
           4 register-clock reset pulse, 5 read and compare with the second
           value also allowed
91:80      address
79:48      write data or expected read data (kind 4: pulse length in
           ``clk_reg`` cycles)
47:16      compare mask (kind 5: the second allowed value)
15:0       deadline: the operation must complete before stimulus cycle
           (start + deadline), else the test fails
========== ===================================================================

A case starts with ``rst_core_n`` and ``rst_reg_n`` low for the first 16
cycles of ``clk_core`` and releases them together, then applies the
stimulus. Its first register operations set the configuration and the
tables in a leading gap.

Mutation check
--------------

The sign-off mutation check scores every case at both levels. The tile's
mutants change the module ``track_tile``, which the bench tests through the
top. The bars are 26 of 30 drawn mutants and 14 of 20 in control logic. The
runs below are ``signoff run ... --only bench,coverage,mutants`` (with
``design`` at ea92c13) on clean clones of the commits named.

=============== ======= ======== ======== ====================================
level           commit  drawn    control  survivors
=============== ======= ======== ======== ====================================
``track_tile``  7251ee1 27 of 30 20 of 20 ``u_input.valid_1``,
                                          ``u_config.cfg_rdata``,
                                          ``u_cordic.valid_stage[7]``
``track_tile``  ea92c13 29 of 30 20 of 20 ``u_config.cfg_rdata``
``primula_enc`` 7251ee1 29 of 30 20 of 20 ``u_tile2.u_input.valid_1``
``primula_enc`` ea92c13 30 of 30 20 of 20 none
``track_tile``  2ddbc48 28 of 30 20 of 20 ``u_config.cfg_rdata``,
``_spares``                               ``u_harmonic_subtract.slice_x_6``
``primula_enc`` 2ddbc48 30 of 30 19 of 20 ``u_tile0.harmonics.u_lms.``
``_spares``                               ``lms_enable_last``
``track_tile``  ff6ac96 29 of 30 20 of 20 ``u_config.cfg_rdata``
``_eco2``
``primula_enc`` ff6ac96 29 of 30 20 of 20 ``u_tile3.u_config.fault_armed``:
``_eco2``                                 ``fault_armed || status_22[0]``
                                          stuck at 1
``primula_enc`` fef6eb8 30 of 30 20 of 20 none
``_eco2``
``track_tile``  ea58126 29 of 30 20 of 20 ``u_config.cfg_rdata``
``_lp``
``primula_enc`` ea58126 30 of 30 20 of 20 none
``_lp``
=============== ======= ======== ======== ====================================

The rows at 2ddbc48 come from the whole sign-off of run R56, of release
1.3's configurations, with case ``live_resets`` as a bench of its own. The
rows at ff6ac96 come from the whole sign-off of run R59 in the work tree, of
the ECO 2 configurations, with ``live_resets`` and ``fault_latch`` as benches
of their own. The tile's draw at ff6ac96 holds four mutants of the ECO 2 logic
(the decode of ``status_write``, the latch's select and two terms of
``fault_seen``), all caught, two of them by ``fault_latch``. Three earlier
draws with other seeds (``--only bench,coverage,mutants``, in the work tree
while the patch was written) caught every mutant drawn in the new logic, and
their survivors
elsewhere (``phase``, ``sweep_active``, ``update_rounded[17]`` and
``lms_enable``) were not examined. Line coverage of the patched
``tile_config.sv`` misses only the read of an unlisted address, as before.

The top's survivor at ff6ac96 armed the flag of tile 3 without waiting for
settled. ``fault_latch`` then latched tiles 0 and 1 before settling and tiles
2 and 3 only after it, so tile 3 never saw a fault while latched and
unsettled. The case now also latches tile 3 with 0x08 after its last core
reset, in the fault that the reset leaves, and reads 0xA from it
(``model/gen_fault_cases.py``). A copy of the ECO 2 RTL with that mutant
forced in tile 3 alone passed the old vectors and failed the new ones
(``register operation 153 read 1e3 expected 0000000a ... got 0000000e``),
and the unchanged RTL passes them. The draw of the same configuration with
the new case (``--only bench,coverage,mutants``, row fef6eb8) catches it, by
``fault_latch``, and so did the record R62 at 7b65a7e (tile 29 of 30, top 30
of 30). The release run R63, whose bars count only the design file's bench,
left the two mutants of ``fault_seen``'s clear term in the tile and the
arming mutant of tile 3 at the top, since ``fault_latch`` is a bench of its
own there.

The rows at ea58126 come from the whole sign-off of run R66 in the work
tree, of release 2.0's configurations, with ``live_resets``, ``fault_latch``,
``learn_reset`` and ``gate_enables`` as benches of their own. The tile's draw
holds mutants of the gated logic (``write_request`` in the configuration
case, inverted or never reset, the coefficients' load conditions and
``sweep_active``), all caught, proved equivalent (the configuration gate's
test pin inverted, which only opens the gate) or set aside by sign-off's
rule (``write_request`` stuck at 1 in the case, which a gate that is open
only on writes hides). The
top's draw holds the coefficient gate's enable stuck at 0, the lane write
data gate's enable inverted, ``top_write`` and the settings, all caught, and
``u_tile0.u_config.ka[0]`` stuck at 0, caught by ``gate_enables`` alone. By
the design file's bench alone, which binds at a release, the tile scores 27
of 30 and the top 28 of 30.

Every survivor at 7251ee1 was a register that never resets. ``clk_core`` runs
while the core is in reset, and the reset synchronizer holds the reset over
at least two rising edges, at which each of these registers loads a value
equal to its reset value. The reset pulses of ``resets`` with ``scan_mode``
high fall between two edges, so ``valid_1`` and ``valid_stage[7]`` keep a 1
from the traffic. The sample they mark goes on through the pipeline, as a
word that the model does not have or as the observer's first sample after
the reset, and the bench sees the words differ. Both mutants are caught by
``resets`` at both levels.

``u_config.cfg_rdata`` loads a new value at the first edge after any reset,
and the top reads it at least 30 edges after a reset, so no port of the top
can show its reset. It stands in ``tb/survivors`` with the reasoning, one
line for each survivor. The file is not named ``tb/pending``, because
sign-off takes that name as a second list of open items beside
``signoff/pending`` and then refuses to run. Coverage
at ea92c13 is 99.33% of lines and 96.39% of branches in the tile, as before,
and 96.20% and 93.85% at the top (93.58% before).

Sign-off allows a bench twelve runs, and the locked bench has twelve at ECO
1, so ``live_resets`` runs at the release 1.3 configurations as a bench of its
own (``[[extra_bench]]``), which counts for coverage and mutants but not at a
release. ``model/gen_reset_cases.py`` checks in the model that tile 0 has LMS
on, a non-zero stage 6 cosine word and a non-zero word on the tile read bus
before every core reset, and ``make check-reset-case`` writes the case again
and compares it with the committed vectors. The three survivors of ECO 1
(``u_config.cfg_rdata``, ``u_harmonic_subtract.slice_x_6`` and
``u_tile0.harmonics.u_lms.lms_enable_last``) pass it at both levels, because
each of them loads at every edge of ``clk_core`` and is overwritten at the
first edge after a reset, before any register that reaches a port takes it.
They stay in ``tb/survivors``. Because LMS learns again after each reset,
the case catches lost resets of the LMS accumulators and frame counter, which
no other case catches when those resets are removed by hand.

Clock gates of release 2.0
--------------------------

Every register behind a new gate keeps its load condition, so a gate that
opens too often changes nothing, and a fault shows only where an enable
misses an edge at which a register loads. Each enable was cut by hand in a
copy of the revision's RTL, one term or the whole enable at a time, and the
locked cases with ``live_resets``, ``fault_latch``, ``lms_speed``,
``learn_reset`` and ``gate_enables`` were run on each copy in the Verilator
bench.

============================================= =====================================
enable fault                                  first case that fails
============================================= =====================================
``u_config_gate`` held at 0                   ``alternate``
``u_coefficient_gate`` without                ``limits``
``coefficient_write``
``u_coefficient_gate`` without                ``harmonics``
``sweep_active``, or held at 0
``u_access_gate`` or ``u_setting_gate`` held  ``alternate``
at 0
``u_wdata_gate`` without ``learn_request``    ``gate_enables`` (no other case)
``u_wdata_gate`` without ``cor_request``,     ``alternate``
or held at 0
``u_rdata_gate`` held at 0                    ``alternate``
``u_access_gate`` without ``state == IDLE``   none, equivalent: the access
or without ``request_sync``                   registers load only on ``IDLE``
                                              with a request
``u_wdata_gate`` without ``access_write``,    none, equivalent: ``cor_din`` and
or without both request terms                 ``port_a_din`` load only on a
                                              write of their own lane
============================================= =====================================

Before ``gate_enables``, no case wrote a learning word through port A, which
takes only a write that lands while the lane updates another sector, so
``port_a_din`` never loaded in any case. The same case writes ``OBS_GAIN``
with an odd ``KA``, which catches the top draw's survivor
``u_tile0.u_config.ka[0]`` stuck at 0 (a copy with it fails at cycle 3671 on
a position word).

Equivalence with release 1.4. ``make lp-equiv-14`` proves the revision's
routed top against release 1.4's RTL with the equivalence checker, clock
gates taken as the enables of their registers (mode replace), and release
1.4's routed tile
against the revision's RTL; ``make lp-equiv`` proves both routed levels
against the revision's RTL. The revision's routed tile against release 1.4's
RTL (``make lp-equiv-14-tile``) ends in no answer, with 130 data inputs
behind multipliers undecided after 874 s (R66), because the two syntheses built those
multipliers differently; it stays as a listed miss. ``make lp-equiv-bad``
takes one term out of a gate's enable in a copy of each level's netlist (the
coefficient gate in the tile, the settings gate at the top), and the
checker finds the difference (exit 1) at both. No register changes its value, so
``eco/lp/changed_registers.txt`` lists none.

The four-state run of the revision's RTL (``make lp-xcheck``) and a simulator
run of ``resets``, ``startup``, ``workload``, ``live_resets`` and
``fault_latch`` with every gate's enable watched found all 26 enables known
at every edge from the first core reset on.

Release 3.0
-----------

The 170 MHz grade keeps release 2.0's RTL and model unchanged, so its
function is release 2.0's by construction, and its checks are those of any
new layout. Sign-off proves each routed netlist against the grade's RTL.
``make hs-equiv-20`` first requires the grade's RTL tree to equal release
2.0's file for file, and then proves both routed levels with the equivalence checker against
release 2.0's RTL, register by register (mode replace). No register moves or
is copied, so no group is listed for another mode. ``make hs-equiv-bad``
leaves one term out of the observer's angle update in a copy of the grade's
RTL, and requires that the RTL comparison fail and that the checker end the
proof of the routed tile against that copy as not equivalent (exit 1), not
undecided.

Sign-off's RTL check of the grade's tile cannot pair the 344 register bits
of the harmonic estimate's and the LMS's two-level arrays in the netlist of
the highest synthesis effort, by name or by behaviour (run R74), so
``track_tile_170.toml`` lists them under ``[[retimed]]`` and what they feed
rests there on random runs (319 of 6,285 points). The equivalence checker proves the routed
tile equal to the RTL, those registers included.

Case ``live_writes`` (``model/gen_write_cases.py``, from the grade's
patch) writes, while valid samples flow, every field of the observer gains
(``KA`` and ``KV``, twice in each tile), the LMS step, enable and least
speed, ``PROJ``, every configuration word of each tile and the top's
settings: 62 writes over 51 fields in 12 episodes of 37,008 cycles. The
model lands a write a fixed 12 cycles after its start, while the RTL lands it
12 to 18 cycles after, by the phase of ``clk_reg`` against ``clk_core``, so
a write in traffic may change no word by its landing cycle. The generator
therefore places each write where the engine's state after the latest
landing is the same for every landing delay from 4 to 40, and keeps it only
if the words or reads after it differ from a run without it (by 33 to 1,250
words). Each episode holds the shaft with noise-free tracks, so the
observer's error is exactly zero and samples still arrive in every cycle,
writes the fields whose products are then zero (or whose inputs are clipped),
and then turns the shaft so that the new values show.

The case passed on release 2.0's RTL in the four-state simulator (``BENCH
PASS``, 22,688 words), and runs in sign-off of both ``_170`` configurations.
Copies of release 2.0's RTL in which ``KA``, ``KV``, ``MU`` or ``PROJ`` keep
their old value until the next write of their register fail it (the first
at ``cycle 5419: word 2718``, ``cycle 11562``, ``cycle 17767`` and ``cycle
2394``). Copies in which ``KA``, ``MU`` or ``PROJ`` reach their logic one edge
late pass it, as do the 16 earlier cases, because such a lag behaves like a
later landing. A one-edge lag is therefore left to equivalence, which pairs
every register with release 2.0's.

Own checks of the grade's hierarchy (``make hs-checks``) are those of release
2.0 on the grade's layouts: the floorplan against release 2.0's final DEF and
the routed floorplan check (utilization within one point of 62%), the table
loop held to 13 edges, flat timing in both modes at both corners with the
grade's constraints and the crossing skew, the IR sum, scan shift through
every chain, the slice check, equivalence, the four-state run and the spare
check with its broken copies. ``make hs-cases`` writes ``live_writes`` again
with the unchanged model and compares it with the patch's vectors.

Releases 2.1 and 3.1
--------------------

Both grades are built from release 2.0's RTL with four mends
(``eco/mends/rtl.patch``): the core reset is seen by ``reg_port`` up to the
edge at which ``reg_ack`` would rise, a learning-table access times out like
a correction-table access, the held access keeps its value through a
register-clock reset, and the registers that feed the SRAM pin registers
take the edge-aligned reset. The model grants a learning access by the
lane's rule and times it out after 256 cycles, and every earlier case
regenerates byte-equal under it (``make lp-cases``).

Each mend has a test that fails on release 2.0's RTL and passes on the
mended RTL, at 6.45 and at 5.88 ns. The three cases above run as benches of
their own in sign-off of both grades. The fourth fault needs a reset that
reaches part of the design late, which a zero-delay run of the whole block
cannot give, so it has a bench of its own, ``tb/reset_skew/reset_skew_tb.sv``
(``tb/README.rst``, Reset skew bench), run in the four-state simulator by
``make mends-skew``. ``make mends-before`` builds release 2.0's RTL with the
new cases and requires ``ack_reset`` to fail on the bench's acknowledge
check and the other two on a compare or a deadline, at both periods, and the
skew bench to fail on a differing write:

=============== ========================================================
test            failure on release 2.0's RTL
=============== ========================================================
``ack_reset``   ``cycle 11251: reg_ack rose after a core reset before
                core-ready`` (6.45 ns)
``learn_busy``  ``cycle 4852: register operation 43 (kind 2, address
                805, start 4440) not complete by cycle 4852``
``held_access`` ``cycle 2724: register operation 23 read 101 expected
                00000123 mask ffffffff, got 00005b79`` (6.45 ns)
reset skew      94 of 511 compared writes differ, all on port B; the
                mended RTL matches all 1,464
=============== ========================================================

Release 1.5 (ECO 3) carries the same mends onto release 1.4's top in metal,
with release 1.4's RTL and ``eco/mends/rtl_14.patch``. ``make eco3-before``
runs the three cases on release 1.4's RTL at 6.45 ns, where each fails as on
release 2.0 (``ack_reset`` at cycle 11251, ``learn_busy`` at 4852,
``held_access`` at 2724), and the skew bench finds 94 of 511 writes
differing; ``make eco3-skew`` passes the mended RTL with 1,464 writes
compared, and the cases pass at RTL and on the final netlist of
``primula_enc_eco3``.

The top of the 155 MHz grade is proved against release 1.4's RTL with the
same mends (``eco/mends/rtl_14.patch``, ``make lp-equiv-14``), so the proof
still covers every other register. ``make hs-equiv-20`` compares the 170 MHz
grade with the 155 MHz grade's mended RTL.

The tests leave out these cases:

* ``ack_reset`` places its resets by the bench's clocking and reaches from
  1.03 to 2.92 ``clk_reg`` periods after the capture, so the last 3.3 ns
  before the edge at which ``reg_ack`` would rise is not hit, and only
  ``OFF_SIN`` is accessed.
* ``held_access`` decides 74 of its 258 trials. A zero-delay run copies a
  fully cleared access, so the mixed copy (write flag kept, address partly
  cleared) that a spread reset gives is not reached.
* The reset skew bench splits the reset between the table unit, register
  file, nonius and tiles, and holds chosen slot registers of lane 0 only.
  The correction and port A writes take address, data and write flag from
  the access registers, which no partition splits, so on those ports a
  write is only dropped or moved, never split. It runs at 6.45 ns with
  ``scan_mode`` low and models no metastability.

Four-state runs
---------------

``make -f tools/sim.mk xcheck`` runs ``resets`` and ``startup`` with every
register, memory and input starting unknown. ``startup`` looks up correction
words of tracks 1 to 3 that are not yet written, with correction on, so its
words become unknown (``doc/interface.rst``, Tables) and it runs with
``+unknown_words`` (``tb/README.rst``, Checks). At ea92c13 both runs pass.
In ``startup`` word 15 (cycle 6084) is the first with unknown bits, 1,085 of
the 2,100 words are not compared until the core reset in sector 0, and the
1,015 words after it compare exactly. ``pos_valid`` and ``reg_ack`` are known
in every cycle after reset in both runs.

Checks on bad inputs
--------------------

Each check written for the cases was run once on a bad input, at ea92c13, those of release 2.0 at ea58126, and those of release 3.0 on the work tree of 9b9153b and later.

=============================== ======================================= =====================================
check                           bad input                               result
=============================== ======================================= =====================================
four-state control outputs      ``rtl/reg_port.sv`` copied without the  ``cycle 14: reg_ack x during
                                reset of ``reg_ack``, ``resets``        register-clock reset``, BENCH FAIL
four-state words                ``startup`` without ``+unknown_words``  ``cycle 6084: pos_status 101x
                                                                        unknown after reset``, BENCH FAIL
pulse rules of the generator    ``resets`` with ``scan_mode`` cleared   one ``FAIL`` line for each rule
                                two cycles after its first pulse, a
                                sample 20 cycles after it and a read
                                started 10 cycles before it
``model/harmonic_residual.py``  ``expect.hex`` missing; a line          ``FAIL ... expect.hex is missing``;
                                ``zz12``; one word removed with         ``FAIL ... line 100 is not a hex
                                ``counts.hex`` matching                 number``; ``FAIL 19500 accepted
                                                                        samples, expect.hex holds 19499
                                                                        words``, exit 1 each
``make lp-cases``               a copy of the revision's sources with   ``diff`` shows the word, exit 1
                                one word of ``gate_enables``
                                ``expect.hex`` changed
``compare_floorplan.py``        the revision's top with one SRAM moved  ``FAIL macro
                                by a site (``lp-floorplan-bad``)        u_table.u_lane1.u_cor_ram.u_macro``
``make lp-equiv-bad``           one input of each level's gate enable   not equivalent (exit 1) at both
                                tied off in a copy of the netlist
``make hs-cases``               the grade's ``live_writes``             ``diff`` shows the word, exit 1
                                ``expect.hex`` with one word changed
``model/gen_write_cases.py``    a field left without a write; a write   a ``FAIL`` line for each, exit 1
                                whose words depend on its landing
                                cycle; a replay that differs
``scripts/timing_breakdown.py`` a report with a path it cannot read     ``unparsed path from x``, exit 1
``timing_breakdown.tcl``        no cell Liberty folder                  ``BREAKDOWN FAIL: cannot read
                                                                        /sg13g2_stdcell_slow_1p08V_125C.lib``
``make hs-equiv-bad``           the grade's RTL with one observer term  the trees differ in ``observer.sv``;
                                left out                                not equivalent (exit 1)
=============================== ======================================= =====================================
