source flow/setup.tcl
source flow/metrics.tcl
load_design 3_place
set_lef_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
if {![info exists hold_settings]} { set hold_settings {} }

# keep-out beside the SRAMs
# cells and fill beside an SRAM's side break the well rules against its wells and buried layer (NW.b1 1.8 um,
# NBL.c 3.2 um), so a hard blockage of 5 um flanks each SRAM and legalization moves the cells out
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} continue
    set box [$inst getBBox]
    set margin [dbu 5.0]
    set bottom [expr {int([$box yMin] - $margin)}]
    set top [expr {int([$box yMax] + $margin)}]
    foreach {left right} [list [expr {int([$box xMin] - $margin)}] [$box xMin] [$box xMax] [expr {int([$box xMax] + $margin)}]] {
        odb::dbBlockage_create $block $left $bottom $right $top
    }
}

# a buffer at every switching port
# the fixed slice registers are dont_touch, which would keep buffers off the ports that feed them
set untouched [lmap inst [$block getInsts] { expr {[$inst isDoNotTouch] ? $inst : [continue]} }]
foreach inst $untouched { $inst setDoNotTouch 0 }
buffer_ports -buffer_cell sg13g2_buf_2
foreach inst $untouched { $inst setDoNotTouch 1 }
detailed_placement

# clock trees
# the fanout limit of 8 binds the leaves
# the SRAM clocks run 0.7 ns ahead of the registers, for the SRAMs' input hold of about 1 ns at slow.
# The router's settings have the tree build that latency as skew. A grade sets its own (SRAM_CLOCK_ADVANCE).
if {[llength $sram_masters]} {
    set sram_advance [expr {[info exists ::env(SRAM_CLOCK_ADVANCE)] ? $::env(SRAM_CLOCK_ADVANCE) : 0.7}]
    set_clock_latency -$sram_advance [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name =~ ?_CLK"]
}
if {![info exists tree_settings]} { set tree_settings {} }
estimate_parasitics -placement
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -sink_clustering_size 8 \
    -sink_clustering_max_diameter 60 -distance_between_buffers 300 {*}$tree_settings
set_propagated_clock [all_clocks]

# port budgets now count from the mean arrival of the tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC)

# timing repair
# hold into the SRAMs needs 0.1 ns of margin on this kit, and the tile keeps 0.05 ns
set hold_margin [expr {[llength $sram_masters] ? 0.1 : 0.05}]
repair_design
if {![info exists cts_setup_margin]} { set cts_setup_margin 0.05 }
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_settings
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement_cts.txt

estimate_parasitics -placement
write_stage_metrics 4_cts {}
save_stage 4_cts
