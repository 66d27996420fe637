source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_db $::env(ECO3_START)/6_final.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]

# the global router repairs antennas with diodes where it finds a diode cell; a metal-only change may add none,
# so it repairs with jumpers alone and the final stage checks what is left
set_dont_use sg13g2_antennanp

# nets of release 1.4's paths with under 0.8 ns of setup slack keep to a tenth more than their release length
# and 10 um where the router lays them again, or moves them to make room: unbounded, the read mux net
# rebuffer9624 took 33 fF more and 0.22 ns of slack went
read_sdc $::env(SDC)
source $::platform/setRC.tcl
foreach corner $corners { read_spef -corner $corner $::env(ECO3_START)/6_final_$corner.spef }
set planned {}
set file [open $::env(ECO3_PLAN)]
foreach line [split [read $file] \n] { if {[llength $line] == 3} { dict set planned [lindex $line 2] 1 } }
close $file
set critical {}
foreach end [find_timing_paths -path_delay max -slack_max 0.8 -group_path_count 100000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint] {
    foreach pin [[$end path] pins] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set critical [get_full_name $net] $net }
    }
}
set bounded 0
dict for {name net} $critical {
    set db_net [sta::sta_to_db_net $net]
    if {[dict exists $planned [$db_net getName]] || [$db_net getSigType] eq "CLOCK"} continue
    set wire [$db_net getWire]
    if {$wire eq "NULL"} continue
    set length 0
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {![$shape isVia]} { incr length [expr {max([[$shape getBox] dx], [[$shape getBox] dy])}] }
    }
    set_net_routing -max_length [format %.1f [expr {1.1 * $length / double([$block getDbUnitsPerMicron]) + 10.0}]] $net
    incr bounded
}
puts "eco3 route: [dict size $critical] nets on paths under 0.8 ns, $bounded of them bounded"

# the edit inside an incremental session of the global router, which then lays the changed nets; the detailed
# router may move other nets' wires where it needs room, and the final stage lists every net whose wiring changed
global_route -start_incremental
source flow/eco3_apply.tcl
global_route -end_incremental
detailed_route -output_drc $reports/eco3_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -droute_end_iter 64 -verbose 1
set file [open $reports/eco3_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco3 route: $violations router violations"
if {$violations} { error "eco3 route: $violations router violations" }
save_stage eco3_route
