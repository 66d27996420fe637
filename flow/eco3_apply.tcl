proc fail {message} {
    puts "eco3: FAIL $message"
    error "eco3: $message"
}

# every cell of release 1.4 with its place and master, fill and decap included
set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# the plan names cells and nets as the netlist writes them; the database escapes their brackets
proc escaped {name} { string map {[ \\[ ] \\]} $name }
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { set inst [$::block findInst [escaped $name]] }
    if {$inst eq "NULL"} { fail "no cell $name" }
    return $inst
}
proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [$::block findNet [escaped $name]] }
    if {$net ne "NULL"} { return $net }
    if {![string match eco3_* $name]} { fail "no net $name" }
    return [odb::dbNet_create $::block $name]
}

proc is_tie {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match sg13g2_tie* [[[$term getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
proc loads {net} {
    set result {}
    foreach term [$net getITerms] { if {[$term isInputSignal]} { lappend result $term } }
    return $result
}

# the connections, in the plan's order
set touched {}
set count 0
set file [open $::env(ECO3_PLAN)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    if {[llength $line] != 3} { fail "unreadable plan line: $line" }
    lassign $line cell pin net_name
    set term [[find_inst $cell] findITerm $pin]
    if {$term eq "NULL"} { fail "no pin $cell/$pin" }
    set old [$term getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        $term disconnect
    }
    if {$net_name ne "-"} {
        set net [find_net $net_name]
        $term connect $net
        if {![string match eco3_* [$net getName]]} { dict set touched [$net getName] $net }
    }
    incr count
}
close $file

# a tie net left without loads keeps its tie as the only pin and loses its wires, so that no cell of release 1.4
# loses its connections; another net left without loads leaves its driver's output open, as a spare's is, and
# goes with a net left with no pin at all
set ties_freed {}
set removed {}
dict for {net_name net} $touched {
    if {![is_tie $net] && ![llength [loads $net]] && ![llength [$net getBTerms]]} {
        foreach term [$net getITerms] { $term disconnect }
    }
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        lappend removed $net_name
        dict unset touched $net_name
        odb::dbNet_destroy $net
        continue
    }
    if {![is_tie $net] || [llength [loads $net]]} continue
    lappend ties_freed $net_name
    dict unset touched $net_name
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}

# every net whose pins changed is routed again; the router sees every other wire as fixed
set rerouted {}
dict for {net_name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $net_name
}
set new_nets {}
foreach net [$block getNets] { if {[string match eco3_* [$net getName]]} { lappend new_nets [$net getName] } }
set file [open $build/eco3_route_nets.txt w]
foreach name [lsort [concat $new_nets $rerouted]] { puts $file $name }
close $file
set file [open $build/eco3_changed_nets.txt w]
foreach name [lsort [concat $rerouted $ties_freed $removed]] { puts $file $name }
close $file
set file [open $build/eco3_start.txt w]
dict for {name entry} $start { puts $file [list $name {*}$entry] }
close $file
puts "eco3: $count connections, [llength $new_nets] new nets, [llength $rerouted] release nets to route again,\
    [llength $ties_freed] ties freed, [llength $removed] nets removed"
