# picture of a stage's DEF:
#   make pictures, or LEFS="tech.lef cells.lef ..." DEF=build/track_tile/3_place.def IMAGE=place.png \
#   QT_QPA_PLATFORM=offscreen openroad -no_init scripts/picture.tcl
foreach lef $::env(LEFS) { read_lef $lef }
read_def $::env(DEF)
set resolution [expr {[info exists ::env(RESOLUTION)] ? $::env(RESOLUTION) : 1.5}]
gui::show "save_image -resolution $resolution $::env(IMAGE)" false
exit
