foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)

# signal wiring over the cells; the supply grid and the top metals would cover everything
set view {}
foreach control {"Nets/Power" "Nets/Ground" "Layers/TopMetal1" "Layers/TopMetal2" "Layers/TopVia1" "Layers/TopVia2"} {
    append view "gui::set_display_controls \"$control\" visible false\n"
}
append view "save_image -resolution $::env(RESOLUTION) $::env(IMAGE)\n"
gui::show $view false
exit
