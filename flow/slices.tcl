proc slice_registers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp {(^|[./])slice_([xyz])_([0-9]+)\[([0-9]+)\]} $name -> lead word stage bit]} {
            dict set found $inst [list $word $stage $bit]
        } elseif {[regexp {(^|[./])slice_([xyz])_([0-9]+)(\$|_reg|$)} $name -> lead word stage]} {
            dict set found $inst [list $word $stage 0]
        }
    }
    return $found
}

# column centres by word and bit (x[b], y[b], then z from the west), row centres by stage from the south
proc slice_grid {registers} {
    global slice_share slice_stages scan_twins
    set block [ord::get_db_block]
    set db [ord::get_db]
    set core [$block getCoreArea]
    set width(xy) 0
    set width(z) 0
    set widest 0
    dict for {inst key} $registers {
        set master [[$inst getMaster] getName]
        if {[dict exists $scan_twins $master]} { set master [dict get $scan_twins $master] }
        set widest [expr {max($widest, [microns [[$db findMaster $master] getWidth]])}]
        lassign $key word stage bit
        set group [expr {$word eq "z" ? "z" : "xy"}]
        if {$bit + 1 > $width($group)} { set width($group) [expr {$bit + 1}] }
    }
    set columns [expr {2 * $width(xy) + $width(z)}]
    # column centres run from half a flop inside the west edge to half a flop inside the east edge
    set left [expr {[microns [$core xMin]] + $widest / 2.0}]
    set bottom [microns [$core yMin]]
    set pitch [expr {([microns [$core dx]] - $widest) / double($columns - 1)}]
    set grid [dict create pitch $pitch columns $columns widest $widest]
    for {set bit 0} {$bit < $width(xy)} {incr bit} {
        dict set grid column x,$bit [expr {$left + 2 * $bit * $pitch}]
        dict set grid column y,$bit [expr {$left + (2 * $bit + 1) * $pitch}]
    }
    for {set bit 0} {$bit < $width(z)} {incr bit} {
        dict set grid column z,$bit [expr {$left + (2 * $width(xy) + $bit) * $pitch}]
    }
    set band [expr {[microns [$core dy]] * $slice_share / $slice_stages}]
    dict set grid band $band
    for {set stage 1} {$stage <= $slice_stages} {incr stage} {
        dict set grid row $stage [expr {$bottom + ($stage - 0.5) * $band}]
    }
    return $grid
}

# each slice register in its column and stage row, fixed
proc place_slice_registers {} {
    set block [ord::get_db_block]
    set registers [slice_registers]
    if {![dict size $registers]} { error "slices: no slice registers found" }
    set grid [slice_grid $registers]
    set core [$block getCoreArea]
    set site [[lindex [$block getRows] 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]

    # rows by their lower edge, for the orientation
    foreach row [$block getRows] {
        set box [$row getBBox]
        set orient_at([$box yMin]) [$row getOrient]
    }

    # columns narrower than a flop are staggered over several rows
    set widest 0
    dict for {inst key} $registers { set widest [expr {max($widest, [[$inst getMaster] getWidth])}] }
    set pitch [dbu [dict get $grid pitch]]
    set stagger [expr {int(ceil(double($widest + $site_width) / $pitch))}]

    set placed 0
    dict for {inst key} $registers {
        lassign $key word stage bit
        set centre [dbu [dict get $grid column $word,$bit]]
        set column [expr {int(round(([dbu [dict get $grid column $word,$bit]] - [$core xMin] - $widest / 2) / double($pitch)))}]
        set row_index [expr {int(([dbu [dict get $grid row $stage]] - [$core yMin]) / $row_height) + $column % $stagger}]
        set y [expr {[$core yMin] + $row_index * $row_height}]
        set width [[$inst getMaster] getWidth]
        set x [expr {min(max($centre - $width / 2, [$core xMin]), [$core xMax] - $width)}]
        set x [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
        if {![info exists orient_at($y)]} { error "slices: no row at [microns $y] for [$inst getName]" }
        $inst setOrient $orient_at($y)
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr placed
    }
    puts "slices: $placed registers in [dict get $grid columns] columns, staggered over $stagger rows"
    return [dict keys $registers]
}
