source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
# the routed layout with its spares, or the stage named by FILL_START that followed it
load_design [expr {[info exists ::env(FILL_START)] ? $::env(FILL_START) : "spares_route"}]
set block [ord::get_db_block]
set db [ord::get_db]
set reports $build/reports

# decap in the sites that no signal route on Metal1 comes near, then plain fill
set plan [open $::env(DECAP_PLAN)]
set decaps 0
foreach line [split [read $plan] \n] {
    if {$line eq ""} continue
    lassign $line kind name master x y orient
    if {$kind ne "cell"} { error "spares: unreadable decap line: $line" }
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr decaps
}
close $plan
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose -report_file_name $reports/check_placement_fill.txt

# cells added by kind, and release cells moved, resized or removed
set start {}
set file [open $build/spares_start.txt]
foreach line [split [read $file] \n] {
    if {$line ne ""} { dict set start [lindex $line 0] [lrange $line 1 end] }
}
close $file
set kinds {}
set moved 0
set resized 0
set removed 0
# cells that a stage after the spares route sized again on purpose (FILL_RESIZED), counted apart
set resized_on_purpose {}
if {[info exists ::env(FILL_RESIZED)]} {
    set file [open $::env(FILL_RESIZED)]
    set resized_on_purpose [split [string trim [read $file]] \n]
    close $file
}
set resized_by_eco 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict exists $start $name]} {
        lassign [dict get $start $name] old_master x y orient
        if {$master ne $old_master && $name in $resized_on_purpose} {
            incr resized_by_eco; puts "spares: resized $name by the clock ECO"
        } elseif {$master ne $old_master} { incr resized; puts "spares: resized $name" }
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} { incr moved; puts "spares: moved $name" }
    } elseif {![string match sg13g2_fill_* $master]} {
        dict incr kinds $master
    }
}
dict for {name entry} $start {
    if {[$block findInst $name] eq "NULL"} { incr removed; puts "spares: removed $name" }
}
dict for {master count} $kinds { puts "spares: added $count $master" }
puts "spares: $decaps decap cells, $moved moved, $resized resized, $removed removed, $resized_by_eco resized by the clock ECO"

save_stage 6_final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $build/6_final.v
write_corner_spefs 6_final
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
write_stage_metrics 6_final [dict create decap_cells $decaps cells_moved $moved cells_resized $resized cells_removed $removed]
if {$moved || $resized || $removed} { error "spares: release cells changed" }
if {$setup < 0 || $hold < 0} { error [format "spares: setup %.3f ns, hold %.3f ns" $setup $hold] }
