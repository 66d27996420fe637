# placement of the 170 MHz grade at high effort; the tile's repair keeps 0.24 ns for the tree and the routes,
# and gives the slack beyond it back as area
set_effort high
if {$::env(LEVEL) eq "track_tile"} {
    set_opt_config -spend_slack 1
    set place_setup_margin 0.24
}
