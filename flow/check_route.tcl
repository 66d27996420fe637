source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
set stage $::env(CHECK_STAGE)
load_design $stage
set block [ord::get_db_block]
set failures {}

# spare registers wait for a fix with every input on a tie cell, so they alone may stay unclocked
proc tied_spare {pin} {
    if {![regexp {^(spare_[^/]+)/[^/]+$} $pin -> name]} { return 0 }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} { return 0 }
    foreach term {CLK D SCD SCE RESET_B} {
        set net [[$inst findITerm $term] getNet]
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} { return 0 }
        }
        set drivers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            if {[[[$iterm getInst] getMaster] getName] ni {sg13g2_tielo sg13g2_tiehi}} { return 0 }
            incr drivers
        }
        if {!$drivers} { return 0 }
    }
    return 1
}

# every endpoint timed, but for inputs that nothing reads (the tile's upper configuration bits), which are
# endpoints once the ECO's repair has taken their port buffers away, and for tied spare registers
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock }
puts -nonewline $setup_report
set allowed_sections {"unconstrained endpoint" "unconstrained endpoints" "unclocked register/latch pin"
    "unclocked register/latch pins"}
set spares {}
set section ""
foreach line [split $setup_report \n] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*?)\.?$} $line -> section]} {
        if {$section ni $allowed_sections} { lappend failures $section }
        continue
    }
    if {![regexp {^\s+(\S+)$} $line -> name] || $section eq ""} continue
    if {[tied_spare $name]} {
        if {[file dirname $name] ni $spares} { lappend spares [file dirname $name] }
        continue
    }
    if {[string match unclocked* $section]} {
        lappend failures "unclocked $name"
        continue
    }
    set port [get_ports -quiet $name]
    if {$port eq {} || [get_property $port direction] ne "input" ||
        [llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]} {
        lappend failures "unconstrained endpoint $name"
    }
}

# macros inside the die, on the grid, apart
set die [$block getDieArea]
set grid [dbu 0.005]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {![$inst isFixed]} { lappend failures "macro $name is not fixed" }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend failures "macro $name leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} { lappend failures "$net grid: $message" }
}

# routing
set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
}
if {$unrouted} { lappend failures "$unrouted nets without wires" }
# the spare and ECO 2 levels end with stages that add no wires after their router, whose report stands
set report $build/reports/${stage}_drc.rpt
if {[info exists ::env(CHECK_DRC_REPORT)]} { set report $::env(CHECK_DRC_REPORT) }
if {![file exists $report]} {
    lappend failures "no router DRC report"
} else {
    set file [open $report]
    set violations [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
    if {$violations} { lappend failures "$violations router DRC violations" }
}

# extraction stops on opens and shorts
if {[catch {write_corner_spefs check_route} message]} {
    lappend failures "extraction: $message"
    foreach failure $failures { puts "check_route: FAIL $failure" }
    exit 1
}

# slack, unless signoff/pending lists it
set pending {}
if {[file exists signoff/pending]} {
    set file [open signoff/pending]
    foreach line [split [read $file] \n] {
        if {[regexp {^(\S+)} $line -> key] && ![string match #* $key]} { lappend pending $key }
    }
    close $file
}
foreach {side item} {max setup min hold} {
    set slack [sta::worst_slack_cmd $side]
    if {$slack >= 0} continue
    set listed 0
    foreach key $pending {
        if {[string match $key "$design:slack:$item/func/slow"] || [string match $key "$design:slack:$item/func/fast"]
            || [string match $key "$design:slack"]} { set listed 1 }
    }
    if {!$listed} { lappend failures [format "%s slack %.3f ns" $item [expr {$slack * 1e9}]] }
}

if {[llength $spares]} { puts "check_route: [llength $spares] tied spare registers left unclocked" }
foreach failure $failures { puts "check_route: FAIL $failure" }
if {[llength $failures]} { exit 1 }
puts "check_route: $design passes"
