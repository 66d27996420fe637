Primula-ENC interface
=====================

This document gives what is seen at the ports of ``primula_enc`` and
``track_tile`` and in every register, with the outcome wherever requests can
meet on one address or resource. The function and the cycle timing of the
datapath are given in ``doc/plan.rst``.

Top ports
---------

All register-port signals are synchronous to ``clk_reg`` and every other
signal port to ``clk_core``.

=================== ===== ====== ==============================================
port                dir   width  meaning
=================== ===== ====== ==============================================
``clk_core``        in    1      core clock, 155 MHz
``rst_core_n``      in    1      core reset, active low, asynchronous assertion
``clk_reg``         in    1      register-port clock, 25 MHz
``rst_reg_n``       in    1      register-port reset, active low
``adc_valid``       in    1      sample valid, shared by the four tracks
``adc_sin0..3``     in    14     sine sample of track 0 to 3, two's complement
``adc_cos0..3``     in    14     cosine sample of track 0 to 3
``pos_valid``       out   1      position word valid
``pos_position``    out   32     absolute single-turn position
``pos_velocity``    out   24     velocity, 2^-40 revolution per cycle
``pos_status``      out   4      status bits (``doc/plan.rst``, Nonius)
``reg_req``         in    1      register request level
``reg_write``       in    1      1 for a write
``reg_addr``        in    12     word address
``reg_wdata``       in    32     write data
``reg_ack``         out   1      acknowledgement level
``reg_rdata``       out   32     read data, valid while ``reg_ack`` is high
``scan_en``         in    1      scan shift enable
``scan_mode``       in    1      scan mode: resets come straight from the ports
``scan_in``         in    11     scan chain inputs
``scan_out``        out   11     scan chain outputs
=================== ===== ====== ==============================================

The ADC input has no back-pressure. Samples presented while the core is in
reset or leaving it are dropped. The first sample taken is the one captured
at the 32nd ``clk_core`` edge after the first edge that follows the rise of
``rst_core_n`` (the 30th with ``scan_mode`` high, where the reset bypasses
the synchronizer). ``pos_valid`` is high exactly 29 cycles after the
sample's ``adc_valid``, and the position outputs hold the last valid word
while ``pos_valid`` is low.

Scan chains 0 to 7 run through the tiles (tile k holds chains 2k and 2k+1),
chains 8 and 9 through the top's ``clk_core`` registers and chain 10 through
its ``clk_reg`` registers. In the RTL the scan outputs are tied low, and the
chains are stitched in the layout.

Register port
-------------

The register port is a four-phase handshake on ``clk_reg``:

1. The host drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``, holding all of them until ``reg_ack`` rises.
2. ``reg_ack`` rises once the access is complete. For a read, ``reg_rdata``
   is valid while ``reg_ack`` is high.
3. The host lowers ``reg_req``. ``reg_ack`` falls after that, and the host
   may raise the next request once ``reg_ack`` is low.

Inside, the ``clk_reg`` front end (``reg_port``) passes the request to the
core as a level through a two-stage synchronizer, and the core answers with a
level acknowledgement the same way. The address, write flag and data are held
in ``reg_port`` registers while the request level is high, and the core
copies them when it accepts the request. ``reg_port`` starts a request only
when the synchronized acknowledgement is low and the synchronized core-ready
level is high. After the synchronized acknowledgement rises, ``reg_port``
captures the read data and raises ``reg_ack`` three ``clk_reg`` cycles later,
provided that the synchronized core-ready stayed high and no core reset was
asserted in the meantime. Otherwise the data is discarded and the request
stays raised, so the core carries the access out again once it is ready.

An access to a top or tile register takes 8 to 14 ``clk_reg`` cycles from
the edge at which ``reg_req`` is raised to the one at which ``reg_ack`` is
first seen high, while core-ready is high. From an idle port a top register
takes 8 and a tile register 9. Right after another access it can take up to
two more, while the previous acknowledgement clears, right after a
register-clock reset up to three more, and right after a withdrawn request
up to five more, while the withdrawn access's acknowledgement clears. A
synchronizer that resolves late can add one cycle. A table access adds its wait for a free SRAM cycle.

Resets and the register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============================== ================================================
case                            outcome
=============================== ================================================
core reset, port idle           requests wait without ``reg_ack`` until the core
                                is ready again
core reset with an access under ``reg_ack`` does not rise. The access is carried
way or its data returning, at   out again after the core is ready, and
any time up to the ``clk_reg``  ``reg_ack`` rises only with the result of that
edge at which ``reg_ack`` would second access (a read returns the word as it is
rise                            then, a write is written again)
core reset after ``reg_ack``    the access may be carried out once more after
has risen, with ``reg_req``     core-ready, as for an access under way, and
still high                      ``reg_ack`` stays high until ``reg_req`` falls
core reset pulse of any length  core-ready stays low for at least 32 core
                                cycles, longer than four ``clk_reg`` cycles, so
                                ``reg_port`` always sees it fall
register-clock reset, idle      ``reg_port`` returns to idle; the core is not
                                affected
register-clock reset with an    the held address, write flag and data keep their
access under way                values, so a core that has taken the request
                                copies the access whole. The core completes an
                                access that it has taken, except a table access
                                still waiting for a free SRAM cycle, which is
                                dropped as for a withdrawn request. The
                                acknowledgement is dropped, and the next
                                request starts only after the core's
                                acknowledgement has fallen
first ``clk_reg`` cycle after   a request raised in that cycle is carried out
``rst_reg_n`` rises             normally once the synchronized levels allow it.
                                A request still high when ``rst_reg_n`` rises is
                                taken as a new one, so an access under way may
                                be carried out twice
first ``clk_core`` cycle after  requests wait for core-ready, which rises 32
``rst_core_n`` rises            cycles after the reset is released
request withdrawn before        the access may or may not have been carried
``reg_ack``                     out; a table access still waiting is dropped.
                                A request lowered in the ``clk_reg`` cycle in
                                which ``reg_ack`` rises was carried out, and
                                ``reg_ack`` is then high for that one cycle
core reset (ECO 2)              clears ``FAULT_LATCH``, the arming and
                                ``FAULT_SEEN`` of every tile; latching stays off
                                until software writes bit 3 again, and bit 3
                                reads 0 to show it
core reset during a write of    the write is carried out again after core-ready
0x0C to ``TRACK_STATUS``        (above). It writes ``FAULT_LATCH`` from 0 to 1,
(ECO 2)                         so the flag is armed again only once the track
                                has settled: the fault that the magnitude
                                reference shows from the reset on sets nothing
register-clock reset alone      ``FAULT_LATCH``, the arming and ``FAULT_SEEN``
(ECO 2)                         keep their values
=============================== ================================================

While either side is in reset no access is accepted. SRAM contents survive
both resets. With ``scan_mode`` high, a test mode in which the resets bypass
their synchronizers, ``reg_port`` learns of a core reset only through the
synchronized core-ready, so an access whose data returns in the last two
``clk_reg`` cycles before ``reg_ack`` can still be acknowledged.

Address map
-----------

Addresses are word addresses.

================= ===================================================
address           content
================= ===================================================
0x000 to 0x0FF    top registers
0x100 to 0x1FF    tile k registers at 0x100 + 0x40 k
0x400 to 0x7FF    correction table of track k at 0x400 + 0x100 k + sector
0x800 to 0xBFF    learning table of track k at 0x800 + 0x100 k + sector
other             read as 0, writes ignored
================= ===================================================

Top registers
~~~~~~~~~~~~~

======= ============== ====== ========== ==========================================
address name           access reset      fields
======= ============== ====== ========== ==========================================
0x000   ``ID``         R      0x50454E43 identification
0x001   ``CTRL``       RW     0          [0] ``COR_ENABLE``, [1] ``LEARN_ENABLE``
0x002   ``PROJ``       RW     0          [5:0] projection count P
0x003   ``NONIUS_TOL`` RW     0x200000   [22:0] rounding tolerance
0x004   ``STATUS``     R/W1C  0          [0] rounding error seen, [1] table access
                                         timed out (both sticky, write 1 to
                                         clear); [8] all tracks settled, [9] some
                                         track in fault (live, read only)
0x005   ``PARAM``      R      H, 4       [3:0] H, [7:4] number of tracks
======= ============== ====== ========== ==========================================

Unlisted top addresses read 0. Bits not listed read 0 and ignore writes.
``PROJ`` is driven to all four tiles through registers of equal depth, so
every track switches to a new P with the same sample. ``STATUS[0]`` is set by
any valid position word whose status bit 0 is set.

Tile registers
~~~~~~~~~~~~~~

Tile k's register i is at 0x100 + 0x40 k + i.

====== ================ ====== ======== ==========================================
i      name             access reset    fields
====== ================ ====== ======== ==========================================
0x00   ``OFF_SIN``      RW     0        [15:0] sine offset, signed
0x01   ``OFF_COS``      RW     0        [15:0] cosine offset, signed
0x02   ``GAIN_SIN``     RW     0x4000   [15:0] sine gain, unsigned, 0x4000 = 1.0
0x03   ``GAIN_COS``     RW     0x4000   [15:0] cosine gain
0x04   ``QUAD``         RW     0        [15:0] quadrature coefficient, signed
0x05   ``OBS_GAIN``     RW     0x0A04   [3:0] ``KA``, [12:8] ``KV``
0x06   ``LMS_CTRL``     RW     0x0200   [0] ``LMS_ENABLE``, [7:4]
                                        ``LMS_MIN_SPEED`` (ECO 1), [15:8] ``MU``
0x07   ``SETTLE_TOL``   RW     0x4000   [15:0] settle tolerance on ``|E|``
0x08   ``MAG_MIN``      RW     0x0800   [15:0] least magnitude
0x10+j ``HCOEF[j]``     RW     0        [15:0] harmonic coefficient j, signed,
                                        j = 0 to 4(H-1)-1
0x20   ``ANGLE``        R      0        [23:0] observer angle ``floor(A/256)``
0x21   ``VELOCITY``     R      0        [31:0] observer velocity V
0x22   ``MAGNITUDE``    R      0        [15:0] ``MAGREF``
0x23   ``TRACK_STATUS`` R,     0        [0] settled, [1] fault (both live, read
                        R/W1C,          only); [2] ``FAULT_SEEN`` (ECO 2), R/W1C;
                        RW              [3] ``FAULT_LATCH`` (ECO 2), RW
0x24   ``TILE_PARAM``   R      H        [3:0] H
====== ================ ====== ======== ==========================================

Unlisted tile addresses read 0. Bits not listed read 0 and ignore writes,
and signed fields read back without sign extension. Read-only values change
every cycle, so a read returns their value at some cycle during the access.

``HCOEF[4(k-2) + m]`` belongs to harmonic order k, with m = 0 for the sine
channel's sin(k theta) term, 1 for its cos(k theta) term, 2 and 3 for the
cosine channel's. A register write to a coefficient at the edge of its LMS
update wins.

``LMS_MIN_SPEED`` (ECO 1) stops the LMS from adapting while the track is
slower than the setting, in steps of 2^-10 period per cycle, with a band of
one step (``doc/plan.rst``, Speed gate). At 0 the LMS adapts at every speed
once the gate is open, which it is from a core reset on. After a higher
setting the gate opens when the track first turns at 2^-10 period per cycle
or faster. Release 1.1 read bits 7:4 as 0 and ignored writes to them, so
software that wrote ones there must write the setting it wants. A new
setting reaches the LMS one core cycle later than an ``LMS_ENABLE`` written
with it. The field reads 0 at H = 1.

``FAULT_SEEN`` and ``FAULT_LATCH`` (ECO 2) keep a track's fault (bit 1, the
magnitude reference below ``MAG_MIN``) until software has read it. Bit 1
shows the fault only while it lasts, and an access takes several ``clk_reg``
cycles (section Register port), so bit 1 alone misses a dip between two
polls. Both bits reset to 0, so at reset the register reads as in release
1.3.

* ``FAULT_LATCH`` enables the flag. Every write to ``TRACK_STATUS`` writes
  it, and writes to bits 0 and 1 stay ignored.
* The flag is *armed* once the track has been settled (bit 0) in some cycle
  since ``FAULT_LATCH`` was last written from 0 to 1, the write's own cycle
  included. The fault that the magnitude reference shows after a reset and
  before the track locks therefore sets nothing.
* ``FAULT_SEEN`` is set at the end of every core cycle in which the flag is
  armed and the track is in fault. A write with bit 2 at 1 clears it; a
  fault wins over a clear in the same cycle. It is held at 0 while
  ``FAULT_LATCH`` is 0, and a write that clears ``FAULT_LATCH`` clears it at
  the same edge.
* So software writes 0x08 to start latching, and 0x0C, or the word it read
  back, to clear the flag and go on latching. A write of 0x04 turns latching
  off. A read shows bit 3, so software can see that a core reset turned
  latching off.

The flag logic sees bits 0 and 1 one cycle late, from the register of the
tile's status pipeline that also feeds ``trk_status``. At each ``clk_core``
edge, with W a write to ``TRACK_STATUS`` taking effect at that edge (the edge
after the tile registers the bus, as for every tile register), D its data,
S and F the settled and fault bits of the cycle before the one that ends, and
every other value from the cycle before the edge:

.. code-block:: text

   FAULT_LATCH' = W ? D[3] : FAULT_LATCH
   ARMED'       = FAULT_LATCH' & (ARMED | S)
   FAULT_SEEN'  = FAULT_LATCH' & ((ARMED & F) | (FAULT_SEEN & ~(W & D[2])))

So a fault sets ``FAULT_SEEN`` at the end of the cycle after it, and the
arming counts a settled cycle from the cycle after it. The register-level
words above ("set in every core cycle in which the flag is armed and the
track is in fault") hold with that one-cycle delay.

A read returns bits 3 and 2 as they stand in the cycle in which the tile
selects the read word, like the live bits 1 and 0. The top's logic is
unchanged: software reads the four tiles' ``TRACK_STATUS`` words, and
``STATUS[9]`` stays the live OR of the four faults.

Tables
~~~~~~

=================== ================= ==========================================
word                bits              meaning
=================== ================= ==========================================
correction          [15:0] offset     signed, 2^-22 period
                    [31:16] slope     signed, offset change per sector, scaled
                                      by 2^-16 of the position within the sector
learning            [23:0] sum        signed sum of residuals, wraps in 24 bits
                    [31:24] count     number of residuals summed, stops at 255
=================== ================= ==========================================

Table words hold no defined value until software writes them, and neither
reset clears them. While ``COR_ENABLE`` is clear no correction word reaches
an output. Once it is set, the correction of every lookup enters the tile's
observer, and from there the position, velocity and status of the later
words, the tile's observer values and the LMS coefficients. These are
undefined until software has written the correction word of every sector
that the shaft can reach, and in a four-state simulation they stay unknown
until the next core reset, because the observer carries the correction on.
A read of an unwritten word, or of a learning word that counted on from one,
returns an undefined value. The control outputs ``pos_valid`` and ``reg_ack``
do not depend on table contents and are known from the end of each reset on.

Contention
----------

The core carries out one register access at a time. The cases where a
register access and the datapath meet on one resource are these.

=============================== ================================================
case                            outcome
=============================== ================================================
correction table access against the access uses the first cycle in which the
lookups of its lane             lane issues no lookup. A lookup is never
                                displaced, so register traffic never changes
                                the position output.
correction table write to a     the sector's entries are invalidated at the
sector held by the lane         write, and lookups of it in flight fill no
                                entry. Positions up to the write's cycle plus
                                3 may use the old word; every later position
                                in that sector uses the new one.
correction or learning table    after 256 core cycles without a free cycle the
access that finds no free cycle access ends: a read returns 0, a write is
                                dropped, ``STATUS[1]`` is set and ``reg_ack``
                                rises. With two entries a lane needs no
                                correction lookup while the position alternates
                                between two sectors.
learning table access against   updates and register accesses of a lane are
learning updates                carried out in one order. A read returns the
                                word with every update ordered before it and
                                none after it; a write replaces the word, and
                                later updates add to the written value. Which
                                updates come before an access depends on the
                                phase of the two clocks.
learning table port A against   no port A read is issued for the word that port
port B                          B writes in that cycle. Such a read is answered
                                from the forwarding stages.
register write to ``CTRL``      takes effect for the next valid sample to reach
                                the lane; updates already in the pipeline
                                complete
tile register write against the configuration takes effect at an edge; samples
samples in flight               before it use the old value and samples after
                                it the new one
clear of ``FAULT_SEEN`` (bit 2  the fault wins: the flag is 1 after the edge.
written 1) in a cycle in which  During a lasting fault a clear therefore leaves
the flag is armed and the track the flag set; after the fault has ended it
is in fault (ECO 2)             clears it
write of ``TRACK_STATUS``       the core carries out one access at a time, in
against a read of it (ECO 2)    the order the register port takes them, so the
                                two never meet in the tile. A read after a
                                write returns the written bit 3 and the flag as
                                the write left it; a read before it, the old
                                values. A fault that comes and goes between a
                                read showing 1 and the clear is cleared unseen,
                                as one more fault of the interval that the read
                                already reported
``FAULT_LATCH`` written 1 to 0  the flag and the arming are cleared at that edge,
in a cycle in which the flag    whatever the fault
would be set (ECO 2)
=============================== ================================================

To compare results with the reference model bit for bit, a test changes
configuration only while ``adc_valid`` is low long enough for every access to
complete and the pipelines to drain (64 cycles after the last valid sample,
plus the accesses).

Tile ports
----------

Every tile output is driven straight from a register, and every tile input
except clock, reset and scan controls goes straight into one.

=================== ===== ====== ==============================================
port                dir   width  meaning
=================== ===== ====== ==============================================
``clk_core``        in    1      core clock
``rst_core_n``      in    1      core reset, already synchronized
``adc_valid``       in    1      sample valid
``adc_sin``         in    14     sine sample
``adc_cos``         in    14     cosine sample
``trk_valid``       out   1      track word valid
``trk_angle``       out   24     projected angle within the period
``trk_velocity``    out   24     velocity, 2^-28 period per cycle
``trk_residual``    out   16     observer innovation, saturated
``trk_status``      out   2      [0] settled, [1] fault
``cor_valid``       in    1      correction valid
``cor_angle``       in    16     correction angle
``cfg_write``       in    1      configuration write strobe
``cfg_addr``        in    6      configuration register address
``cfg_wdata``       in    32     configuration write data
``cfg_rdata``       out   32     configuration read data
``proj_cycles``     in    6      projection count P
``scan_en``         in    1      scan shift enable, test enable of clock gates
``scan_mode``       in    1      scan mode
``scan_in``         in    2      scan chain inputs
``scan_out``        out   2      scan chain outputs
=================== ===== ====== ==============================================

Configuration bus. The top holds ``cfg_addr`` and ``cfg_wdata`` for three
cycles and pulses ``cfg_write`` for one cycle with them. The tile registers the
inputs at the next edge and writes the register at the edge after. For a
read, ``cfg_rdata`` shows the register that the registered ``cfg_addr``
selects, one edge later, so the top samples it three edges after it drives
the address.
