# netlist and extracted parasitics of a routed stage (VIEW_STAGE), for flat timing of that stage in a session
# of its own
source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
load_design $::env(VIEW_STAGE)
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/$::env(VIEW_STAGE).v
write_corner_spefs $::env(VIEW_STAGE)
