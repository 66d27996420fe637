proc clock_source {term} {
    for {set step 0} {$step < 32} {incr step} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set term [$inst findITerm CLK]
        if {$term eq "NULL"} { set term [$inst findITerm A] }
        if {$term eq "NULL"} { return "" }
    }
    return ""
}

proc net_driver {net} {
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] { return port }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { return $term }
    }
    return ""
}

set block [ord::get_db_block]
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    dict set domain_of $inst $source
    lappend flops $inst
}

# a first stage takes its data from another domain, an input port or a constant, and feeds one flop alone
set first_stages {}
foreach inst $flops {
    set driver [net_driver [[$inst findITerm D] getNet]]
    set foreign 0
    if {$driver eq "port"} {
        set foreign 1
    } elseif {$driver ne ""} {
        set source [$driver getInst]
        if {[string match sg13g2_tie* [[$source getMaster] getName]]} { set foreign 1 }
        if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $inst]} { set foreign 1 }
    }
    if {!$foreign} continue
    set readers 0
    set q [[$inst findITerm Q] getNet]
    if {$q ne "NULL"} {
        foreach term [$q getITerms] { if {[$term isInputSignal]} { incr readers } }
    }
    if {$readers == 1} { lappend first_stages $inst }
}

# snake order over bands of the core, then equal shares for the domain's chains
set band [dbu 40.0]
set report [open $build/scan_chains.txt w]
set domains {}
foreach {chain domain} $scan_chains { dict lappend domains $domain $chain }
dict for {domain chains} $domains {
    set members {}
    foreach inst $flops {
        if {[dict get $domain_of $inst] ne $domain} continue
        lassign [$inst getLocation] x y
        set row [expr {$y / $band}]
        set key [expr {$row % 2 ? -$x : $x}]
        lappend members [list $row $key $inst]
    }
    set members [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $members]] { lindex $entry 2 }]
    set count [llength $members]
    set share [expr {int(ceil($count / double([llength $chains])))}]
    set index 0
    foreach chain $chains {
        set order [lrange $members [expr {$index * $share}] [expr {($index + 1) * $share - 1}]]
        incr index
        if {![llength $order]} { error "scan stitch: chain $chain in $domain has no flops" }

        # move a first stage off the end of the chain
        set last [expr {[llength $order] - 1}]
        for {set i $last} {$i >= 0 && [lindex $order $last] in $first_stages} {incr i -1} {
            if {[lindex $order $i] ni $first_stages} {
                set swap [lindex $order $i]
                lset order $i [lindex $order $last]
                lset order $last $swap
            }
        }
        if {[lindex $order $last] in $first_stages} { error "scan stitch: chain $chain ends on a synchronizer" }

        set scan_in [$block findBTerm "scan_in\[$chain\]"]
        set scan_out [$block findBTerm "scan_out\[$chain\]"]
        if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "scan stitch: no port for chain $chain" }
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in_$chain"]
            $scan_in connect $net
        }
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            set net [[$inst findITerm Q] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[string map {\\ "" \[ _ \] _ \$ _ . _} [$inst getName]]_scan"]
                [$inst findITerm Q] connect $net
            }
        }

        # the RTL ties the scan output low: the tie goes and the last flop drives it
        set old [$scan_out getNet]
        if {$old ne "NULL"} {
            $scan_out disconnect
            foreach term [$old getITerms] {
                set tie [$term getInst]
                if {[string match sg13g2_tie* [[$tie getMaster] getName]] && [llength [$old getITerms]] == 1} {
                    odb::dbInst_destroy $tie
                    break
                }
            }
            # With RENAME_SCAN_TIES, a buffered tie's net left behind loses the port's name: once repair gives the
            # tie's loads to it, parasitics written under that name land on the port's net when they are read back.
            # The released layouts keep the name.
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            } elseif {[info exists ::env(RENAME_SCAN_TIES)]} {
                $old rename "scan_out_${chain}_tie"
            }
        }
        $scan_out connect $net
        puts $report [format "%d %s %d %s %s" $chain $domain [llength $order] \
            [string map {\\ ""} [[lindex $order 0] getName]] [string map {\\ ""} [[lindex $order end] getName]]]
        puts [format "scan stitch: chain %d on %s, %d flops" $chain $domain [llength $order]]
    }
}
close $report
set unstitched 0
foreach inst $flops { if {[[$inst findITerm SCD] getNet] eq "NULL"} { incr unstitched } }
if {$unstitched} { error "scan stitch: $unstitched flops outside every chain" }
