R45 to R49: release 1.1
=======================

R45
---

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
5d97658 with an empty build folder. It rebuilt both levels to GDS (the same
layouts as R44, the GDS files equal byte for byte), and the tile passed its
whole sign-off. The top failed in ``drc``::

    FAIL  drc          3 of 4 items passed, 954 s
            fail rule/NW.b1: 528 of '5.1.NW.b1 : Min. PWell width between NWell regions
            (different net) is 1.8 um' at (2548.11, 1385.97) in primula_enc, ...

Every marker was a strip 1.66 um wide inside a correction table, from 73 um
below its top edge up to that edge, on all four tables and on no other SRAM.
The lower SRAM row had moved up by one row since R37 (the tiles are 3.78 um
taller), so the first row left above a correction table, 2.2 um above its
edge, was now flipped, with the cells' N-well at its bottom. The cells' well
then joined the SRAM's own, and the deck took two of the SRAM's wells for
different nets. In R37 the same row was not flipped and no marker was found.

The floorplan now starts the lower SRAM row on an even row (commit b5adb6f),
which puts it back where R37 had it. The rebuilt top (R46, local build) passed
``drc``, ``slack``, ``electrical``, ``clocks``, ``sdc``, ``constrained`` and
``exceptions`` and flat timing, and its band fell from 62.9% to 62.1%.

R47
---

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit b5adb6f
rebuilt the same layouts as R46 (equal GDS). The tile passed its whole
sign-off with 27 checks. At the top every check passed but ``crossings``,
which failed in shift on two register-port crossings::

    fail synchroniser/u_reg_file.ack_level: in mode shift, u_reg_port.request_level to
        u_reg_file.u_sync_request.first_stage: stage 1 of 2 ... feeds nothing
    fail qualified/u_reg_port.held_write: in mode shift, u_reg_file.access_addr[0] takes
        u_reg_port.held_addr with no select, enable or clock gate that follows from a listed
        synchroniser out of clk_reg

The shift constraints held the ``SCE`` pins of the ``clk_reg`` registers at 1
by case analysis (``runs/r42_closure.rst``), and the crossing search, which
honours case analysis on inner pins, then found the register port's
registers in scan mode. The partial runs of R44 and R46 had not included
``crossings``. The constraints now disable the ``CLK``-to-``SCE`` check arcs
of those registers instead (commit b3cfcc9). On the R46 layout sign-off then
passed ``crossings``, ``slack``, ``constrained``, ``sdc`` and ``exceptions``,
and noted that 90 register inputs are timed in no mode. Flat timing of
``scan_en`` against ``clk_reg`` gave +18.404 ns of setup and +1.366 ns of
hold at slow on those 90.

R48
---

RESULTS48

The whole DRC deck
------------------

DECK
