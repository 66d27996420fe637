set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set tiles {u_tile0 u_tile1 u_tile2 u_tile3}
set skew_limit 0.150
set estimated [expr {[info exists ::env(FLAT_ESTIMATED)] ? $::env(FLAT_ESTIMATED) : ""}]
set propagated [expr {![info exists ::env(FLAT_CLOCKS)] || $::env(FLAT_CLOCKS) ne "ideal"}]
set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]
set faults {}

proc fail {text} {
    puts "FLAT TIMING FAIL: $text"
    exit 1
}

proc ns {seconds} { format %.3f [expr {$seconds * 1e9}] }

proc clock_pin {pin} {
    set clocks [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
    if {[llength $clocks] != 1} { fail "[get_full_name $pin] has [llength $clocks] clock pins" }
    return $clocks
}

# worst slack of the path ends, or an empty string when there are none
proc worst {ends} {
    set least {}
    foreach end $ends {
        set slack [$end slack]
        if {$least eq {} || $slack < $least} { set least $slack }
    }
    return $least
}

proc judge {label ends} {
    set least [worst $ends]
    if {$least eq {}} {
        puts [format "  %-34s no paths" $label]
        lappend ::faults "no $label paths"
        return
    }
    puts [format "  %-34s %8s ns  (%d endpoints)" $label [ns $least] [llength $ends]]
    if {$least < 0} { lappend ::faults "$label [ns $least] ns" }
}

# inputs
set inputs {}
foreach name {FLAT_TOP_NETLIST FLAT_TILE_NETLIST FLAT_TOP_SPEF_SLOW FLAT_TOP_SPEF_FAST FLAT_TILE_SPEF_SLOW
              FLAT_TILE_SPEF_FAST FLAT_SDC} {
    if {![info exists ::env($name)]} { fail "$name is not set" }
    if {![file readable $::env($name)]} { fail "cannot read $::env($name)" }
    dict set inputs $name $::env($name)
}
set reports [expr {[info exists ::env(FLAT_REPORTS)] ? $::env(FLAT_REPORTS) : "build/checks"}]
file mkdir $reports
set note [expr {[llength $estimated] ? ", parasitics of $estimated estimated" : ""}][expr {$propagated ? "" : ", clocks ideal"}]

# each corner and each mode is timed in a session of its own. read_spef with -corner keeps only the last file read
# for that corner, and a file read twice without it adds to the first, so the tiles' parasitics cannot be read per
# corner. An SDC read for a second mode would add to the first mode's constraints rather than replace them.
if {![info exists ::env(FLAT_CORNER)]} {
    set failed {}
    foreach corner {slow fast} {
        foreach mode {func shift shift_reg} {
            set ::env(FLAT_CORNER) $corner
            set ::env(FLAT_MODE) $mode
            catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] 2>@1} output
            set verdict {}
            foreach line [split $output \n] {
                if {[regexp {^(  |parasitics|clocks|mode|corner|Error)} $line]} { puts $line }
                if {[regexp {^FLAT TIMING (PASS|FAIL)} $line]} { set verdict $line }
            }
            if {![string match "FLAT TIMING PASS*" $verdict]} {
                lappend failed "$mode $corner: [expr {$verdict eq {} ? "no verdict" : [regsub {^FLAT TIMING FAIL: } $verdict {}]}]"
            }
        }
    }
    if {[llength $failed]} {
        puts "FLAT TIMING FAIL: [join $failed { / }]"
        exit 1
    }
    puts "FLAT TIMING PASS: both modes at both corners met, crossing skew within [expr {$skew_limit * 1000}] ps$note"
    exit 0
}
set corner $::env(FLAT_CORNER)
if {![info exists ::env(FLAT_MODE)] || $::env(FLAT_MODE) ni {func shift shift_reg}} {
    fail "FLAT_MODE is not func, shift or shift_reg"
}
set mode $::env(FLAT_MODE)
puts "corner $corner, mode $mode"

# libraries of the corner
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners $corner
if {![info exists ::env(FLAT_CELL_LIB_DIR)]} { fail "FLAT_CELL_LIB_DIR is not set" }
set cell_liberty $::env(FLAT_CELL_LIB_DIR)/sg13g2_stdcell_$cell_corner($corner).lib
if {![file readable $cell_liberty]} { fail "cannot read $cell_liberty" }
read_liberty $cell_liberty
foreach sram $srams { read_liberty $pdk/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib }

# flat design: the tile netlist stands in for every copy
read_verilog [dict get $inputs FLAT_TILE_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
if {![link_design primula_enc]} { fail "primula_enc does not link" }
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq {}} { fail "no instance $tile" }
}

# with a built tree the port budgets count from the registers' mean clock arrival, as at sign-off
if {$propagated} { set ::clock_tree_built 1 }

# the constraints come ahead of the parasitics, since a load set after read_spef is timed wrongly until it is read again
# shift_reg is shift with scan_en timed against clk_reg, which the constraints otherwise time against clk_core
set ::env(SIGNOFF_MODE) [expr {$mode eq "shift_reg" ? "shift" : $mode}]
if {$mode eq "shift_reg"} { set ::env(SCAN_EN_CLOCK) clk_reg }
read_sdc [dict get $inputs FLAT_SDC]
# the constraints set a mode variable of their own
set mode $::env(FLAT_MODE)
if {$propagated} { set_propagated_clock [all_clocks] }
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay
set upper [string toupper $corner]
read_spef [dict get $inputs FLAT_TOP_SPEF_$upper]
foreach tile $tiles { read_spef -path $tile [dict get $inputs FLAT_TILE_SPEF_$upper] }

# the learning SRAMs' unused B_DOUT pins, open outputs (of spare cells, and of cells that a metal-only change
# left without loads) and the spare tie cells whose net such a change left without loads (and so without
# wires) are the only drivers without parasitics
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no parasitic annotation report" }
foreach level {track_tile primula_enc} {
    lappend sources "$level [expr {$level in $estimated ? "estimated from placement" : "extracted"}]"
}
set unused [llength [get_pins -quiet u_table.u_lane*.u_learn_ram.u_macro/B_DOUT*]]
set spare_outputs 0
set open_outputs 0
set idle_ties 0
foreach cell [get_cells -quiet -hierarchical spare_g*_tie_*] {
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ni {"" NULL} && [get_pins -quiet -of_objects $net -filter "direction == input"] eq {}} {
            incr idle_ties
        }
    }
}
foreach pin [get_pins -quiet -hierarchical -filter "direction == output"] {
    if {[get_nets -quiet -of_objects $pin] ni {"" NULL}} continue
    set cell [get_cells -of_objects $pin]
    if {![string match sg13g2_* [get_property $cell ref_name]]} continue
    if {[string match spare_g* [get_full_name $cell]] || [string match */spare_g* [get_full_name $cell]]} {
        incr spare_outputs
    } else {
        incr open_outputs
    }
}
incr unused [expr {$spare_outputs + $open_outputs + $idle_ties}]
puts "parasitics: [join $sources {, }], $unannotated drivers unannotated, $spare_outputs of them open spare outputs,\
    $open_outputs other open outputs, $idle_ties spare ties without loads"
if {$unannotated > $unused} { lappend faults "$unannotated drivers without parasitics" }
if {!$propagated} { puts "clocks: ideal, so no skew is measured" }

# boundary pins of every tile, by direction
set tile_outputs {}
set tile_inputs {}
foreach tile $tiles {
    lappend tile_outputs {*}[get_pins -of_objects [get_cells $tile] -filter "direction == output"]
    foreach pin [get_pins -of_objects [get_cells $tile] -filter "direction == input"] {
        if {[get_name $pin] ne "clk_core"} { lappend tile_inputs $pin }
    }
}
set adc_ports [get_ports {adc_valid adc_sin* adc_cos*}]
set many 100000

puts "mode $mode: clk_core [get_property [get_clocks clk_core] period] ns"

# shift_reg judges scan_en into the clk_reg registers' scan enables alone
if {$mode eq "shift_reg"} {
    set enables [get_pins -of_objects [all_registers -clock clk_reg] -filter "lib_pin_name == SCE"]
    if {![llength $enables]} { fail "no scan enables of clk_reg registers" }
    foreach {check delay} {setup max hold min} {
        judge "scan_en to clk_reg $corner $check" \
            [find_timing_paths -from [get_ports scan_en] -to $enables -path_delay $delay -group_path_count $many -endpoint_path_count 1]
    }
    if {[llength $faults]} {
        puts "FLAT TIMING FAIL: [join $faults {; }]$note"
        exit 1
    }
    puts "FLAT TIMING PASS: scan_en into the clk_reg registers at the $corner corner met$note"
    exit 0
}

judge "$mode $corner setup" [find_timing_paths -path_delay max -group_path_count 1]
judge "$mode $corner hold" [find_timing_paths -path_delay min -group_path_count 1]

# paths across the tile boundary
foreach {direction pins} [list tile-to-top $tile_outputs top-to-tile $tile_inputs] {
    foreach {check delay} {setup max hold min} {
        set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $many -endpoint_path_count 1]
        judge "$mode $corner $direction $check" $ends
    }
}

# register pairs on every crossing path, with the timer's clock skew of the path
set pairs {}
foreach pins [list $tile_outputs $tile_inputs] {
    foreach end [find_timing_paths -through $pins -path_delay max -group_path_count $many -endpoint_path_count 8] {
        set start {}
        foreach pin [lreverse [[$end path] pins]] {
            if {![sta::is_clock $pin]} {
                set start $pin
                break
            }
        }
        if {$start eq {} || ![string match */* [get_full_name $start]] || [$end is_output_delay]} continue
        lappend pairs [list [clock_pin $start] [clock_pin [$end pin]] [$end clk_skew]]
    }
}

# hold into each tile's ADC registers from the top's ports
set ends [find_timing_paths -from $adc_ports -path_delay min -group_path_count $many -endpoint_path_count 1]
foreach tile $tiles {
    set own [lmap end $ends { expr {[string match $tile/* [get_full_name [$end pin]]] ? $end : [continue]} }]
    judge "$mode $corner adc hold $tile" $own
}

set report $reports/flat_timing_${mode}_$corner.rpt
report_checks -through $tile_outputs -path_delay min_max -format full_clock_expanded > $report
report_checks -through $tile_inputs -path_delay min_max -format full_clock_expanded >> $report
report_checks -path_delay min_max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} \
    -format full_clock_expanded >> $report

# Skew of each pair is the difference of the two registers' clock arrivals as the trees deliver them, without
# the derates and the uncertainty that the slack above already takes. The timer's clock skew of the path, late
# launch against early capture with the common path's credit and the setup uncertainty, is reported beside it.
set pairs [lsort -unique $pairs]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -late 1.0 -net_delay
set skews {}
foreach pair $pairs {
    lassign $pair launch capture late
    set skew [expr {[get_property $launch arrival_max_rise] - [get_property $capture arrival_max_rise]}]
    lappend skews [list [format %.3f [expr {abs($skew)}]] [format %.3f $skew] [ns $late] \
        [get_full_name $launch] [get_full_name $capture]]
}
set skews [lsort -unique $skews]
set skews [lsort -real -decreasing -index 0 $skews]
set file [open $reports/flat_skew_${mode}_$corner.rpt w]
puts $file "# skew ns, launch - capture ns, timer's path clock skew ns, launch clock pin, capture clock pin"
foreach skew $skews { puts $file [join $skew { }] }
close $file
if {!$propagated || ![llength $skews]} {
    puts "  $mode $corner crossing skew           not measured"
    lappend faults "$mode crossing skew not measured"
} else {
    lassign [lindex $skews 0] largest signed late from to
    set worst_path [lindex [lsort -real -decreasing [lmap skew $skews { expr {abs([lindex $skew 2])} }]] 0]
    puts [format "  %-34s %8s ns  (%d register pairs, limit %.3f ns at slow, path clock skew up to %.3f ns) %s to %s" \
        "$mode $corner crossing skew" $largest [llength $skews] $skew_limit $worst_path $from $to]
    if {$corner eq "slow" && $largest > $skew_limit} { lappend faults "$mode skew $largest ns" }
}

if {[llength $faults]} {
    set shown [join [lrange $faults 0 2] {; }]
    set more [expr {[llength $faults] > 3 ? " and [expr {[llength $faults] - 3}] more" : ""}]
    puts "FLAT TIMING FAIL: $shown$more$note"
    exit 1
}
puts "FLAT TIMING PASS: $mode mode at the $corner corner met$note"
exit 0
