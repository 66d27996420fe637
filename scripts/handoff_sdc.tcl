source flow/setup.tcl
set ::clock_tree_built 1
load_design 6_final
foreach corner $corners { read_spef -corner $corner $build/6_final_$corner.spef }
set_propagated_clock [all_clocks]

set mode $::env(SIGNOFF_MODE)
set output $::env(HANDOFF_SDC)
set commit $::env(HANDOFF_COMMIT)
set source_sdc $::env(SDC)
set helper /opt/signoff/sdc.tcl

# the reference of each clock's port budgets, on the routed tree with both corners' parasitics
source $helper
set references {}
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set arguments [at_mean_arrival $name]
    set at [lsearch -exact $arguments -reference_pin]
    if {$at < 0} { error "$name: no reference pin in '$arguments', so the clock tree is not seen" }
    set pin [get_full_name [lindex $arguments [expr {$at + 1}]]]
    dict set references $name pin $pin
    foreach corner $corners {
        dict set references $name $corner [format %.3f [mean_clock_arrival $name $corner]]
    }
    puts "$name: reference pin $pin, mean arrival [join [lmap corner $corners {
        format "%s ns at %s" [dict get $references $name $corner] $corner}] {, }]"
}

# the constraints are run again in an interpreter of their own, where every SDC command is written out
# as called, with its object queries as text and the mode fixed
set events {}
proc emit {line text} { lappend ::events [list $line $text] }

proc reference {line clock} {
    global references corners commit
    if {![dict exists $references $clock]} { error "no clock $clock in the routed layout" }
    set pin [dict get $references $clock pin]
    set arrivals [join [lmap corner $corners { format "%s ns at %s" [dict get $references $clock $corner] $corner }] " and "]
    if {![info exists ::propagated]} {
        set ::propagated 1
        emit $line "# the clock trees are built"
        emit $line "set_propagated_clock \[all_clocks\]"
    }
    emit $line "# port budgets on $clock count from its mean arrival at the registers, $arrivals in the"
    emit $line "# routed layout of commit $commit. The clock reaches the register pin below at that mean at both corners."
    return [list -clock $clock -reference_pin "\[get_pins {$pin}\]"]
}

set replay [interp create]
$replay alias emit emit
$replay alias reference reference
$replay eval [list set ::SIGNOFF_MODE $mode]
$replay eval [list set helper $helper]
$replay eval {
    proc caller {} { dict get [info frame -2] line }
    rename source source_file
    proc source {file} {
        if {$file ne $::helper} { error "only $::helper may be sourced" }
    }
    proc at_mean_arrival {clock} { reference [caller] $clock }
    # a pattern is braced, and options and nested queries stay as they are
    proc query_text {name args} {
        set parts [list $name]
        foreach value $args {
            lappend parts [expr {[string match -* $value] || [regexp {^\[.*\]$} $value] ? $value : "{$value}"}]
        }
        return "\[[join $parts { }]\]"
    }
    foreach query {get_ports get_clocks get_pins get_cells all_registers} {
        proc $query {args} "query_text $query {*}\$args"
    }
    foreach query {all_inputs all_outputs all_clocks} {
        proc $query {} "return {\[$query\]}"
    }
    # object queries stay as written, and a plain value with spaces is braced
    proc word {value} {
        expr {[regexp {^\[.*\]$} $value] || ![regexp {\s} $value] ? $value : "{$value}"}
    }
    foreach command {create_clock set_clock_uncertainty set_clock_latency set_timing_derate set_case_analysis
                     set_driving_cell set_load set_input_delay set_output_delay set_max_delay set_min_delay
                     set_false_path set_multicycle_path set_clock_groups set_propagated_clock set_disable_timing} {
        proc $command {args} "emit \[caller\] \[join \[list $command {*}\[lmap value \$args { word \$value }\]\] { }\]"
    }
}
$replay eval [list source_file $source_sdc]
interp delete $replay
if {![llength $events]} { error "$source_sdc gave no constraints" }

# the file's own comments: the comment lines that open a paragraph label it, and the lines right above a command give its reason
set file [open $source_sdc]
set lines [split [read $file] \n]
close $file
proc comment_line {text} { string match #* [string trim $text] }
proc paragraph {line} {
    set first [expr {$line - 1}]
    while {$first > 0 && [string trim [lindex $::lines [expr {$first - 1}]]] ne ""} { incr first -1 }
    return $first
}
proc comments_above {line} {
    set block {}
    for {set index [expr {$line - 2}]} {$index >= 0 && [comment_line [lindex $::lines $index]]} {incr index -1} {
        set block [linsert $block 0 $index]
    }
    return $block
}

set text {}
set last_paragraph -1
set written {}
foreach event $events {
    lassign $event line command
    set first [paragraph $line]
    if {$first != $last_paragraph} {
        if {$text ne ""} { append text \n }
        for {set index $first} {[comment_line [lindex $lines $index]] && $index ni $written} {incr index} {
            append text [string trim [lindex $lines $index]] \n
            lappend written $index
        }
        set last_paragraph $first
    }
    if {![string match #* $command]} {
        foreach index [comments_above $line] {
            if {$index ni $written} {
                append text [string trim [lindex $lines $index]] \n
                lappend written $index
            }
        }
    }
    append text $command \n
}

set file [open $output w]
puts -nonewline $file $text
close $file
puts "wrote $output: [llength $events] lines from $source_sdc in mode $mode"
