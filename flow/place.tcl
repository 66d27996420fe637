source flow/setup.tcl
source flow/slices.tcl
load_design 2_3_pdn
if {[info exists ::env(PLACE_SETTINGS)]} { source $::env(PLACE_SETTINGS) }
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# the core reset synchronizer stands above the middle of the tiles, so that its output reaches every tile alike
if {[info exists reset_anchor]} {
    set tile_boxes {}
    set sram_bottom ""
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master eq "track_tile"} { lappend tile_boxes [list [[$inst getBBox] xMin] [$inst getBBox]] }
        if {$master in $sram_masters} {
            set bottom [[$inst getBBox] yMin]
            if {$sram_bottom eq "" || $bottom < $sram_bottom} { set sram_bottom $bottom }
        }
    }
    set tile_boxes [lmap entry [lsort -integer -index 0 $tile_boxes] { lindex $entry 1 }]
    set middle [expr {([[lindex $tile_boxes 1] xMax] + [[lindex $tile_boxes 2] xMin]) / 2}]
    set tile_top [[lindex $tile_boxes 0] yMax]
    set site [[lindex [$block getRows] 0] getSite]
    set row_y [expr {[[$block getCoreArea] yMin] + (($tile_top + $sram_bottom) / 2 - [[$block getCoreArea] yMin]) / [$site getHeight] * [$site getHeight]}]
    foreach row [$block getRows] {
        if {[[$row getBBox] yMin] == $row_y} { set orient [$row getOrient] }
    }
    set x [expr {$middle / [$site getWidth] * [$site getWidth]}]
    foreach inst [$block getInsts] {
        if {![string match "$reset_anchor.*" [$inst getName]] || ![[$inst getMaster] isSequential]} continue
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
    }
}

# first global placement, for the scan order
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

# slice registers in their columns, fixed before the rest is placed
if {![llength $blocks]} {
    foreach inst [place_slice_registers] { $inst setDoNotTouch 1 }
}

# placement of the rest
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
file mkdir $build/reports
estimate_parasitics -placement
if {![info exists place_setup_margin]} { set place_setup_margin 0.0 }
repair_timing -setup -setup_margin $place_setup_margin
detailed_placement
check_placement -verbose -report_file_name $build/reports/check_placement.txt

# reports
estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -fields {fanout} > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
    incr cells
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
# static drop at the default activity, fed at the supply pins
set supply 1.08
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -fed_at_ports -voltage_file $reports/place_ir_$net.csv
    set worst 0.0
    set file [open $reports/place_ir_$net.csv]
    gets $file
    while {[gets $file line] >= 0} {
        set volts [lindex [split $line ,] end]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} { set worst $drop }
    }
    close $file
    set ir_drop($net) [expr {100.0 * $worst / $supply}]
}

set metrics [open $build/3_place.metrics w]
puts $metrics [format "setup_wns_ns %.3f" [expr {$setup_wns * 1e9}]]
puts $metrics [format "setup_tns_ns %.3f" [expr {$setup_tns * 1e9}]]
puts $metrics [format "hold_wns_ns %.3f" [expr {$hold_wns * 1e9}]]
puts $metrics [format "cells %d" $cells]
puts $metrics [format "cell_area_um2 %.0f" $area]
puts $metrics [format "ir_drop_vdd_pct %.2f" $ir_drop(VDD)]
puts $metrics [format "ir_drop_vss_pct %.2f" $ir_drop(VSS)]
close $metrics
puts [format "place: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d cells, %.0f um2" \
    [expr {$setup_wns * 1e9}] [expr {$setup_tns * 1e9}] [expr {$hold_wns * 1e9}] $cells $area]

save_stage 3_place

# trial global route for congestion alone; the checkpoint above stays unrouted
set_global_routing_layer_adjustment $signal_layers 0.05
global_route -congestion_report_file $reports/place_congestion.rpt -allow_congestion
set overflow 0
set congested 0
if {[file exists $reports/place_congestion.rpt]} {
    set file [open $reports/place_congestion.rpt]
    foreach {match amount} [regexp -all -inline {congestion:([0-9]+)} [read $file]] {
        incr overflow $amount
        incr congested
    }
    close $file
}
set metrics [open $build/3_place.metrics a]
puts $metrics "route_overflow $overflow"
puts $metrics "route_congested_cells $congested"
close $metrics
puts "place: trial global route, $congested congested cells, overflow $overflow"
