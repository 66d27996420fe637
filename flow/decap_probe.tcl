read_db $::env(PROBE_START)
set block [ord::get_db_block]
set out $::env(PROBE_OUT)
set sites $::env(DECAP_SITES)
file mkdir $out
set decap_masters {sg13g2_decap_8 sg13g2_decap_4}
set fill_masters {sg13g2_fill_2 sg13g2_fill_1}

# release fill out, cells and routes stay
remove_fillers

if {$sites eq "every"} {
    filler_placement [concat $decap_masters $fill_masters]
} elseif {$sites eq "clear"} {
    # one fill_1 on each free site marks the sites that a decap can take
    filler_placement -prefix SITE_ sg13g2_fill_1

    # row grid
    set rows [$block getRows]
    set site [[lindex $rows 0] getSite]
    set site_width [$site getWidth]
    set row_height [$site getHeight]
    set first_x [lindex [[lindex $rows 0] getOrigin] 0]
    set first_y [lindex [[lindex $rows 0] getOrigin] 1]
    set row_sites [[lindex $rows 0] getSiteCount]
    set row_count [llength $rows]
    foreach row $rows {
        lassign [$row getOrigin] x y
        set index [expr {($y - $first_y) / $row_height}]
        if {$x != $first_x || $y != $first_y + $index * $row_height || [$row getSiteCount] != $row_sites} {
            error "decap_probe: row [$row getName] is off the grid of [[lindex $rows 0] getName]"
        }
        set row_orient($index) [$row getOrient]
    }

    # metal1 of signal and clock nets: segments, patches and via landings
    set metal1 [[ord::get_db_tech] findLayer Metal1]
    set spacing [$metal1 getSpacing]
    set shape [odb::dbShape]
    set boxes {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set iterator [odb::dbWireShapeItr]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                foreach box [$via getBoxes] {
                    if {[[$box getTechLayer] getName] ne "Metal1"} continue
                    lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } elseif {[[$shape getTechLayer] getName] eq "Metal1"} {
                set box [$shape getBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }

    # a site is blocked when such a shape comes nearer to it than the Metal1 spacing; Tcl's integer division
    # rounds down, so -(-a / b) rounds up
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set low_row [expr {max(0, ($y0 - $spacing - $first_y) / $row_height)}]
        set high_row [expr {min($row_count - 1, -(($first_y - $y1 - $spacing) / $row_height) - 1)}]
        set low_site [expr {max(0, ($x0 - $spacing - $first_x) / $site_width)}]
        set high_site [expr {min($row_sites - 1, -(($first_x - $x1 - $spacing) / $site_width) - 1)}]
        for {set row $low_row} {$row <= $high_row} {incr row} {
            for {set index $low_site} {$index <= $high_site} {incr index} { set blocked($row,$index) 1 }
        }
    }

    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_fill_1"} continue
        lassign [$inst getLocation] x y
        set free([expr {($y - $first_y) / $row_height}],[expr {($x - $first_x) / $site_width}]) $inst
    }
    set free_blocked [llength [lmap key [array names free] { if {![info exists blocked($key)]} continue; set key }]]
    puts "decap_probe: [llength $boxes] signal Metal1 shapes, $free_blocked of [array size free] free sites\
        within [expr {double($spacing) / [$block getDbUnitsPerMicron]}] um of them"

    # widest decap first, left to right along each row
    set decap_width {}
    foreach name $decap_masters {
        set master [[ord::get_db] findMaster $name]
        dict set decap_width $name [expr {[$master getWidth] / $site_width}]
    }
    for {set row 0} {$row < $row_count} {incr row} {
        set index 0
        while {$index < $row_sites} {
            set taken 0
            if {[info exists free($row,$index)]} {
                dict for {name width} $decap_width {
                    set clear 1
                    for {set next $index} {$next < $index + $width} {incr next} {
                        if {![info exists free($row,$next)] || [info exists blocked($row,$next)]} { set clear 0; break }
                    }
                    if {!$clear} continue
                    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] DECAP_${row}_$index]
                    $inst setOrient $row_orient($row)
                    $inst setLocation [expr {$first_x + $index * $site_width}] [expr {$first_y + $row * $row_height}]
                    $inst setPlacementStatus PLACED
                    for {set next $index} {$next < $index + $width} {incr next} {
                        odb::dbInst_destroy $free($row,$next)
                        unset free($row,$next)
                    }
                    set taken $width
                    break
                }
            }
            incr index [expr {max(1, $taken)}]
        }
    }

    # the marks go, and plain fill takes the sites left over
    foreach key [array names free] { odb::dbInst_destroy $free($key) }
    filler_placement $fill_masters
} else {
    error "decap_probe: DECAP_SITES must be every or clear, not $sites"
}
global_connect

# fill and decap cells placed, and the free sites they take
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set free_sites 0
foreach name [concat $decap_masters $fill_masters] { set placed($name) 0 }
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![info exists placed($name)]} continue
    incr placed($name)
    incr free_sites [expr {[[$inst getMaster] getWidth] / $site_width}]
}
foreach name [concat $decap_masters $fill_masters] { puts "decap_probe: $name $placed($name)" }
puts "decap_probe: $free_sites free sites"

write_def $out/probe.def
