source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_dont_use $::dont_use
set_lef_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
if {![info exists hold_settings]} { set hold_settings {} }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]

# cells of the release layout, with their places, masters and placement status (the slice registers are fixed)
set start {}
set start_status {}
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    dict set start [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    dict set start_status [$inst getName] [$inst getPlacementStatus]
}

# the patched netlist; cells and wires that still serve stay
remove_fillers
set changed [take_netlist $::env(ECO_NETLIST)]
puts "eco: $changed nets change their pins"

# new registers go on the clock leaf of the nearest register of their own clock or clock gate whose leaf has
# room under the cells' fanout limit
set max_fanout 8
proc clock_root {term} {
    for {set step 0} {$step < 32} {incr step} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] { if {[$other isOutputSignal]} { set driver $other } }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
        set term [$inst findITerm A]
        if {$term eq "NULL"} { return "" }
    }
    return ""
}
set registers {}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [[$inst getMaster] isSequential]} { lappend registers $inst }
}
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    set root [clock_root $clock]
    lassign [$inst getLocation] x y
    set best ""
    foreach other $registers {
        if {[clock_root [$other findITerm CLK]] ne $root} continue
        set sinks 0
        foreach term [[[$other findITerm CLK] getNet] getITerms] { if {[$term isInputSignal]} { incr sinks } }
        if {$sinks >= $max_fanout} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $other $distance] }
    }
    if {$best eq ""} { error "eco: no register on the clock of [$inst getName]" }
    set leaf [[[lindex $best 0] findITerm CLK] getNet]
    $clock disconnect
    $clock connect $leaf
    puts "eco: [$inst getName] on clock leaf [$leaf getName] of $root"
}

# each new cell starts at the mean of the pins that it connects to, leaving out clock, reset and scan enable nets,
# so that legalization puts it beside its logic rather than beside the free sites nearest its first guess
foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} continue
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} continue
            lassign [[$other getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    if {$count} { $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] }
}

# a net that the patch takes over the fanout limit feeds its new loads through buffers of their own, beside
# them, so that no release cell changes; the ones' complement of the velocity loads its sign bit nine times
set buffers 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set loads {}
    set new_loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        lappend loads $term
        if {![dict exists $start [[$term getInst] getName]]} { lappend new_loads $term }
    }
    if {[llength $loads] <= $max_fanout || ![llength $new_loads]} continue
    set groups [expr {int(ceil([llength $new_loads] / double($max_fanout)))}]
    set size [expr {int(ceil([llength $new_loads] / double($groups)))}]
    for {set first 0} {$first < [llength $new_loads]} {incr first $size} {
        set group [lrange $new_loads $first [expr {$first + $size - 1}]]
        set sum_x 0.0
        set sum_y 0.0
        set pins {}
        foreach term $group {
            lassign [[$term getInst] getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            lappend pins [sta::db_to_sta_pin $term]
        }
        incr buffers
        insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $pins \
            -location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]] \
            -buffer_name eco_fanout_$buffers -net_name eco_fanout_$buffers
    }
    puts "eco: [$net getName] feeds [llength $new_loads] new loads through $groups buffers"
}

# only new cells move, into free sites; release cells keep their places, resized ones within their footprint
proc place_changed_cells {} {
    set db [ord::get_db]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::start $name]} continue
        set width [[$db findMaster [lindex [dict get $::start $name] 1]] getWidth]
        if {[[$inst getMaster] getWidth] == $width} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_status $name]} { $inst setPlacementStatus [dict get $::start_status $name] }
    }
}
global_route -start_incremental
place_changed_cells

global_route -end_incremental

# fill, then the router wires the changed nets
proc route_changes {} {
    global reports top_layer
    filler_placement {sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    set rounds 0
    while 1 {
        detailed_route -output_drc $reports/eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
            -droute_end_iter 64 -verbose 1
        set file [open $reports/eco_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $file]]
        close $file
        set antennas [check_antennas -report_file $reports/eco_antenna.txt]
        if {($violations == 0 && $antennas == 0) || [incr rounds] > 3} break
        puts "eco: route pass $rounds for $antennas antenna nets and $violations violations"
        if {$antennas > 0} { repair_antennas sg13g2_antennanp -ratio_margin 10 }
    }
    list $violations $antennas
}
lassign [route_changes] violations antennas

# repair on the extracted route, only where the patch left a miss
write_corner_spefs eco_before_repair
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "eco: routed patch, setup %.3f ns, hold %.3f ns" [expr {$setup * 1e9}] [expr {$hold * 1e9}]]
if {$setup < 0 || $hold < 0} {
    remove_fillers
    global_route -start_incremental
    if {$setup < 0} { repair_timing -setup }
    if {$hold < 0} { repair_timing -hold {*}$hold_settings }
    place_changed_cells
    global_route -end_incremental
    lassign [route_changes] violations antennas
}
save_stage eco
write_corner_spefs eco

# cells of the release layout that the patch removed, resized or moved
set removed 0
set resized 0
set moved 0
set added 0
dict for {name entry} $start {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { incr removed; puts "eco: removed $name"; continue }
    if {[[$inst getMaster] getName] ne [lindex $entry 1]} { incr resized; puts "eco: resized $name" }
    if {[$inst getLocation] ne [lindex $entry 0]} { incr moved; puts "eco: moved $name" }
}
foreach inst [$block getInsts] {
    if {![dict exists $start [$inst getName]] && ![string match sg13g2_fill_* [[$inst getMaster] getName]]} { incr added }
}
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved"
write_stage_metrics eco [dict create router_drc $violations antenna_nets $antennas cells_added $added \
    cells_removed $removed cells_resized $resized cells_moved $moved]
