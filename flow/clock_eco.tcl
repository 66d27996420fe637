# clock ECO of the routed top: each tile's trim buffer sized again, and a buffer added behind it where that
# falls short, as flat timing of the routed layout asks (clock_trim.txt of the stage before, written by
# clock_trim.tcl); then the router wires the changes.
#
# The ECO stage trims the tile entries from flat timing of 5_route, and its own repair then moves the top's
# register clocks again: on the 170 MHz top of run R82 the routed tile 1 stood 55 ps early to 170 ps late
# against the top registers that it talks to, over the crossing-skew bound of 150 ps at the slow corner, with a
# trim of +58 ps. A tile whose trim is over CLOCK_ECO_LEAST ns either way has its entry moved nearest the trim.
source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
load_design $::env(CLOCK_ECO_START)
set_lef_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]
set least $::env(CLOCK_ECO_LEAST)
set_propagated_clock [all_clocks]
foreach corner $corners { read_spef -corner $corner $build/$::env(CLOCK_ECO_START)_$corner.spef }

set file [open $::env(CLOCK_ECO_TRIMS)]
set trims {}
foreach line [split [read $file] \n] {
    if {[regexp {^(u_tile\d) (-?[0-9.]+) } $line -> tile trim]} { dict set trims $tile $trim }
}
close $file
if {[dict size $trims] != 4} { error "clock eco: $::env(CLOCK_ECO_TRIMS) holds [dict size $trims] tiles" }

global_route -start_incremental
# The trim buffer that the ECO stage put ahead of each tile's clock pin is sized again so that the pin's arrival
# moves nearest the trim, either way; where the largest step of the slowest size still falls short of a later
# trim, a buffer more is put behind it and sized the same way.
set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
proc best_size {inst pin start target} {
    global sizes
    set best {}
    foreach size $sizes {
        $inst swapMaster [[ord::get_db] findMaster $size]
        set moved [expr {[get_property $pin arrival_max_rise] - $start}]
        set miss [expr {abs($moved - $target)}]
        if {$best eq {} || $miss < [lindex $best 1]} { set best [list $size $miss $moved] }
    }
    $inst swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    return $best
}
set changed 0
set resized_cells {}
dict for {tile trim} $trims {
    if {abs($trim) <= $least} {
        puts [format "clock eco: %s trim %+.3f ns, left" $tile $trim]
        continue
    }
    set pin [get_pins $tile/clk_core]
    set iterm [$block findITerm $tile/clk_core]
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq {} || ![string match ${tile}_clock_trim* [$driver getName]]} {
        error "clock eco: the clock pin of $tile is not driven by its trim buffer"
    }
    set start [get_property $pin arrival_max_rise]
    set was [[$driver getMaster] getName]
    $driver setDoNotTouch 0
    lassign [best_size $driver $pin $start $trim] size miss moved
    $driver setDoNotTouch 1
    puts [format "clock eco: %s trim buffer %s from %s to %s, entry %+.3f ns against a trim of %+.3f ns" \
        $tile [$driver getName] $was $size $moved $trim]
    if {$size ne $was} { incr changed; lappend resized_cells [$driver getName] }
    if {$trim - $moved > 0.03} {
        lassign [$iterm getAvgXY] found x y
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [list $tile/clk_core] \
            -location [list [microns $x] [expr {[microns $y] + 6.0}]] \
            -buffer_name ${tile}_clock_eco -net_name ${tile}_clock_eco]
        set inst [$block findInst [get_full_name $buffer]]
        lassign [best_size $inst $pin $start $trim] size miss total
        if {$miss >= abs($trim - $moved)} {
            remove_buffers [list [get_full_name $buffer]]
        } else {
            set_dont_touch $buffer
            incr changed
            puts [format "clock eco: %s buffer %s of %s behind it, entry %+.3f ns" $tile [$inst getName] $size $total]
        }
    }
}
set added_cells $changed
detailed_placement
global_route -end_incremental

# the router wires the buffers; antenna nets and violations that remain get another pass, up to three
set rounds 0
while 1 {
    detailed_route -output_drc $reports/clock_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer $top_layer \
        -droute_end_iter 64 -verbose 1
    set file [open $reports/clock_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    set antennas [check_antennas -report_file $reports/clock_eco_antenna.txt]
    if {($violations == 0 && $antennas == 0) || [incr rounds] > 3} break
    puts "clock eco: route pass $rounds for $antennas antenna nets and $violations violations"
    if {$antennas > 0} { repair_antennas sg13g2_antennanp -ratio_margin 25 -diode_only }
}
check_placement -verbose -report_file_name $reports/check_placement_clock_eco.txt
# the cells of the release layout that this stage sized again, which the fill stage takes as changed on purpose
set file [open $build/clock_eco_resized.txt w]
foreach name $resized_cells { puts $file $name }
close $file
save_stage clock_eco
write_stage_metrics clock_eco [dict create router_drc $violations antenna_nets $antennas clock_cells_changed $added_cells]
if {$violations || $antennas} { error "clock eco: $violations router violations and $antennas antenna nets remain" }
