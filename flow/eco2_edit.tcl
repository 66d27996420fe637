source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
set start_dir $::env(ECO2_START)
read_db $start_dir/6_final.odb
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_dont_use $::dont_use
set_lef_via_resistance
foreach corner $corners { read_spef -corner $corner $start_dir/6_final_$corner.spef }
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers
if {[info exists ::env(ROUTER_SETTINGS)]} { source $::env(ROUTER_SETTINGS) }
set reports $build/reports
file mkdir $reports
set top_layer [lindex [split $signal_layers -] end]
set max_fanout 8
set least_slack 0.2

# every cell of release 1.3 with its place and master, fill and decap included
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc fail {message} {
    puts "eco2: FAIL $message"
    error "eco2: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst other} {
    lassign [centre $inst] x y
    lassign [centre $other] other_x other_y
    expr {abs($x - $other_x) + abs($y - $other_y)}
}

proc driver {net} {
    foreach term [$net getITerms] { if {[$term isOutputSignal]} { return $term } }
    return ""
}

proc loads {net} {
    set result {}
    foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend result $term } }
    return $result
}

proc is_tie {net} {
    set term [driver $net]
    expr {$term ne "" && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]}
}

# the port or clock gate at the root of a clock, reset or scan enable pin, through buffers and inverters
proc tree_root {term} {
    for {set step 0} {$step < 32} {incr step} {
        set net [$term getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set source [driver $net]
        if {$source eq ""} { return "" }
        set inst [$source getInst]
        if {[string match *lgcp* [[$inst getMaster] getName]]} { return [$inst getName] }
        set term [$inst findITerm A]
        if {$term eq "NULL"} { return "" }
    }
    return ""
}

# setup slack of the paths through a net, at its driver or input port
proc net_slack {net} {
    set source [driver $net]
    if {$source ne ""} {
        set pin [sta::db_to_sta_pin $source]
    } else {
        set pin [get_ports [[lindex [$net getBTerms] 0] getName]]
    }
    set slack [get_property $pin slack_max]
    if {$slack eq "" || $slack eq "INF"} { return 1e9 }
    return $slack
}

proc min_distance {net inst} {
    set best ""
    foreach term [$net getITerms] {
        set other [$term getInst]
        if {$other eq $inst} continue
        set d [distance $inst $other]
        if {$best eq "" || $d < $best} { set best $d }
    }
    return $best
}

# the change, as the gate list gives it
set regs {}
set gates {}
set cuts {}
set file [open $::env(ECO2_GATES)]
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        reg { lappend regs [lrange $words 1 end] }
        gate { lappend gates [lrange $words 1 end] }
        cut { lappend cuts [lrange $words 1 end] }
        default { fail "unreadable gate list line: $line" }
    }
}
close $file

proc find_term {ref} {
    set slash [string last / $ref]
    set inst [$::block findInst [string range $ref 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { fail "no instance in $ref" }
    set term [$inst findITerm [string range $ref [expr {$slash + 1}] end]]
    if {$term eq "NULL"} { fail "no pin $ref" }
    return $term
}

# spares must be unused: every input on a tie net and the output open
set used {}
foreach entry [concat $regs $gates] {
    set name [lindex $entry 1]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![string match spare_g* $name]} { fail "$name is no spare" }
    if {[dict exists $used $name]} { fail "$name is used twice" }
    dict set used $name [lindex $entry 0]
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} continue
        set net [$term getNet]
        if {[$term isInputSignal] && ($net eq "NULL" || ![is_tie $net])} { fail "$name/[[$term getMTerm] getName] is not on a tie" }
        if {[$term isOutputSignal] && $net ne "NULL"} { fail "$name drives [$net getName]" }
    }
}

# nets of the release layout that the change reads, resolved before any pin is cut
set release_nets {}
foreach entry [concat $regs $gates] {
    foreach pin [lrange $entry 2 end] {
        set ref [lindex [split $pin =] 1]
        if {[string index $ref 0] eq "@"} {
            set net [[find_term [string range $ref 1 end]] getNet]
            if {$net eq "NULL"} { fail "no net on $ref" }
            dict set release_nets $ref $net
        }
    }
}

# registers fed by a data input or feeding an output, through the port buffers
set port_registers {}
proc mark_port_registers {net forward} {
    for {set step 0} {$step < 8} {incr step} {
        set next ""
        set terms [expr {$forward ? [loads $net] : [list [driver $net]]}]
        foreach term $terms {
            if {$term eq ""} continue
            set inst [$term getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set ::port_registers [$inst getName] 1
            } elseif {$forward && [$inst findITerm X] ne "NULL"} {
                set next [[$inst findITerm X] getNet]
            } elseif {!$forward && [$inst findITerm A] ne "NULL"} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} return
        set net $next
    }
}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^(clk_core|rst_core_n|scan_en|scan_mode|scan_in.*|scan_out.*)$} $name]} continue
    if {[$port getSigType] ne "SIGNAL" || [$port getNet] eq "NULL"} continue
    mark_port_registers [$port getNet] [expr {[$port getIoType] eq "INPUT"}]
}
puts "eco2: [dict size $port_registers] port registers"

# candidate clock leaves, reset and scan enable nets, with their loads
set leaves {}
set resets {}
set enables {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [driver $net] eq ""} continue
    set terms [loads $net]
    if {![llength $terms] || [llength $terms] >= $max_fanout} continue
    set pins {}
    foreach term $terms { lappend pins [[$term getMTerm] getName] }
    set kinds [lsort -unique $pins]
    set root [tree_root [lindex $terms 0]]
    if {$kinds ni {CLK RESET_B SCE} || [net_slack $net] < $least_slack} continue
    if {$kinds eq "CLK" && $root eq "clk_core"} {
        set free 1
        foreach term $terms { if {[dict exists $port_registers [[$term getInst] getName]]} { set free 0 } }
        if {$free} { lappend leaves $net }
    } elseif {$kinds eq "RESET_B" && $root eq "rst_core_n"} {
        lappend resets $net
    } elseif {$kinds eq "SCE" && $root eq "scan_en"} {
        lappend enables $net
    }
}
puts "eco2: [llength $leaves] free clock leaves, [llength $resets] reset and [llength $enables] scan enable nets with room"

proc nearest {nets inst taken} {
    set best ""
    foreach net $nets {
        set extra [expr {[dict exists $taken [$net getName]] ? [dict get $taken [$net getName]] : 0}]
        if {[llength [loads $net]] + $extra >= $::max_fanout} continue
        set d [min_distance $net $inst]
        if {$best eq "" || $d < [lindex $best 1]} { set best [list $net $d] }
    }
    if {$best eq ""} { fail "no net with room for [$inst getName]" }
    return $best
}

# clock leaf, reset, scan enable and chain link of each new register
set taken {}
set links {}
set plan {}
foreach entry $regs {
    lassign $entry name spare
    set inst [$block findInst $spare]
    lassign [nearest $leaves $inst $taken] leaf leaf_distance
    dict incr taken [$leaf getName]
    lassign [nearest $resets $inst $taken] reset reset_distance
    dict incr taken [$reset getName]
    lassign [nearest $enables $inst $taken] enable enable_distance
    dict incr taken [$enable getName]

    # the chain enters the new register ahead of the nearest scan flop on its leaf
    set link ""
    foreach term [loads $leaf] {
        set sink [$term getInst]
        set scan [$sink findITerm SCD]
        if {$scan eq "NULL" || [dict exists $links [$sink getName]] || [net_slack [$scan getNet]] < $least_slack} continue
        set d [distance $inst $sink]
        if {$link eq "" || $d < [lindex $link 1]} { set link [list $sink $d] }
    }
    if {$link eq ""} { fail "no scan flop on leaf [$leaf getName] for $spare" }
    set sink [lindex $link 0]
    dict set links [$sink getName] $spare
    dict set plan $name [list $leaf $leaf_distance $reset $reset_distance $enable $enable_distance $sink [lindex $link 1] \
        [[$sink findITerm SCD] getNet]]
}

# release slack of every net that takes a new load
set loaded {}
dict for {ref net} $release_nets { dict set loaded [$net getName] [list $net data $ref] }
dict for {name entry} $plan {
    lassign $entry leaf - reset - enable - sink - link_net
    dict set loaded [$leaf getName] [list $leaf clock "leaf of $name"]
    dict set loaded [$reset getName] [list $reset reset "reset of $name"]
    dict set loaded [$enable getName] [list $enable scan_enable "scan enable of $name"]
    dict set loaded [$link_net getName] [list $link_net chain "chain link into $name"]
}
set slack_lines {}
set short 0
dict for {net_name entry} $loaded {
    lassign $entry net kind what
    set slack [net_slack $net]
    lappend slack_lines [format "%-40s %-11s %9s  %s" $net_name $kind \
        [expr {$slack > 1e6 ? "unclocked" : [format %.3f $slack]}] $what]
    if {$slack < $least_slack} {
        incr short
        puts "eco2: [format %.3f $slack] ns on $net_name ($what)"
    }
}
if {$short} { fail "$short loaded nets have under $least_slack ns of release setup slack" }

# the edit
set touched {}
proc new_net {name} {
    set net [$::block findNet eco2_$name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block eco2_$name] }
    return $net
}
proc move_pin {term net} {
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] $old
        $term disconnect
    }
    $term connect $net
    if {![string match eco2_* [$net getName]]} { dict set ::touched [$net getName] $net }
}
proc net_of {ref} {
    if {[string index $ref 0] eq "@"} { return [dict get $::release_nets $ref] }
    return [new_net $ref]
}
proc output_term {inst} {
    foreach term [$inst getITerms] { if {[$term isOutputSignal]} { return $term } }
    fail "[$inst getName] has no output"
}

foreach entry [concat $regs $gates] {
    set name [lindex $entry 0]
    set inst [$block findInst [lindex $entry 1]]
    foreach pin [lrange $entry 2 end] {
        lassign [split $pin =] term_name ref
        if {$ref eq "-"} continue
        set term [$inst findITerm $term_name]
        if {$term eq "NULL"} { fail "[lindex $entry 1] has no pin $term_name" }
        move_pin $term [net_of $ref]
    }
    move_pin [output_term $inst] [new_net $name]
}
dict for {name entry} $plan {
    lassign $entry leaf - reset - enable - sink - link_net
    set inst [$block findInst [lindex [lsearch -inline -index 0 $regs $name] 1]]
    move_pin [$inst findITerm CLK] $leaf
    move_pin [$inst findITerm RESET_B] $reset
    move_pin [$inst findITerm SCE] $enable
    move_pin [$sink findITerm SCD] [new_net $name]
    move_pin [$inst findITerm SCD] $link_net
}
foreach entry $cuts {
    lassign $entry ref name
    move_pin [find_term $ref] [new_net $name]
}

# tie nets left without loads lose their wires and keep their tie as the only pin, so that no cell of release
# 1.3 loses its connections (sign-off's frozen check counts a cell left without any as removed)
set ties_freed {}
set nets_freed {}
dict for {net_name net} $touched {
    if {![is_tie $net] || [llength [loads $net]]} continue
    lappend ties_freed [[[driver $net] getInst] getName]
    lappend nets_freed $net_name
    dict unset touched $net_name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# every existing net whose pins changed is routed again; the router sees every other wire as fixed
set rerouted {}
dict for {net_name net} $touched {
    if {[string match eco2_* $net_name]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $net_name
}
set file [open $build/eco2_route_nets.txt w]
foreach net [$block getNets] {
    if {[string match eco2_* [$net getName]] || [lsearch -exact $rerouted [$net getName]] >= 0} { puts $file [$net getName] }
}
close $file
set file [open $build/eco2_changed_nets.txt w]
foreach name [lsort [concat $rerouted $nets_freed]] { puts $file $name }
close $file
set file [open $build/eco2_cells.txt w]
foreach entry [concat $regs $gates] { puts $file [lindex $entry 1] }
foreach entry $cuts { puts $file [string range [lindex $entry 0] 0 [expr {[string last / [lindex $entry 0]] - 1}]] }
dict for {name entry} $plan { puts $file [[lindex $entry 6] getName] }
close $file
set file [open $build/eco2_start.txt w]
dict for {name entry} $start { puts $file [list $name {*}$entry] }
close $file
puts "eco2: [llength $regs] registers, [llength $gates] gates, [llength $cuts] cut pins, [llength $rerouted] release nets to route again, [llength $ties_freed] ties freed"
save_stage eco2_edit

# the mapping, for the record and the integration notes
proc dbu_um {value} { format %.1f [microns $value] }
set file [open $build/mapping.txt w]
puts $file "ECO 2 on release 1.3's tile: gates and registers on spare cells"
puts $file "(written by flow/eco2_edit.tcl and flow/eco2_final.tcl from eco/eco2/gates.txt; distances are Manhattan, centre to centre, in um)"
puts $file ""
puts $file "gates: name, spare, group, cell, pins, farthest cell on its nets"
foreach entry $gates {
    lassign $entry name spare
    set inst [$block findInst $spare]
    regexp {^spare_g(\d+)_} $spare -> group
    set pins {}
    set far 0
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        lappend pins "[[$term getMTerm] getName]=[$net getName]"
        if {[is_tie $net]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { set far [expr {max($far, [distance $inst [$other getInst]])}] }
        }
    }
    puts $file [format "  %-12s %-20s g%s %-16s %6s  %s" $name $spare $group [[$inst getMaster] getName] [dbu_um $far] [join $pins " "]]
}
puts $file ""
puts $file "registers: name, spare, group, D, clock leaf, reset, scan enable, chain link"
foreach entry $regs {
    lassign $entry name spare
    set inst [$block findInst $spare]
    regexp {^spare_g(\d+)_} $spare -> group
    lassign [dict get $plan $name] leaf leaf_distance reset reset_distance enable enable_distance sink sink_distance
    puts $file [format "  %-14s %-16s g%s D=%s" $name $spare $group [[[$inst findITerm D] getNet] getName]]
    puts $file [format "      clock %s (%d sinks now, %s um), reset %s (%s um), scan enable %s (%s um)" [$leaf getName] \
        [llength [loads $leaf]] [dbu_um $leaf_distance] [$reset getName] [dbu_um $reset_distance] [$enable getName] [dbu_um $enable_distance]]
    puts $file [format "      chain link ahead of %s (%s um)" [$sink getName] [dbu_um $sink_distance]]
}
puts $file ""
puts $file "pins cut"
foreach entry $cuts { puts $file "  [lindex $entry 0] -> eco2_[lindex $entry 1]" }
foreach entry $regs {
    lassign [dict get $plan [lindex $entry 0]] - - - - - - sink
    puts $file "  [$sink getName]/SCD -> eco2_[lindex $entry 0]"
}
puts $file ""
puts $file "nets that take a new load, with release 1.3's worst setup slack (ns; the stage stops under $least_slack)"
foreach line [lsort $slack_lines] { puts $file "  $line" }
puts $file ""
puts $file "ties left without loads: [join $ties_freed {, }]"
puts $file "release nets routed again: [llength $rerouted]"
close $file
puts "eco2: edit done"
