source flow/setup.tcl
read_db $build/$::env(NETLIST_STAGE).odb
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $build/$::env(NETLIST_STAGE).v
