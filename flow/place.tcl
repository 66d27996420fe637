source flow/setup.tcl
source flow/slices.tcl
load_design 2_3_pdn
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers

# first global placement, for the scan order
global_placement -density $place_density -skip_io
source flow/scan_stitch.tcl

# slice registers in their columns, fixed before the rest is placed
if {![llength $blocks]} {
    set slice_insts [place_slice_registers]
    set_dont_touch $slice_insts
}

# placement of the rest
global_placement -timing_driven -density $place_density -incremental
estimate_parasitics -placement
repair_design
detailed_placement

# timing repair
file mkdir $build/reports
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.0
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
