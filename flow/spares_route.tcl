source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_db $::env(SPARES_START)
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_dont_use $::dont_use
set_lef_via_resistance
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]

# cells of the release layout with their places and masters, for the stage's count
set file [open $build/spares_start.txt w]
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
    puts $file [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
close $file

# spares and ties in the plan's sites, inputs on the group's tie nets
remove_fillers
global_route -start_incremental
set plan [open $::env(SPARES_PLAN)]
set added 0
foreach line [split [read $plan] \n] {
    switch -- [lindex $line 0] {
        cell {
            lassign $line kind name master x y orient
            set inst [odb::dbInst_create $block [$db findMaster $master] $name]
            if {$inst eq "NULL"} { error "spares: cannot create $name of $master" }
            $inst setOrient [dict get {N R0 FS MX} $orient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr added
        }
        net {
            set net [odb::dbNet_create $block [lindex $line 1]]
            foreach pin [lrange $line 2 end] {
                lassign [split $pin /] name term
                set iterm [[$block findInst $name] findITerm $term]
                if {$iterm eq "NULL"} { error "spares: no pin $pin" }
                $iterm connect $net
            }
        }
        "" {}
        default { error "spares: unreadable plan line: $line" }
    }
}
close $plan
puts "spares: $added cells from the plan"
global_connect
global_route -end_incremental

# the router wires the tie nets and clears the few routes that a spare now covers
set rounds 0
while 1 {
    detailed_route -output_drc $reports/spares_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1
    set file [open $reports/spares_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set antennas [check_antennas -report_file $reports/spares_antenna.txt]
    if {($violations == 0 && $antennas == 0) || [incr rounds] > 3} break
    puts "spares: route pass $rounds for $antennas antenna nets and $violations violations"
    if {$antennas > 0} { repair_antennas sg13g2_antennanp -ratio_margin 10 }
}
check_placement -verbose -report_file_name $reports/check_placement_spares.txt
save_stage spares_route
write_stage_metrics spares_route [dict create router_drc $violations antenna_nets $antennas spare_cells $added]
if {$violations || $antennas} { error "spares: $violations router violations and $antennas antenna nets remain" }
