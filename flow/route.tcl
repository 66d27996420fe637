source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
load_design 4_cts
set_lef_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
if {![info exists hold_settings]} { set hold_settings {} }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]
set hold_margin [expr {[llength $sram_masters] ? 0.1 : 0.05}]
if {[info exists routed_hold_margin]} { set hold_margin $routed_hold_margin }

# global route
# an uncongested route writes no report, so an old one must not stay behind
file delete -force $reports/5_congestion.rpt $reports/5_congestion_repair.rpt
# every track counts between the top's SRAMs, where Metal2 and Metal4 carry the wires to the north row
set_global_routing_layer_adjustment Metal2 [expr {[llength $blocks] ? 0.0 : 0.15}]
set_global_routing_layer_adjustment Metal3-Metal5 0.0
global_route -congestion_report_file $reports/5_congestion.rpt -verbose

# timing repair on the global routes
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design
if {$route_setup_repair} { repair_timing -setup -setup_margin 0.03 }
repair_timing -hold -hold_margin $hold_margin {*}$hold_settings
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_congestion_repair.rpt
set overflow 0
if {[file exists $reports/5_congestion_repair.rpt]} {
    set file [open $reports/5_congestion_repair.rpt]
    foreach {match amount} [regexp -all -inline {congestion:([0-9]+)} [read $file]] { incr overflow $amount }
    close $file
}
puts "route: global route overflow $overflow"
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# antennas, then fill without decaps, which break M1.b
repair_antennas sg13g2_antennanp -ratio_margin 10
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_route.txt

# detailed route
detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
proc route_violations {report} {
    if {![file exists $report]} { return {} }
    set file [open $report]
    set text [read $file]
    close $file
    regexp -all -inline -line {^\s*violation type:.*\n\s*srcs:.*$} $text
}
proc signal_violations {violations} {
    llength [lsearch -all -inline -not -regexp $violations {srcs:( net:(VDD|VSS))+\s*$}]
}
set violations [route_violations $reports/5_route_drc.rpt]
set antennas [check_antennas -report_file $reports/5_route_antenna.txt]

# antenna nets and signal violations that the route left get diodes or bridges and another pass, up to
# three times; violations on the top's grid wait for the ECO, which changes the grid
for {set round 1} {$round <= 3 && ($antennas > 0 || [signal_violations $violations] > 0)} {incr round} {
    puts "route: pass $round for $antennas antenna nets and [signal_violations $violations] signal violations"
    if {$antennas > 0} { repair_antennas sg13g2_antennanp -ratio_margin 10 }
    detailed_route -output_drc $reports/5_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1
    set violations [route_violations $reports/5_route_drc.rpt]
    set antennas [check_antennas -report_file $reports/5_route_antenna.txt]
}
set violations [llength $violations]
save_stage 5_route
write_verilog $build/5_route.v

# timing on extracted wires; the checkpoint above keeps the router's patches
write_corner_spefs 5_route
write_stage_metrics 5_route [dict create route_overflow $overflow router_drc $violations antenna_nets $antennas]
