source tools/router_settings.tcl

# the 170 MHz grade keeps release 2.0's skew bound, with leaves from buf_4 up in clusters of up to 90 um: at the
# tile's tree stage this lowered the insertion delay from 1.69 to 1.42 ns and the slowest register slew from 132
# to 91 ps, and spent part of the area that the faster netlist left below the 61% floor (doc/plan.rst, Release 3.0)
lappend tree_settings -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_max_diameter 90 -max_skew 0.08

# repairs at high effort; the tile gives the slack beyond its margins back as area and closes the routed design
# to 0.2 ns, which costs little area once the netlist is made for the clock
set_effort high
if {$::env(LEVEL) eq "track_tile"} {
    set_opt_config -spend_slack 1
    set cts_setup_margin 0.24
    set eco_setup_margin 0.2
} else {
    # The top's SRAM pins meet hold by the clock advance, so from routing on it pads hold to 0.05 ns like the tile,
    # and it closes the routed design to 0.1 ns, where flow and sign-off agree within a few ps. With 0.1 and
    # 0.2 ns its band came to 63.8%, over the 63% bound.
    set eco_setup_margin 0.1
    set routed_hold_margin 0.05
}
