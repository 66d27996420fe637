source flow/setup.tcl
set ::clock_tree_built 1
load_design 6_final
read_spef $build/6_final_slow.spef

# the constraints of one mode, with the port budgets' reference registers as the routed tree gives them
write_sdc $build/${design}_$::env(SIGNOFF_MODE).sdc
