R45 to R48: release 1.1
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

RESULTS47

The whole DRC deck
------------------

DECK
