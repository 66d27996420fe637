R50: scan_en into every register in shift
=========================================

Release 1.1 times ``scan_en`` in shift against ``clk_core`` and disables the
CLK-to-SCE check arcs of the 90 ``clk_reg`` registers, because a launch into
the other clock is a crossing, which the 6.45 ns crossing bound cannot hold
with an 18 ns budget (R47). Their scan enables are timed only by flat timing
against ``clk_reg``. In scan shift both clocks come from the tester at one
period, so one attempt timed them together on the R48 layouts.

Change tried
------------

* In the shift branch of ``constraints/primula_enc.sdc`` the two clocks kept
  their 40 ns period and zero phase, and the crossing bounds and hold false
  paths between them applied in func alone.
* ``scan_en`` kept its input delay against ``clk_core`` and the disabled arcs
  were dropped, so it was timed into every register.
* The top's configuration named the pair in ``related_clocks``.

The run was ``signoff run signoff/primula_enc.toml --only
crossings,slack,constrained,sdc,exceptions`` with its own output folder, on
the R48 layouts.

Result
------

::

    PASS  crossings    9 of 9 items passed, 40 s
    FAIL  slack        45 of 48 items passed, 119 s
            fail hold/shift/slow_1p08V_125C: -1.5699 ns (at least 0), u_reg_port.request_level$_DFFE_PP0P_/Q
                 to u_reg_file.u_sync_request.first_stage$_DFF_PP0_/D; 45 of 13325 endpoints miss, by 50.25 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.75244 ns (at least 0), ...; 46 of 13325 endpoints miss
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed

The crossing search and the constraint checks held, and shift setup passed
(+11.66 ns at slow, worst from ``scan_en``). Hold failed at all three corners
on 45 or 46 endpoints, all on functional paths from ``clk_reg`` registers into
``clk_core`` registers: the request level into its synchronizer's first stage
and the held write word into ``u_reg_file.access_wdata``. The ``clk_core``
tree reaches these registers about 1.5 ns later than the ``clk_reg`` tree
reaches their sources, and with the clocks in phase the hold check then sees
the new word at the same edge.

The shift itself never uses these paths. Every register takes ``SCD`` while
``scan_en`` is high, and the D inputs that fail carry data only in a capture
cycle, when the tester pulses both clocks together. Because the failures lie
on paths that the shift never uses, the present scheme stays: ``scan_en`` is timed against
``clk_core`` in sign-off and against ``clk_reg`` by flat timing, and the
weakness stays listed.

A further attempt, not run, would give ``clk_reg`` a fixed late phase in
shift (a few ns), which turns the failing holds into margins while the paths
back to ``clk_reg`` keep the rest of the cycle, or would keep the tester from
pulsing both clocks in one capture.
