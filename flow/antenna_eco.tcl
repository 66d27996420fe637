# antenna ECO on the routed top: diodes on the nets whose ratio comes near the rule by a wider margin than the
# route's, then the router wires them and clears what they cover.
#
# The router's antenna check reads a tile input pin's gate from the layer that the tile's abstract gives it
# (Metal3) and counts the top's wire from there; sign-off's check counts the top's Metal2 on that net as well.
# On the 170 MHz top of run R79 one net into a tile pin read 177.8 of the cumulative bound of 200 in the router
# and 219.3 in sign-off (a factor of 1.23). A margin of ANTENNA_ECO_MARGIN percent (25: the router's ratio
# kept under 150) covers that factor on every net, at the cost of diodes on nets that sign-off would pass.
source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_db $::env(ANTENNA_START)
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_dont_use $::dont_use
set_lef_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]
set margin $::env(ANTENNA_ECO_MARGIN)

proc diodes {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} { lappend found [$inst getName] }
    }
    return $found
}
set before [diodes $block]

# diodes alone: bridges would change the global routes of nets whose wires stay
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin $margin -diode_only
global_route -end_incremental
set file [open $reports/antenna_eco_diodes.txt w]
set added 0
foreach name [diodes $block] {
    if {$name in $before} continue
    set net [[[$block findInst $name] findITerm A] getNet]
    puts $file "$name [$net getName]"
    incr added
}
close $file
puts "antenna eco: $added diodes at a ratio margin of $margin%"

# the router wires the diodes; antenna nets and violations that remain get another pass, up to three
set rounds 0
while 1 {
    detailed_route -output_drc $reports/antenna_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1
    set file [open $reports/antenna_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set antennas [check_antennas -report_file $reports/antenna_eco_antenna.txt]
    if {($violations == 0 && $antennas == 0) || [incr rounds] > 3} break
    puts "antenna eco: route pass $rounds for $antennas antenna nets and $violations violations"
    if {$antennas > 0} { repair_antennas sg13g2_antennanp -ratio_margin $margin }
}
check_placement -verbose -report_file_name $reports/check_placement_antenna_eco.txt
save_stage antenna_eco
write_stage_metrics antenna_eco [dict create router_drc $violations antenna_nets $antennas diodes_added $added]
if {$violations || $antennas} { error "antenna eco: $violations router violations and $antennas antenna nets remain" }
