source flow/setup.tcl
load_design 2_1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

# every flop becomes its scan twin; SCE goes to scan_en now, SCD is stitched after the first placement
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}
set swapped 0
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $scan_twins $name]} continue
    lappend flops $inst
}
foreach inst $flops {
    set name [[$inst getMaster] getName]
    set twin [$db findMaster [dict get $scan_twins $name]]

    # the twin has more pins, so the flop is made anew under its own name with the same nets
    set connections {}
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL"} { lappend connections [[$term getMTerm] getName] [$term getNet] }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections { [$scan_flop findITerm $pin] connect $net }
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}
set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} { incr plain }
}
puts "scan swap: $swapped flops swapped, $plain sequential cells left as they are"

save_stage 2_2_scan
