# timing reports and the stage's figures, as build/<level>/<stage>.metrics
proc write_stage_metrics {stage extra} {
    global build
    set reports $build/reports
    file mkdir $reports
    set block [ord::get_db_block]
    report_checks -path_delay max -scenes slow -group_path_count 30 -sort_by_slack -fields {fanout} > $reports/${stage}_setup.txt
    report_checks -path_delay min -group_path_count 20 -sort_by_slack > $reports/${stage}_hold.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
    report_clock_skew > $reports/${stage}_skew.txt
    set setup_wns [expr {[sta::worst_slack_cmd max] * 1e9}]
    set setup_tns [expr {[sta::total_negative_slack_cmd max] * 1e9}]
    set hold_wns [expr {[sta::worst_slack_cmd min] * 1e9}]
    set cells 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
        if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} continue
        incr cells
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set file [open $build/$stage.metrics w]
    puts $file [format "setup_wns_ns %.3f" $setup_wns]
    puts $file [format "setup_tns_ns %.3f" $setup_tns]
    puts $file [format "hold_wns_ns %.3f" $hold_wns]
    puts $file [format "cells %d" $cells]
    puts $file [format "cell_area_um2 %.0f" $area]
    dict for {name value} $extra { puts $file "$name $value" }
    close $file
    puts [format "%s: setup WNS %.3f ns, TNS %.3f ns, hold WNS %.3f ns, %d cells, %.0f um2 %s" \
        $stage $setup_wns $setup_tns $hold_wns $cells $area $extra]
}

# extraction at the kit's via resistances, with the slow and fast corners scaled from the nominal rules
# (capacitance times 1.12 and 0.88, as sign-off scales them) and read back for timing
proc write_corner_spefs {stage} {
    global build platform corners sram_dir sram_masters blocks
    set_lef_via_resistance
    write_def $build/${stage}_rc.def
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules

    # The router's own extraction stays for its check of opens and shorts, but it counts capacitance at vias
    # and patches that sign-off's extractor leaves out (6% on the median net of the R37 top) and read the worst
    # top paths 40 to 90 ps slower. The SPEF comes from OpenROAD's extractor on the same DEF, rules and vias.
    set lefs [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters { lappend lefs $sram_dir/lef/$master.lef }
    foreach block $blocks { lappend lefs $::env(BLOCK_VIEWS)/$block.lef }
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} { lappend cuts [$layer getName] [$layer getResistance] }
    }
    set ::env(EXTRACT_LEFS) $lefs
    set ::env(EXTRACT_DEF) $build/${stage}_rc.def
    set ::env(EXTRACT_CUTS) $cuts
    set ::env(EXTRACT_RULES) $platform/IHP_rcx_patterns.rules
    set ::env(EXTRACT_SPEF) $build/$stage.spef
    exec openroad -no_init -no_splash -exit flow/extract.tcl >& $build/${stage}_rc.log
    file delete $build/${stage}_rc.def
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set source [open $build/$stage.spef]
        set target [open $build/${stage}_$corner.spef w]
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
    foreach corner $corners {
        set file [expr {$corner eq "typ" ? "$build/$stage.spef" : "$build/${stage}_$corner.spef"}]
        read_spef -corner $corner $file
    }
}
