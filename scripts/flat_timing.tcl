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

# each corner is timed in a session of its own. read_spef with -corner keeps only the last file read for that
# corner, and a file read twice without it adds to the first, so the tiles' parasitics cannot be read per corner.
if {![info exists ::env(FLAT_CORNER)]} {
    set failed {}
    foreach corner {slow fast} {
        set ::env(FLAT_CORNER) $corner
        catch {exec [info nameofexecutable] -no_init -threads $threads -exit [info script] 2>@1} output
        set verdict {}
        foreach line [split $output \n] {
            if {[regexp {^(  |parasitics|clocks|mode|corner|Error)} $line]} { puts $line }
            if {[regexp {^FLAT TIMING (PASS|FAIL)} $line]} { set verdict $line }
        }
        if {![string match "FLAT TIMING PASS*" $verdict]} {
            lappend failed "$corner: [expr {$verdict eq {} ? "no verdict" : [regsub {^FLAT TIMING FAIL: } $verdict {}]}]"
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
puts "corner $corner"

# libraries of the corner
array set cell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner {slow slow_1p08V_125C fast fast_1p32V_m55C}
define_corners $corner
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_corner($corner).lib
foreach sram $srams { read_liberty $pdk/sg13g2_sram/lib/${sram}_$sram_corner($corner).lib }

# flat design: the tile netlist stands in for every copy
read_verilog [dict get $inputs FLAT_TILE_NETLIST]
read_verilog [dict get $inputs FLAT_TOP_NETLIST]
if {![link_design primula_enc]} { fail "primula_enc does not link" }
foreach tile $tiles {
    if {[get_cells -quiet $tile] eq {}} { fail "no instance $tile" }
}
set upper [string toupper $corner]
read_spef [dict get $inputs FLAT_TOP_SPEF_$upper]
foreach tile $tiles { read_spef -path $tile [dict get $inputs FLAT_TILE_SPEF_$upper] }

# the learning SRAMs' unused B_DOUT pins are the only drivers without a net
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { fail "no parasitic annotation report" }
foreach level {track_tile primula_enc} {
    lappend sources "$level [expr {$level in $estimated ? "estimated from placement" : "extracted"}]"
}
puts "parasitics: [join $sources {, }], $unannotated drivers unannotated"
set unused [llength [get_pins -quiet u_table.u_lane*.u_learn_ram.u_macro/B_DOUT*]]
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

# with a built tree the port budgets count from the registers' mean clock arrival, as at sign-off
if {$propagated} { set ::clock_tree_built 1 }

foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc [dict get $inputs FLAT_SDC]
    if {$propagated} { set_propagated_clock [all_clocks] }
    set_timing_derate -early 0.95 -cell_delay
    set_timing_derate -early 0.95 -net_delay
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -late 1.05 -net_delay
    puts "mode $mode: clk_core [get_property [get_clocks clk_core] period] ns"

    judge "$mode $corner setup" [find_timing_paths -path_delay max -group_path_count 1]
    judge "$mode $corner hold" [find_timing_paths -path_delay min -group_path_count 1]

    # paths across the tile boundary
    foreach {direction pins} [list tile-to-top $tile_outputs top-to-tile $tile_inputs] {
        foreach {check delay} {setup max hold min} {
            set ends [find_timing_paths -through $pins -path_delay $delay -group_path_count $many -endpoint_path_count 1]
            judge "$mode $corner $direction $check" $ends
        }
    }

    # top and tile register clocks on every crossing path, at the slow corner
    if {$corner eq "slow"} {
        set pairs 0
        set largest 0.0
        set largest_path {}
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
                incr pairs
                set skew [expr {abs([$end clk_skew])}]
                if {$skew > $largest} {
                    set largest $skew
                    set largest_path "[get_full_name $start] to [get_full_name [$end pin]]"
                }
            }
        }
        if {!$propagated || $pairs == 0} {
            puts "  $mode slow crossing skew           not measured"
            lappend faults "$mode crossing skew not measured"
        } else {
            puts [format "  %-34s %8s ns  (%d register pairs, limit %.3f ns) %s" "$mode slow crossing skew" \
                [ns $largest] $pairs $skew_limit $largest_path]
            if {$largest * 1e9 > $skew_limit} { lappend faults "$mode skew [ns $largest] ns" }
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
}

if {[llength $faults]} {
    set shown [join [lrange $faults 0 2] {; }]
    set more [expr {[llength $faults] > 3 ? " and [expr {[llength $faults] - 3}] more" : ""}]
    puts "FLAT TIMING FAIL: $shown$more$note"
    exit 1
}
puts "FLAT TIMING PASS: $corner corner met$note"
exit 0
