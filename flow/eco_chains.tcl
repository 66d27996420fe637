source flow/setup.tcl
read_db $::env(CHAINS_FROM)
set block [ord::get_db_block]

# the flop or port that drives a scan input, through hold buffers
proc scan_source {net} {
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL"} { error "eco chains: open scan path" }
        foreach port [$net getBTerms] { if {[$port getIoType] eq "INPUT"} { return [list port [$port getName]] } }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { error "eco chains: undriven scan net [$net getName]" }
        set inst [$driver getInst]
        if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} { return [list flop [$inst getName]] }
        set input [$inst findITerm A]
        if {$input eq "NULL"} { error "eco chains: [$inst getName] on a scan path is no buffer" }
        set net [$input getNet]
    }
    error "eco chains: scan path too long"
}

# each chain from its output back to its input, and a line for each chain as the scan stitch writes it
set file [open $::env(CHAINS_OUT) w]
set summary [open $::env(CHAINS_SUMMARY) w]
foreach {chain domain} $scan_chains {
    set out [$block findBTerm "scan_out\[$chain\]"]
    set order {}
    lassign [scan_source [$out getNet]] kind name
    while {$kind eq "flop"} {
        lappend order $name
        lassign [scan_source [[[$block findInst $name] findITerm SCD] getNet]] kind name
    }
    if {$name ne "scan_in\[$chain\]"} { error "eco chains: chain $chain starts at $name" }
    set order [lreverse $order]
    foreach name $order { puts $file "$chain $name" }
    puts $summary [format "%d %s %d %s %s" $chain $domain [llength $order] \
        [string map {\\ ""} [lindex $order 0]] [string map {\\ ""} [lindex $order end]]]
    puts "eco chains: chain $chain, [llength $order] flops"
}
close $file
close $summary
