source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
load_design 5_route
set_lef_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
if {![info exists hold_settings]} { set hold_settings {} }
set reports $build/reports
set top_layer [lindex [split $signal_layers -] end]

# supply stacks beside the SRAM straps
# Where a rail's via stack up to TopMetal1 stands on a Metal5 strap that has its own TopVia1, the two cut
# arrays break cut spacing. The rail's Metal5 pad already lies on the strap, so its TopVia1 is removed.
proc box_list {box} { list [$box xMin] [$box yMin] [$box xMax] [$box yMax] }
proc overlap {a b {gap 0}} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 <= $bx1 + $gap && $bx0 <= $ax1 + $gap && $ay0 <= $by1 + $gap && $by0 <= $ay1 + $gap}
}
set removed 0
set bridged 0
set cell [dbu 10]
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
    set vias {}
    set straps {}
    set pads {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                if {[[$via getTopLayer] getName] eq "TopMetal1"} { lappend vias $box }
            } elseif {[[$box getTechLayer] getName] eq "Metal5"} {
                if {[$box getWireShapeType] eq "STRIPE"} { lappend straps $box } else { lappend pads $box }
            }
        }
    }
    # straps by the rows of 10 um that they touch
    set rows {}
    foreach strap $straps {
        for {set row [expr {[$strap yMin] / $cell - 1}]} {$row <= [$strap yMax] / $cell + 1} {incr row} {
            dict lappend rows $row $strap
        }
    }
    set buckets {}
    foreach box $vias {
        dict lappend buckets [expr {[$box xMin] / $cell}],[expr {[$box yMin] / $cell}] $box
    }

    set gone {}
    foreach small $vias {
        set small_box [box_list $small]
        set small_area [expr {double([$small xMax] - [$small xMin]) * ([$small yMax] - [$small yMin])}]
        set column [expr {[$small xMin] / $cell}]
        set row [expr {[$small yMin] / $cell}]
        set near {}
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                if {[dict exists $buckets [expr {$column + $dx}],[expr {$row + $dy}]]} {
                    lappend near {*}[dict get $buckets [expr {$column + $dx}],[expr {$row + $dy}]]
                }
            }
        }
        foreach large $near {
            if {$large eq $small || $large in $gone} continue
            if {double([$large xMax] - [$large xMin]) * ([$large yMax] - [$large yMin]) <= $small_area} continue
            if {![overlap $small_box [box_list $large] [dbu 0.5]]} continue
            set on_strap 0
            if {[dict exists $rows $row]} {
                foreach strap [dict get $rows $row] {
                    if {[overlap [box_list $strap] [box_list $large]] && [overlap [box_list $strap] $small_box]} { set on_strap 1; break }
                }
            }
            if {$on_strap} {
                lappend gone $small
                break
            }
        }
    }
    foreach box $gone {
        puts "eco: [$net getName] TopVia1 array at [microns [$box xMin]] [microns [$box yMin]] removed"
        odb::dbSBox_destroy $box
        incr removed
    }

    # a rail's Metal5 pad closer to a strap than the spacing rule allows is joined to it
    set swire ""
    foreach pad $pads {
        set row [expr {[$pad yMin] / $cell}]
        if {![dict exists $rows $row]} continue
        foreach strap [dict get $rows $row] {
            set overlap_x0 [expr {max([$pad xMin], [$strap xMin])}]
            set overlap_x1 [expr {min([$pad xMax], [$strap xMax])}]
            if {$overlap_x1 <= $overlap_x0} continue
            foreach {low high} [list [$pad yMax] [$strap yMin] [$strap yMax] [$pad yMin]] {
                if {$high > $low && $high - $low < [dbu 0.5]} {
                    if {$swire eq ""} { set swire [odb::dbSWire_create $net ROUTED] }
                    odb::dbSBox_create $swire [$pad getTechLayer] $overlap_x0 $low $overlap_x1 $high STRIPE
                    puts "eco: [$net getName] Metal5 gap at [microns $overlap_x0] [microns $low] bridged"
                    incr bridged
                }
            }
        }
    }
}
puts "eco: $removed TopVia1 arrays removed beside straps, $bridged Metal5 gaps bridged"

# timing repair on the extracted wires of the routed database
# estimates at global route read the long band nets faster than extraction at max RC does,
# so the last setup misses and load limits are mended here
set hold_margin [expr {[llength $sram_masters] ? 0.1 : 0.05}]
if {[info exists routed_hold_margin]} { set hold_margin $routed_hold_margin }
write_corner_spefs 5_1_eco_before
report_worst_slack -max
report_worst_slack -min
remove_fillers
global_route -start_incremental

# tile clock entries
# Each tile's clock pin gets buffers ahead of it until it is late by the trim that flat timing of the routed
# layout asks for (clock_trim.txt), so that the tile's registers line up with the top's registers that they
# talk to. Each buffer's delay is read from this session's timing, and the last one is sized to the remainder.
# With TRIM_BY_TOTAL, every buffer is sized from buf_4 up so that the pin's whole arrival behind its arrival
# before the first buffer comes nearest the trim, since one buffer alone is worth about 0.1 ns and a buffer
# behind another loses part of its delay to the lighter load.
set trim_by_total [info exists ::env(TRIM_BY_TOTAL)]
if {[llength $blocks]} {
    set file [open $build/clock_trim.txt]
    set trims {}
    foreach line [split [read $file] \n] {
        if {[regexp {^(u_tile\d) (-?[0-9.]+) } $line -> tile trim]} { dict set trims $tile $trim }
    }
    close $file
    if {[dict size $trims] != 4} { error "clock_trim.txt holds [dict size $trims] tiles" }
    set sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
    dict for {tile trim} $trims {
        set pin [get_pins $tile/clk_core]
        set iterm [[ord::get_db_block] findITerm $tile/clk_core]
        lassign [$iterm getAvgXY] found x y
        set start [get_property $pin arrival_max_rise]
        set added 0.0
        set count 0
        while {$trim_by_total && $trim - $added > 0.01} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $tile/clk_core] \
                -location [list [microns $x] [expr {[microns $y] + 10.0}]] \
                -buffer_name ${tile}_clock_trim -net_name ${tile}_clock_trim]
            set inst [[ord::get_db_block] findInst [get_full_name $buffer]]
            set best {}
            foreach size [lrange $sizes 1 end] {
                $inst swapMaster [[ord::get_db] findMaster $size]
                set total [expr {[get_property $pin arrival_max_rise] - $start}]
                set miss [expr {abs($total - $trim)}]
                if {$best eq {} || $miss < [lindex $best 1]} { set best [list $size $miss $total] }
            }
            if {[lindex $best 1] >= abs($trim - $added)} {
                remove_buffers [list [get_full_name $buffer]]
                break
            }
            $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
            set added [lindex $best 2]
            incr count
            set_dont_touch $buffer
        }
        while {!$trim_by_total && $trim - $added > 0.02} {
            set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $tile/clk_core] \
                -location [list [microns $x] [expr {[microns $y] + 10.0}]] \
                -buffer_name ${tile}_clock_trim -net_name ${tile}_clock_trim]
            incr count
            set stage [get_property [get_pins $tile/clk_core] arrival_max_rise]
            set input [get_property [get_pins [get_full_name $buffer]/A] arrival_max_rise]
            set delay [expr {$stage - $input}]
            # the last buffer is sized so that the total comes nearest the trim
            if {$added + $delay > $trim} {
                set best {}
                foreach size $sizes {
                    [[ord::get_db_block] findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster $size]
                    set delay [expr {[get_property $pin arrival_max_rise] - [get_property [get_pins [get_full_name $buffer]/A] arrival_max_rise]}]
                    set miss [expr {abs($added + $delay - $trim)}]
                    if {$best eq {} || $miss < [lindex $best 1]} { set best [list $size $miss $delay] }
                }
                if {[lindex $best 1] >= abs($trim - $added)} {
                    remove_buffers [list [get_full_name $buffer]]
                    incr count -1
                    break
                }
                [[ord::get_db_block] findInst [get_full_name $buffer]] swapMaster [[ord::get_db] findMaster [lindex $best 0]]
                set delay [lindex $best 2]
            }
            set added [expr {$added + $delay}]
            set_dont_touch $buffer
        }
        puts [format "eco: %s clock entry %+.3f ns by %d buffers against a trim of %+.3f ns" $tile $added $count $trim]
    }
}

repair_design
if {![info exists eco_setup_margin]} { set eco_setup_margin 0.05 }
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$hold_settings
detailed_placement
global_route -end_incremental
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect

# the router mends the touched nets and checks the whole layout
detailed_route -output_drc $reports/5_1_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer -verbose 1
set file [open $reports/5_1_eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas [check_antennas -report_file $reports/5_1_eco_antenna.txt]
save_stage 5_1_eco

write_corner_spefs 5_1_eco
write_stage_metrics 5_1_eco [dict create router_drc $violations antenna_nets $antennas removed_vias $removed bridged_gaps $bridged]
