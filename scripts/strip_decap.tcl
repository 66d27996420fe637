read_db $::env(STRIP_START)
set block [ord::get_db_block]

# decap out, spares, ties, fill and routes stay
set removed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_decap_* $master]} {
        dict incr removed $master
        odb::dbInst_destroy $inst
    }
}
dict for {master count} $removed { puts "strip_decap: removed $count $master" }

set left 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} { incr left }
}
if {$left || [dict size $removed] == 0} { error "strip_decap: $left decap cells left, [dict size $removed] kinds removed" }
puts "strip_decap: [llength [$block getInsts]] instances left"

# the free sites stay empty, which check_placement accepts on this kit
check_placement
write_def $::env(STRIP_DEF)
