foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# each used spare labelled with its gate, the new nets highlighted
set units [[ord::get_db_block] getDbUnitsPerMicron]
set labels {}
set used {}
set file [open $::env(GATES)]
foreach line [split [read $file] \n] {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] ni {reg gate}} continue
    set box [[[ord::get_db_block] findInst [lindex $words 2]] getBBox]
    lappend labels [lindex $words 1] [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {[$box yMax] / double($units)}]
    lappend used [lindex $words 2]
}
close $file
set view {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Layers/Metal5" "Layers/TopMetal1"
                 "Layers/TopMetal2" "Layers/Via4" "Layers/TopVia1" "Layers/TopVia2"} {
    append view "gui::set_display_controls \"$control\" visible false\n"
}
append view "select -type Net -name eco2_* -highlight 3\n"
foreach name $used { append view "select -type Inst -name $name -highlight 0\n" }
append view "gui::clear_selections\n"
set index 0
foreach {name x y} $labels {
    append view "gui::add_label $x $y $name center red $::env(LABEL_SIZE) label_[incr index]\n"
}
append view "save_image -resolution $::env(RESOLUTION) $::env(IMAGE)\n"
gui::show $view false
exit
