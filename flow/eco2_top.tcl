source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_sdc $::env(SDC)
source $::platform/setRC.tcl
set_dont_use $::dont_use

# release 1.3's top with the new tile views; its netlist leaves out fill and decap, as release 1.3's does
write_corner_spefs 6_final
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "eco2 top: setup %.3f ns, hold %.3f ns with the new tile views" $setup $hold]
if {$setup < 0 || $hold < 0} { error "eco2 top: the new tile views need a repair at the top" }

save_stage 6_final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $build/6_final.v
write_stage_metrics 6_final {}
