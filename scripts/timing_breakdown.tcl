# Setup paths of a routed layout at the slow corner, one path to each failing endpoint, written in full for
# scripts/timing_breakdown.py. Run by the static timer with:
#   BD_LEVEL     track_tile, primula_enc (the tile as its timing view) or flat (the tile's netlist in every copy)
#   BD_TOP_NETLIST, BD_TOP_SPEF      the top's routed netlist and slow parasitics (primula_enc, flat)
#   BD_TILE_NETLIST, BD_TILE_SPEF    the tile's routed netlist and slow parasitics (track_tile, flat)
#   BD_TILE_LIB                      the tile's slow timing view (primula_enc)
#   BD_SDC       the constraints; BD_OUT the report; BD_CELL_LIB_DIR the standard cells' Liberty folder
# The last line is BREAKDOWN DONE, so that a caller never reads a half-written report as whole.

proc fail {text} {
    puts "BREAKDOWN FAIL: $text"
    exit 1
}

proc need {name} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    return $::env($name)
}

proc readable {name} {
    set path [need $name]
    if {![file readable $path]} { fail "cannot read $path" }
    return $path
}

set level [need BD_LEVEL]
if {$level ni {track_tile primula_enc flat}} { fail "BD_LEVEL is $level" }
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells [need BD_CELL_LIB_DIR]/sg13g2_stdcell_slow_1p08V_125C.lib
if {![file readable $cells]} { fail "cannot read $cells" }

define_corners slow
read_liberty $cells
foreach sram {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
switch $level {
    track_tile {
        read_verilog [readable BD_TILE_NETLIST]
        if {![link_design track_tile]} { fail "track_tile does not link" }
    }
    primula_enc {
        read_liberty [readable BD_TILE_LIB]
        read_verilog [readable BD_TOP_NETLIST]
        if {![link_design primula_enc]} { fail "primula_enc does not link" }
    }
    flat {
        read_verilog [readable BD_TILE_NETLIST]
        read_verilog [readable BD_TOP_NETLIST]
        if {![link_design primula_enc]} { fail "primula_enc does not link" }
    }
}

# func mode, with the tree built, as sign-off times it
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc [readable BD_SDC]
set_propagated_clock [all_clocks]
switch $level {
    track_tile { read_spef [readable BD_TILE_SPEF] }
    primula_enc { read_spef [readable BD_TOP_SPEF] }
    flat {
        read_spef [readable BD_TOP_SPEF]
        foreach tile {u_tile0 u_tile1 u_tile2 u_tile3} { read_spef -path $tile [readable BD_TILE_SPEF] }
    }
}

set out [need BD_OUT]
set period [get_property [get_clocks clk_core] period]
puts "level $level, clk_core $period ns"
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
puts "failing setup endpoints: [llength $ends]"
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0 \
    -fields {input_pin fanout cap slew} -format full_clock_expanded -digits 3 > $out
report_tns
report_wns
puts "BREAKDOWN DONE"
