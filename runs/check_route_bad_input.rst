The routed-layout check on a bad input
======================================

``make ci-route`` runs ``flow/check_route.tcl`` on each level's
``5_route`` checkpoint. It fails on an unconstrained endpoint or unclocked
register, a macro that is not fixed, leaves the die, lies off the 5 nm grid or
overlaps another, a supply pin without a net, a grid net in more than one
piece, a signal net without wires, an extraction that finds an open or a
short, a violation in the router's report (or no report), and negative setup
or hold slack that ``signoff/pending`` does not list. The make recipe fails
too where the constraints warn of a name that matches nothing.

A copy of the routed tile with the wires of two nets taken away
(``u_cordic.slice_x_10[0]`` and ``u_cordic.slice_x_10[10]``) failed, and the
routed tile itself passed::

    check_route: FAIL 2 nets without wires        (exit 1)
    check_route: FAIL extraction: RCX-0577
    check_route: track_tile passes                (exit 0)

The constraints were read once with a port and a pin that do not exist, and
the session warned as the recipe expects::

    [WARNING STA-0366] port 'no_such_port' not found.
    [WARNING STA-0471] set_false_path does nothing: one of its lists is empty.
    [WARNING STA-0363] pin 'no_such_cell/A' not found.

The first version also counted the rings of wire that ``check_wiring``
reports (3 on the tile) as faults, though the router leaves them by design
and sign-off's routing check passes them. Opens and shorts are now left to
the extraction, which stops on them.

Since release 1.1 the tile is checked after its ECO stage (``5_1_eco``),
whose repair takes away the port buffers of the 16 configuration inputs that
nothing reads (``cfg_wdata[31:16]``), which the timer then lists as
unconstrained endpoints. The check now passes an input port without loads and
fails every other unconstrained endpoint. With a copy of the tile's SDC that
leaves ``trk_valid`` without an output delay, the check failed on the R46
tile::

    Warning: There are 17 unconstrained endpoints.
    check_route: FAIL unconstrained endpoint trk_valid
