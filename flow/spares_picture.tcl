foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# groups at the mean of their spares
set sum {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_(g\d+)_} [$inst getName] -> group]} continue
    set box [$inst getBBox]
    dict lappend sum $group [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}
set units [[ord::get_db_block] getDbUnitsPerMicron]
set view {}
foreach control {"Nets/Power" "Nets/Ground" "Nets/Signal" "Nets/Clock" "Layers/Metal2" "Layers/Metal3" "Layers/Metal4" "Layers/Metal5" "Layers/TopMetal1" "Layers/TopMetal2" "Layers/Via1" "Layers/Via2" "Layers/Via3" "Layers/Via4" "Layers/TopVia1" "Layers/TopVia2"} {
    append view "gui::set_display_controls \"$control\" visible false\n"
}
append view "select -type Inst -name DECAP_* -highlight 2\n"
append view "select -type Inst -name spare_* -highlight 0\n"
append view "gui::clear_selections\n"
dict for {group points} $sum {
    set x 0.0
    set y 0.0
    foreach {px py} $points { set x [expr {$x + $px}]; set y [expr {$y + $py}] }
    set count [expr {[llength $points] / 2}]
    append view "gui::add_label [expr {$x / $count / $units}] [expr {$y / $count / $units}] $group center red $::env(LABEL_SIZE) label_$group\n"
}
append view "save_image -resolution $::env(RESOLUTION) $::env(IMAGE)\n"
gui::show $view false
exit
