source flow/setup.tcl
set ::clock_tree_built 1
load_design $::env(FINAL_FROM)
set block [ord::get_db_block]
save_stage 6_final

# netlist without fill
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v

# parasitics at each corner
# the kit's rules hold one nominal corner; max and min RC scale its capacitance by 1.12 and 0.88
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $build/6_final.spef
set scales {slow 1.12 fast 0.88}
foreach {corner scale} $scales {
    set source [open $build/6_final.spef]
    set target [open $build/6_final_$corner.spef w]
    set section ""
    while {[gets $source line] >= 0} {
        if {[regexp {^\*(CONN|CAP|RES|END)} $line -> section]} {
        } elseif {[regexp {^\*D_NET (\S+) (\S+)$} $line -> net total]} {
            set line "*D_NET $net [format %.6g [expr {$total * $scale}]]"
        } elseif {$section eq "CAP" && [regexp {^(\d+ .*) (\S+)$} $line -> head value]} {
            set line "$head [format %.6g [expr {$value * $scale}]]"
        }
        puts $target $line
    }
    close $source
    close $target
}
