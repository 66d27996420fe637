source flow/setup.tcl
source flow/metrics.tcl
set ::clock_tree_built 1
read_db $::env(ECO3_START)/6_final.odb
set block [ord::get_db_block]
source flow/eco3_apply.tcl
save_stage eco3_edit
