source flow/setup.tcl
read_verilog $::env(ECO_SYNTH)
link_design $design
set block [ord::get_db_block]
set db [ord::get_db]

# scan twins, as in the release layout
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { lappend connections [[$term getMTerm] getName] [$term getNet] }
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections { [$flop findITerm $pin] connect $net }
    [$flop findITerm SCE] connect $scan_enable
}

# release chain order; a new flop follows the release flop of its module that comes last in name order
set chains {}
set chain_of {}
set file [open $::env(ECO_CHAINS)]
foreach line [split [read $file] \n] {
    if {![regexp {^(\d+) (\S+)$} $line -> chain name]} continue
    dict lappend chains $chain $name
    dict set chain_of $name $chain
}
close $file
set new_flops {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    if {![dict exists $chain_of [$inst getName]]} { lappend new_flops [$inst getName] }
}
foreach name [lsort $new_flops] {
    set module [lindex [split $name .] 0]
    set anchor ""
    dict for {chain members} $chains {
        foreach member $members {
            if {[string match $module.* $member] && [$block findInst $member] ne "NULL" && [string compare $member $name] < 0} {
                if {$anchor eq "" || [string compare $member $anchor] > 0} { set anchor $member }
            }
        }
    }
    if {$anchor eq ""} { error "eco netlist: no chain neighbour for $name" }
    set chain [dict get $chain_of $anchor]
    set members [dict get $chains $chain]
    dict set chains $chain [linsert $members [expr {[lsearch -exact $members $anchor] + 1}] $name]
    dict set chain_of $name $chain
    puts "eco netlist: new flop $name stitched after $anchor in chain $chain"
}

# stitch
dict for {chain members} $chains {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in_$chain"]
        [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    foreach name $members {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "eco netlist: release flop $name is gone" }
        [$inst findITerm SCD] connect $net
        set net [[$inst findITerm Q] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[string map {\\ "" \[ _ \] _ \$ _ . _} $name]_scan"]
            [$inst findITerm Q] connect $net
        }
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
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
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    $scan_out connect $net
    puts "eco netlist: chain $chain, [llength $members] flops"
}
write_verilog $::env(ECO_NETLIST)
