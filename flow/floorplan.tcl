source flow/setup.tcl
source flow/slices.tcl
load_design synth
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [microns [[[lindex [$db getLibs] 0] findSite CoreSite] getWidth]]
set row_height [microns [[[lindex [$db getLibs] 0] findSite CoreSite] getHeight]]

# measured cell area, with every flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $scan_twins [$master getName]]]
        set area [expr {[microns [$twin getWidth]] * [microns [$twin getHeight]]}]
    }
    set cell_area [expr {$cell_area + $area}]
}
set placed_area [expr {$cell_area * $area_growth}]
puts [format "floorplan: cell area %.0f um2 with scan, %.0f um2 expected placed, macros %.0f um2" $cell_area $placed_area $macro_area]

# a revision keeps a released outline and its pins: OUTLINE_FROM names that release's final DEF
set reference_pins {}
if {[info exists ::env(OUTLINE_FROM)]} {
    set file [open $::env(OUTLINE_FROM)]
    set def [read $file]
    close $file
    if {![regexp {UNITS DISTANCE MICRONS (\d+) ;} $def -> def_units]} { error "floorplan: no units in $::env(OUTLINE_FROM)" }
    if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $def -> reference_width reference_height]} {
        error "floorplan: no die area in $::env(OUTLINE_FROM)"
    }
    set reference_width [expr {double($reference_width) / $def_units}]
    set reference_height [expr {double($reference_height) / $def_units}]
    set pin_pattern {- (\S+) \+ NET \S+ \+ DIRECTION \S+ \+ USE SIGNAL\s+\+ PORT\s+\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (PLACED|FIXED) \( (\d+) (\d+) \) N ;}
    foreach {whole name layer x1 y1 x2 y2 status x y} [regexp -all -inline -- $pin_pattern $def] {
        if {$x1 != -$x2 || $y1 != -$y2} { error "floorplan: pin $name of $::env(OUTLINE_FROM) is off its centre" }
        lappend reference_pins [list $name $layer [expr {double($x) / $def_units}] [expr {double($y) / $def_units}] \
            [expr {double($x2 - $x1) / $def_units}] [expr {double($y2 - $y1) / $def_units}] $status]
    }
    set signal_ports [llength [lmap port [$block getBTerms] { expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port}}]]
    if {[llength $reference_pins] != $signal_ports} {
        error "floorplan: $::env(OUTLINE_FROM) has [llength $reference_pins] signal pins for $signal_ports ports"
    }
    puts [format "floorplan: outline %.2f x %.2f um and %d pins from %s" $reference_width $reference_height \
        [llength $reference_pins] $::env(OUTLINE_FROM)]
}

# outline
if {![llength $blocks]} {
    # tile: a die of width w and height a w whose core, a margin m inside it, holds the cells at the
    # set utilization: (w - 2m) (a w - 2m) = core area
    set core_target [expr {$placed_area / $utilization}]
    set m $core_margin
    set a $aspect
    set die_width [expr {(2.0 * $m * (1.0 + $a) + sqrt(4.0 * $m * $m * (1.0 + $a) ** 2 - 4.0 * $a * (4.0 * $m * $m - $core_target))) / (2.0 * $a)}]
    set die_width [expr {ceil($die_width / 0.96) * 0.96}]
    set die_height [expr {ceil($die_width * $aspect / $row_height) * $row_height}]
    if {[llength $reference_pins]} {
        set die_width $reference_width
        set die_height $reference_height
    }
    set core_box [list [expr {ceil($m / $site_width) * $site_width}] $m \
        [expr {$die_width - ceil($m / $site_width) * $site_width}] [expr {$die_height - $m}]]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite
} else {
    # top: tiles along the south edge, a band above them for the SRAMs, the keep-out and the top's cells
    set tile [$db findMaster track_tile]
    set tile_width [microns [$tile getWidth]]
    set tile_height [microns [$tile getHeight]]
    set channel [expr {floor($channel / $site_width) * $site_width}]
    set south [expr {ceil($margin_south / $row_height) * $row_height}]
    set core_width [expr {$margin_west + 4 * $tile_width + 3 * $channel + $margin_east}]
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]

    # band: top cells at the set utilization beside the SRAMs and the keep-out
    set sram_area 0.0
    set learning_height 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] in $sram_masters} {
            set sram_area [expr {$sram_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
            if {[$master getName] eq $learning_master} { set learning_height [microns [$master getHeight]] }
        }
    }
    set band_area [expr {$placed_area / $utilization + $sram_area + $keepout * $keepout}]
    set band [expr {$band_area / $core_width}]
    set band_least [expr {2 * $learning_height + $row_channel + $margin_north + 20 * $row_height}]
    if {$band < $band_least} { set band $band_least }
    set band [expr {ceil($band / $row_height) * $row_height}]
    if {[llength $reference_pins]} {
        set band [expr {$reference_height - 2 * $ring_space - $south - $tile_height}]
        if {abs($reference_width - 2 * $ring_space - $core_width) > 0.001} { error "floorplan: the tiles do not fit the released outline" }
    }
    set core_height [expr {$south + $tile_height + $band}]
    puts [format "floorplan: band %.1f um, core %.1f x %.1f um" $band $core_width $core_height]

    set die_width [expr {$core_width + 2 * $ring_space}]
    set die_height [expr {$core_height + 2 * $ring_space}]
    set core_box [list $ring_space $ring_space [expr {$ring_space + $core_width}] [expr {$ring_space + $core_height}]]
    initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core_box -site CoreSite
}
source $platform/make_tracks.tcl
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# macros
if {[llength $blocks]} {
    proc place_fixed {inst x y} {
        $inst setOrient R0
        $inst setLocation [dbu $x] [dbu $y]
        $inst setPlacementStatus FIRM
    }

    # tiles, found by master, in the order of their names
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "track_tile"} { lappend tiles [list [$inst getName] $inst] }
    }
    set tile_y [expr {$core_bottom + $south}]
    set tile_centres {}
    foreach entry [lsort -dictionary -index 0 $tiles] {
        set index [llength $tile_centres]
        set x [expr {$core_left + [snap $margin_west $site_width] + $index * ($tile_width + $channel)}]
        place_fixed [lindex $entry 1] $x $tile_y
        lappend tile_centres [expr {$x + $tile_width / 2.0}]
    }
    set tile_top [expr {$tile_y + $tile_height}]

    # keep-out at the north-east corner of the core
    set keepout_box [list [expr {$core_right - $keepout}] [expr {$core_top - $keepout}] $core_right $core_top]
    set sram_east [expr {[lindex $keepout_box 0] - $sram_halo}]

    # SRAMs by master; the lane comes from the instance name
    set correction {}
    set learning {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master ni $sram_masters} continue
        if {![regexp {u_lane([0-9]+)} [$inst getName] -> lane]} { error "floorplan: no lane in [$inst getName]" }
        if {$master eq $correction_master} { dict set correction $lane $inst } else { dict set learning $lane $inst }
    }
    set north_y [expr {$core_top - $margin_north - $learning_height}]
    set north_y [expr {floor(($north_y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
    set lower_y [expr {$north_y - $row_channel - $learning_height}]
    set lower_y [expr {floor(($lower_y - $core_bottom) / $row_height) * $row_height + $core_bottom}]
    # A correction table ends 0.42 of a row below a row edge. On an odd row the first row left above it is
    # flipped, so its cells' N-well faces the SRAM 2.2 um away and joins the SRAM's well, which broke NW.b1
    # inside the SRAM (R45); the row then goes one lower.
    if {int(round(($lower_y - $core_bottom) / $row_height)) % 2} { set lower_y [expr {$lower_y - $row_height}] }

    # lower row: learning table of track 0 at the west end, then each correction table over its own tile
    set west [expr {$core_left + [snap $margin_west $site_width]}]
    set learning0 [dict get $learning 0]
    place_fixed $learning0 $west $lower_y
    set floor_x [expr {$west + [microns [[$learning0 getMaster] getWidth]] + $sram_gap}]
    set lanes [lsort -integer [dict keys $correction]]
    set xs {}
    foreach lane $lanes {
        set width [microns [[[dict get $correction $lane] getMaster] getWidth]]
        set x [expr {max([lindex $tile_centres $lane] - $width / 2.0, $floor_x)}]
        lappend xs $x
        set floor_x [expr {$x + $width + $sram_gap}]
    }
    set ceiling $sram_east
    for {set i [expr {[llength $lanes] - 1}]} {$i >= 0} {incr i -1} {
        set inst [dict get $correction [lindex $lanes $i]]
        set width [microns [[$inst getMaster] getWidth]]
        set x [expr {min([lindex $xs $i], $ceiling - $width)}]
        lset xs $i [snap $x $site_width]
        set ceiling [expr {$x - $sram_gap}]
    }
    foreach lane $lanes x $xs { place_fixed [dict get $correction $lane] $x $lower_y }
    if {[lindex $xs 0] < $west + [microns [[$learning0 getMaster] getWidth]]} { error "floorplan: lower SRAM row does not fit" }

    # north row: learning tables of tracks 1 to 3 from the keep-out westwards
    set x $sram_east
    foreach lane [lsort -integer -decreasing [dict keys $learning]] {
        if {$lane == 0} continue
        set inst [dict get $learning $lane]
        set x [snap [expr {$x - [microns [[$inst getMaster] getWidth]]}] $site_width]
        place_fixed $inst $x $north_y
        set x [expr {$x - $sram_gap}]
    }

    # row pieces narrower than a channel's rows get no strap, so they go
    cut_rows -halo_width_x 1.0 -halo_width_y 0.5 -row_min_width 12.0

    # the rows beside and under the tiles are for port buffers, hold delays and repeaters: soft blockages
    # keep the placer's logic in the band, and repair may still put buffers there
    set zone_top [expr {$tile_y + $tile_height}]
    set soft [list [list $core_left $core_bottom $core_right $tile_y]]
    lappend soft [list $core_left $tile_y [expr {$core_left + [snap $margin_west $site_width]}] $zone_top]
    lappend soft [list [expr {$core_left + [snap $margin_west $site_width] + 4 * $tile_width + 3 * $channel}] $tile_y $core_right $zone_top]
    for {set index 1} {$index < 4} {incr index} {
        set x [expr {$core_left + [snap $margin_west $site_width] + $index * ($tile_width + $channel) - $channel}]
        lappend soft [list $x $tile_y [expr {$x + $channel}] $zone_top]
    }
    foreach box $soft {
        lassign $box x1 y1 x2 y2
        set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
        $blockage setSoft
    }

    # keep-out: no cells, no signal wires, no grid
    lassign $keepout_box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
        odb::dbObstruction_create $block [[$db getTech] findLayer $layer] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    }
    # rows stop short of the keep-out's metal: against it, a pin at a cell's east edge (the Q of
    # sg13g2_sdfrbpq_1) had no via but one on the cell's own VDD bar, and the router left that short
    set keepout_gap 0.96
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= [dbu $y2] || [$box yMax] <= [dbu $y1] || [$box xMax] <= [dbu $x1]} continue
        set name [$row getName]
        set origin_x [$box xMin]
        set origin_y [$box yMin]
        set orient [$row getOrient]
        set row_site [$row getSite]
        set spacing [$row getSpacing]
        set sites [expr {([dbu [expr {$x1 - $keepout_gap}]] - $origin_x) / $spacing}]
        odb::dbRow_destroy $row
        if {$sites > 0} {
            odb::dbRow_create $block $name $row_site $origin_x $origin_y $orient HORIZONTAL $sites $spacing
        }
    }
}

# pins
# a pin's location is its centre, so pins placed by hand stand half their length inside the edge
set pin_length 0.72
set inset [expr {$pin_length / 2.0}]
set vertical_pin [list 0.2 $pin_length]
set horizontal_pin [list $pin_length 0.2]
if {![llength $blocks]} {
    # tile: clock at the middle of the north edge, adc_* on the south edge under their bit columns,
    # everything else on the north edge
    set x [expr {round($die_width / 2.0 / 0.48) * 0.48}]
    place_pin -pin_name $clock_port -layer $pin_layer -pin_size $vertical_pin -location [list $x [expr {$die_height - $inset}]]

    set registers [slice_registers]
    set grid [slice_grid $registers]
    set used {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {![regexp {^adc_} $name]} continue
        set x ""
        set nets [list [$port getNet]]
        for {set depth 0} {$depth < 3 && $x eq ""} {incr depth} {
            set next {}
            foreach net $nets {
                foreach term [$net getITerms] {
                    if {![$term isInputSignal]} continue
                    set inst [$term getInst]
                    if {[dict exists $registers $inst]} {
                        lassign [dict get $registers $inst] word stage bit
                        if {$stage == 1} { set x [dict get $grid column $word,$bit] ; break }
                    }
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                    }
                }
                if {$x ne ""} break
            }
            set nets $next
        }
        if {$x eq ""} { set x [expr {$die_width / 2.0}] }
        set x [expr {round($x / 0.48) * 0.48}]
        while {$x in $used} { set x [expr {$x + 0.96}] }
        lappend used $x
        place_pin -pin_name $name -layer $pin_layer -pin_size $vertical_pin -location [list $x $inset]
    }
    set north {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {![regexp {^adc_} $name] && $name ne $clock_port} { lappend north $name }
    }
    set_io_pin_constraint -pin_names $north -region top:*
    place_pins -hor_layers Metal3 -ver_layers $pin_layer -min_distance 0.96
} else {
    # top: adc_* right under the tiles' own adc pins
    foreach entry [lsort -dictionary -index 0 $tiles] {
        set inst [lindex $entry 1]
        foreach term [$inst getITerms] {
            if {![regexp {^adc_(sin|cos)\[[0-9]+\]$} [[$term getMTerm] getName]]} continue
            set net [$term getNet]
            if {$net eq "NULL"} continue
            set box [$term getBBox]
            set x [expr {round([microns [expr {([$box xMin] + [$box xMax]) / 2}]] / 0.48) * 0.48}]
            foreach port [$net getBTerms] {
                place_pin -pin_name [$port getName] -layer $pin_layer_vertical -pin_size $vertical_pin -location [list $x $inset]
            }
        }
    }

    # adc_valid in the channel between tiles 1 and 2
    set x [expr {round(([lindex $tile_centres 1] + [lindex $tile_centres 2]) / 2.0 / 0.48) * 0.48}]
    place_pin -pin_name adc_valid -layer $pin_layer_vertical -pin_size $vertical_pin -location [list $x $inset]

    # west edge: clocks, resets and position outputs at the logic strip above the tiles, the register
    # port beside the north row, scan beside the tiles; the lower SRAM row's west end leaves no room
    # for wires to pins beside it
    set strip_y [expr {($tile_top + $lower_y) / 2.0}]
    set step 4.2
    set y [expr {round($strip_y / 0.42) * 0.42}]
    foreach port {clk_core rst_core_n} {
        place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size $horizontal_pin -location [list $inset $y]
        set y [expr {$y + $step}]
    }
    set y [expr {round(($north_y + $learning_height / 2.0) / 0.42) * 0.42}]
    foreach port {clk_reg rst_reg_n} {
        place_pin -pin_name $port -layer $pin_layer_horizontal -pin_size $horizontal_pin -location [list $inset $y]
        set y [expr {$y + $step}]
    }
    set register_port {}
    set position {}
    set scan {}
    foreach port [$block getBTerms] {
        set name [$port getName]
        if {[regexp {^reg_} $name]} { lappend register_port $name }
        if {[regexp {^pos_} $name]} { lappend position $name }
        if {[regexp {^scan_} $name]} { lappend scan $name }
    }
    set_io_pin_constraint -pin_names $register_port -region left:[format %.2f [expr {$lower_y + $learning_height}]]-[format %.2f $core_top]
    set_io_pin_constraint -pin_names $position -region left:[format %.2f [expr {$tile_top + 2}]]-[format %.2f [expr {$lower_y - 2}]]
    set_io_pin_constraint -pin_names $scan -region left:[format %.2f [expr {$tile_y + $tile_height / 2.0}]]-[format %.2f [expr {$strip_y - 10}]]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 0.84
}

# the released pins, at their places and with their status
foreach pin $reference_pins {
    lassign $pin name layer x y width height status
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    foreach bpin [[$block findBTerm $name] getBPins] { $bpin setPlacementStatus [string map {FIXED FIRM} $status] }
}

save_stage 2_1_floorplan
