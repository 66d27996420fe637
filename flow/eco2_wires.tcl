source flow/setup.tcl
read_def $build/eco2_edit.def
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]

# the new nets take the clock tree's rule of double spacing, so that a new wire beside a trunk or a net of
# the worst path couples little onto it; at the least spacing one along the trunk of u_config for 300 um
# took 10 ps from the tile's worst path
foreach net [$block getNets] {
    if {[string match eco2_* [$net getName]]} { assign_ndr -ndr CTS_NDR_0 -net [$net getName] }
}

set route {}
set file [open $build/eco2_route_nets.txt]
foreach name [split [read $file] \n] { if {$name ne ""} { dict set route $name 1 } }
close $file

# nets that an earlier round found beside a marker are routed again too
set freed {}
if {[file exists $build/eco2_freed_nets.txt]} {
    set file [open $build/eco2_freed_nets.txt]
    foreach name [split [read $file] \n] {
        if {$name eq ""} continue
        lappend freed $name
        dict set route $name 1
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    close $file
}

# every other wire becomes a special wire of its net, so that the router keeps it exactly where it is; the
# final DEF takes the held nets' wiring from the edit's DEF as it was, and only the routed nets from here.
# A special wire keeps only the layer's least spacing, so the held wires of a net with a non-default rule (the
# clock trunks' double spacing) are widened here by the rule's extra spacing on each side; without that a
# rerouted read mux net ran 71 um beside the trunk clknet_2_1_0 at 0.22 um on Metal4 and added 6 fF to it
proc extra_spacing {net layer} {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL"} { return 0 }
    foreach layer_rule [$rule getLayerRules] {
        if {[[$layer_rule getLayer] getName] eq [$layer getName]} {
            return [expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}]
        }
    }
    return 0
}
set widened 0
set held {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[dict exists $route [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            if {[$shape getTechVia] ne "NULL"} {
                odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getVia] $x $y NONE
            }
        } else {
            set box [$shape getBox]
            set layer [$shape getTechLayer]
            set grow [extra_spacing $net $layer]
            if {$grow} { incr widened }
            odb::dbSBox_create $special $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
                [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
        }
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    lappend held $net
}
puts "eco2 wires: [dict size $route] nets to route, [llength $held] nets held, $widened wires widened by their rule's spacing"


global_route
detailed_route -output_drc $reports/eco2_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
    -droute_end_iter 24 -verbose 1
set file [open $reports/eco2_drc.rpt]
set markers [read $file]
close $file
# a marker counts only where a routed net is one of its sources: one between held wires, supply wires and
# cells alone comes from the widened trunks, since the final DEF takes the held wires as they were
set routed_names {}
foreach name [dict keys $route] { dict set routed_names [string map {\\ {}} $name] 1 }
set boxes {}
set ignored 0
foreach {- sources x0 y0 x1 y1} [regexp -all -inline \
        {violation type:[^\n]*\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $markers] {
    set real 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
        if {[dict exists $routed_names [string map {\\ {}} [string range $source 4 end]]]} { set real 1 }
    }
    if {$real} { lappend boxes [list $x0 $y0 $x1 $y1] } else { incr ignored }
}
set all [regexp -all -line {^\s*violation type:} $markers]
if {$all != [llength $boxes] + $ignored} {
    error "eco2 wires: read [expr {[llength $boxes] + $ignored}] of $all router markers in $reports/eco2_drc.rpt"
}
puts "eco2 wires: $all router markers, [llength $boxes] on routed nets, $ignored between held wires, supply and cells only"

# a held net within a micrometre of a marker is freed for the next round, since the router could not clear
# it while the neighbour stayed fixed; clock nets stay, so that no latency moves
if {[llength $boxes]} {
    set grow [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
    set units [$block getDbUnitsPerMicron]
    set more {}
    foreach marker $boxes {
        lassign $marker x0 y0 x1 y1
        set box [list [expr {round($x0 * $units) - $grow}] [expr {round($y0 * $units) - $grow}] \
            [expr {round($x1 * $units) + $grow}] [expr {round($y1 * $units) + $grow}]]
        foreach net $held {
            if {[$net getSigType] eq "CLOCK" || [lsearch -exact $more [$net getName]] >= 0} continue
            foreach special [$net getSWires] {
                foreach item [$special getWires] {
                    if {[$item xMax] > [lindex $box 0] && [$item xMin] < [lindex $box 2] &&
                        [$item yMax] > [lindex $box 1] && [$item yMin] < [lindex $box 3]} {
                        lappend more [$net getName]
                        break
                    }
                }
                if {[lsearch -exact $more [$net getName]] >= 0} break
            }
        }
    }
    if {![llength $more]} { error "eco2 wires: [llength $boxes] router violations with no held net beside them" }
    set file [open $build/eco2_freed_nets.txt a]
    foreach name $more { puts $file $name }
    close $file
    puts "eco2 wires: freeing [llength $more] nets for another round: [join $more { }]"
    exit 3
}

# the held nets leave this DEF without wires; the splice keeps theirs from the edit
foreach net $held {
    $net destroySWires
    $net clearSpecial
}
write_def $build/eco2_wires.def
