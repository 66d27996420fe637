source flow/setup.tcl
load_design 2_2_scan
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
if {[llength $sram_masters]} {
    add_global_connection -net VDD -pin_pattern {^VDD!$} -power
    add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
    add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set core [$block getCoreArea]
if {![llength $blocks]} {
    # tile: Metal1 rails, sparse Metal4 straps, Metal5 straps as the supply pins
    define_pdn_grid -name tile -voltage_domains CORE -pins $grid_pins
    add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
    # Metal4 straps in VDD and VSS pairs, spread so that both nets end within a few microns of the
    # core's edges: a rail end beyond the last strap of its net was the worst spot of the static drop
    set pair [expr {2 * $strap4_width + 2.0}]
    set pairs [expr {int(([microns [$core dx]] - $pair) / $strap4_pitch) + 1}]
    set first [expr {([microns [$core dx]] - ($pairs - 1) * $strap4_pitch - $pair) / 2.0}]
    add_pdn_stripe -grid tile -layer Metal4 -width $strap4_width -spacing 2.0 -pitch $strap4_pitch -offset $first
    add_pdn_stripe -grid tile -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset [expr {$strap5_pitch / 2.0}]
    add_pdn_connect -grid tile -layers {Metal1 Metal4}
    add_pdn_connect -grid tile -layers {Metal4 Metal5}
    pdngen
} else {
    # the grid stops at the keep-out: its top layers are blocked too while the grid is built
    set keepout_box [list [expr {[$core xMax] - [dbu $keepout]}] [expr {[$core yMax] - [dbu $keepout]}] [$core xMax] [$core yMax]]
    set grid_blocks {}
    foreach layer {TopMetal1 TopMetal2} {
        lappend grid_blocks [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$keepout_box]
    }

    # where the band starts, and the pitch of the tiles for straps in the channels and margins
    set tile_insts {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "track_tile"} { lappend tile_insts $inst }
    }
    set band_bottom 0
    set tile_left [$core xMax]
    foreach inst $tile_insts {
        set box [$inst getBBox]
        set band_bottom [expr {max($band_bottom, [$box yMax])}]
        set tile_left [expr {min($tile_left, [$box xMin])}]
    }
    set tile_pitch [expr {[[[lindex $tile_insts 0] getMaster] getWidth] + [dbu [snap $channel 0.48]]}]
    set channel_width [expr {$tile_pitch - [[[lindex $tile_insts 0] getMaster] getWidth]}]
    set first_channel [microns [expr {$tile_left - $channel_width / 2 - [$core xMin]}]]

    # top: ring and straps on TopMetal1 and TopMetal2, Metal5 straps in the band, Metal1 rails where
    # the top's cells stand, and one Metal4 strap in each channel and margin to tie their rails
    define_pdn_grid -name top -voltage_domains CORE -pins {TopMetal1 TopMetal2}
    add_pdn_ring -grid top -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_gap -core_offsets 4.5
    add_pdn_stripe -grid top -layer Metal1 -width $rail_width -followpins
    add_pdn_stripe -grid top -layer Metal4 -width 2.0 -spacing 4.0 -pitch [microns $tile_pitch] \
        -offset [expr {$first_channel - 4.0}] -number_of_straps 5
    # a Metal5 strap of one net covers a rail of the other and blocks its stack up to TopMetal1,
    # so the rails of the band also reach Metal5 through Metal4 straps under the TopMetal1 straps
    add_pdn_stripe -grid top -layer Metal4 -width 2.0 -pitch $top_strap_pitch -offset [expr {$top_strap_pitch / 2.0}]
    set band_offset [expr {[microns [expr {$band_bottom - [$core yMin]}]] + 10.0}]
    set band_straps [expr {int(([microns [expr {[$core yMax] - $band_bottom}]] - 20.0) / $strap5_pitch) + 1}]
    add_pdn_stripe -grid top -layer Metal5 -width $strap5_width -pitch $strap5_pitch -offset $band_offset \
        -number_of_straps $band_straps
    add_pdn_stripe -grid top -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
        -offset [expr {$top_strap_pitch / 2.0}] -extend_to_core_ring
    add_pdn_stripe -grid top -layer TopMetal2 -width $top_strap_width -pitch $top_strap_pitch \
        -offset [expr {$top_strap_pitch / 2.0}] -extend_to_core_ring
    add_pdn_connect -grid top -layers {Metal1 Metal4}
    add_pdn_connect -grid top -layers {Metal4 Metal5}
    add_pdn_connect -grid top -layers {Metal1 TopMetal1}
    add_pdn_connect -grid top -layers {Metal5 TopMetal1}
    add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

    # SRAMs: Metal5 straps across their Metal4 supply pins
    define_pdn_grid -name sram -macro -cells $sram_masters -grid_over_boundary
    add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.0 -offset 6.0
    add_pdn_connect -grid sram -layers {Metal4 Metal5}
    add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

    # tiles: their Metal5 pins meet the TopMetal1 straps
    define_pdn_grid -name tile -macro -cells track_tile -grid_over_boundary
    add_pdn_connect -grid tile -layers {Metal5 TopMetal1}
    pdngen

    foreach obstruction $grid_blocks { odb::dbObstruction_destroy $obstruction }
}

save_stage 2_3_pdn
