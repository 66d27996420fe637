source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_def $build/eco3_route.def
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_dont_use $::dont_use
set_lef_via_resistance
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
set reports $build/reports

proc fail {message} {
    puts "eco3: FAIL $message"
    error "eco3: $message"
}

# no cell may differ from release 1.4's
set start {}
set file [open $build/eco3_start.txt]
foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set start [lindex $line 0] [lrange $line 1 end] }
}
close $file
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} { incr changed; puts "eco3: added $name"; continue }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start $name]} {
        incr changed
        puts "eco3: changed $name"
    }
}
if {[dict size $start] != [llength [$block getInsts]]} { incr changed; puts "eco3: cells were removed" }

# the wiring is checked again here as the router checks it
drt::check_drc -output_file $reports/eco3_final_drc.rpt
set file [open $reports/eco3_final_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "eco3: $violations router DRC violations"
set antennas [check_antennas -report_file $reports/eco3_antenna.txt]

save_stage 6_final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $build/6_final.v
write_corner_spefs 6_final
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
set file [open $build/eco3_rewired_nets.txt]
set routed [llength [regexp -all -inline {\S+} [read $file]]]
close $file
write_stage_metrics 6_final [dict create router_drc $violations antenna_nets $antennas cells_changed $changed \
    nets_routed $routed]

# chain and position of each new register, from each scan output back to its input
proc scan_source {net} {
    for {set step 0} {$step < 64} {incr step} {
        foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] } }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { fail "undriven scan net [$net getName]" }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { return [list flop [$inst getName]] }
        set net [[$inst findITerm A] getNet]
    }
    fail "scan path too long"
}
set file [open $build/mapping.txt a]
puts $file ""
puts $file "new registers on the chains: register, chain, position, length"
foreach {chain domain} $scan_chains {
    set order {}
    lassign [scan_source [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind name
    while {$kind eq "flop"} {
        lappend order $name
        lassign [scan_source [[[$block findInst $name] findITerm SCD] getNet]] kind name
    }
    if {$name ne "scan_in\[$chain\]"} { fail "chain $chain starts at $name" }
    set order [lreverse $order]
    set index 0
    foreach name $order {
        incr index
        if {[string match spare_* $name]} { puts $file [format "  %-18s chain %d, position %d of %d" $name $chain $index [llength $order]] }
    }
}
puts $file ""
puts $file [format "routed: %d nets, %d router violations, %d antenna nets; setup %.3f ns, hold %.3f ns" \
    $routed $violations $antennas $setup $hold]
close $file

if {$changed} { fail "$changed cells differ from release 1.4" }
if {$violations || $antennas} { fail "$violations router violations and $antennas antenna nets" }
if {$setup < 0 || $hold < 0} { fail [format "setup %.3f ns, hold %.3f ns" $setup $hold] }
puts "eco3: done"
