# clock trim of the tile entries, from flat timing of the routed top with the routed tile at the slow corner.
# Each tile's clock pin is to be late by the middle of the spread of (top register - tile register) clock
# arrivals over the register pairs that cross its edge, so that the worst pair on either side is least.
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set build $::env(BUILD)
set tile_build $::env(BLOCK_VIEWS)
set stage $::env(TRIM_FROM)
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}

define_corners slow
read_liberty $::env(CELL_LIB_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_verilog $tile_build/6_final.v
read_verilog $build/$stage.v
link_design primula_enc

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build/${stage}_slow.spef
foreach tile $tiles { read_spef -path $tile $tile_build/6_final_slow.spef }

proc clock_arrival {pin} {
    set clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clocks] != 1} { error "[get_full_name $pin] has [llength $clocks] clock pins" }
    get_property $clocks arrival_max_rise
}

# register pairs across each tile's edge
set file [open $build/clock_trim.txt w]
puts $file "# tile, trim ns, least and largest top - tile clock arrival ns, pairs, tile pin arrival ns"
foreach tile $tiles {
    set crossing {}
    foreach pin [get_pins -of_objects [get_cells $tile]] {
        if {[get_name $pin] ne "clk_core"} { lappend crossing $pin }
    }
    set differences {}
    foreach end [find_timing_paths -through $crossing -path_delay max -group_path_count 100000 -endpoint_path_count 8] {
        if {[$end is_output_delay]} continue
        set start [$end startpoint]
        if {![string match */* [get_full_name $start]]} continue
        set launch [clock_arrival $start]
        set capture [clock_arrival [$end pin]]
        if {[string match $tile/* [get_full_name $start]]} {
            lappend differences [expr {$capture - $launch}]
        } else {
            lappend differences [expr {$launch - $capture}]
        }
    }
    if {![llength $differences]} { error "no register pairs across $tile" }
    set differences [lsort -real $differences]
    set least [lindex $differences 0]
    set largest [lindex $differences end]
    set trim [expr {($least + $largest) / 2.0}]
    set entry [get_property [get_pins $tile/clk_core] arrival_max_rise]
    puts $file [format "%s %.4f %.4f %.4f %d %.4f" $tile $trim $least $largest [llength $differences] $entry]
    puts [format "clock trim: %s %+.3f ns (top - tile %.3f to %.3f ns over %d pairs)" $tile $trim $least $largest \
        [llength $differences]]
}
close $file
