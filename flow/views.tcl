source flow/setup.tcl
load_design 3_place
set corner $::env(VIEW_CORNER)

# timing view of the placed tile at one corner
estimate_parasitics -placement
write_timing_model -corner $corner -library_name ${design}_$corner $build/${design}_$corner.lib

# abstract, with every layer in use blocked over the tile and the Metal5 straps as supply pins
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
