source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
load_design $::env(FINAL_FROM)
set block [ord::get_db_block]
save_stage 6_final

# netlist without fill
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2} $build/6_final.v

# parasitics at each corner
write_corner_spefs 6_final
