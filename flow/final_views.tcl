source flow/setup.tcl
set ::clock_tree_built 1
load_design 6_final
set corner $::env(VIEW_CORNER)
read_spef [expr {$corner eq "typ" ? "$build/6_final.spef" : "$build/6_final_$corner.spef"}]

# timing view of the routed tile at one corner, whose clock tree delays carry the tile's insertion delay
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib
report_clock_min_period

# clock arrival behind each port from the clock pin, at the registers that a port feeds or that drive it,
# which the top's tree lines up with the top's registers
# The top's leaf buffers give the clock pin an edge of about 40 ps, sharper than the driver that the
# constraints assume at every port, which would add some 70 ps.
set_propagated_clock [all_clocks]
set_input_transition 0.04 [get_ports clk_core]
set entry [get_property [get_ports clk_core] arrival_max_rise]
puts "port clock: entry at $entry ns"
proc clock_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set clocks [get_pins -of_objects $cell -filter "is_clock"]
    if {[llength $clocks] != 1} { error "[get_full_name $cell] has [llength $clocks] clock pins" }
    get_property $clocks arrival_max_rise
}
set crossing_inputs [get_ports {cfg_* cor_* proj_cycles* rst_core_n}]
set crossing_outputs [get_ports {trk_* cfg_rdata*}]
set file [open $build/${design}_${corner}_port_clock.txt w]
puts $file "# port, least and largest clock arrival in ns behind the clock pin, registers"
foreach port [concat $crossing_inputs $crossing_outputs] {
    set input [expr {[get_property $port direction] eq "input"}]
    set ends [expr {$input ? [find_timing_paths -from $port -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] : [find_timing_paths -to $port -path_delay max]}]
    set arrivals {}
    foreach end $ends {
        if {$input && [$end is_output_delay]} continue
        lappend arrivals [expr {[clock_arrival [expr {$input ? [$end pin] : [$end startpoint]}]] - $entry}]
    }
    # the upper configuration bits are read nowhere in the tile
    if {![llength $arrivals]} continue
    set arrivals [lsort -real $arrivals]
    puts $file [format "%s %.4f %.4f %d" [get_full_name $port] [lindex $arrivals 0] [lindex $arrivals end] [llength $arrivals]]
}
close $file

if {$corner ne "slow"} { exit }

# abstract with every layer in use blocked over the tile, but for a notch at each pin.
# A pin wholly under the blockage has no access point at the top, so the notch reaches from the edge
# past the pin by the Metal2 spacing.
write_abstract_lef -bloat_occupied_layers $build/$design.lef
set block [ord::get_db_block]
set spacing 0.21
set width [microns [[$block getDieArea] xMax]]
set height [microns [[$block getDieArea] yMax]]
set notches {north {} south {}}
set depth {north 0.0 south 0.0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne $pin_layer} { error "[$bterm getName] is not on $pin_layer" }
            set left [expr {[microns [$box xMin]] - $spacing}]
            set right [expr {[microns [$box xMax]] + $spacing}]
            if {[microns [$box yMax]] >= $height - 0.001} {
                dict lappend notches north [list $left $right]
                dict set depth north [expr {max([dict get $depth north], $height - [microns [$box yMin]] + $spacing)}]
            } elseif {[microns [$box yMin]] <= 0.001} {
                dict lappend notches south [list $left $right]
                dict set depth south [expr {max([dict get $depth south], [microns [$box yMax]] + $spacing)}]
            } else {
                error "[$bterm getName] is on neither the north nor the south edge"
            }
        }
    }
}
set file [open $build/$design.lef]
set lef [read $file]
close $file
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $lef obstructions]} { error "no blockages in the abstract" }
set obstructions [string range $lef {*}$obstructions]
set pattern "LAYER $pin_layer ;\n\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;\n"
if {![regexp $pattern $obstructions whole left bottom right top]} { error "no $pin_layer blockage in the abstract" }
set north_edge [expr {$height - [dict get $depth north]}]
set south_edge [dict get $depth south]
set rects [list [list $left $south_edge $right $north_edge]]
foreach {edge low high} [list north $north_edge $top south $bottom $south_edge] {
    set x $left
    foreach span [lsort -real -index 0 [dict get $notches $edge]] {
        lassign $span from to
        if {$from > $x} { lappend rects [list $x $low $from $high] }
        set x [expr {max($x, $to)}]
    }
    if {$x < $right} { lappend rects [list $x $low $right $high] }
}
set text "LAYER $pin_layer ;\n"
foreach rect $rects { append text [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}$rect] }
set lef [string map [list $obstructions [string map [list $whole $text] $obstructions]] $lef]
set file [open $build/$design.lef w]
puts -nonewline $file $lef
close $file
