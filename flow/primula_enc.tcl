set design primula_enc
set blocks {track_tile}
set sram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set correction_master RM_IHPSG13_1P_256x32_c2_bm_bist
set learning_master RM_IHPSG13_2P_256x32_c2_bm_bist

# floorplan
set utilization 0.62
# area that the clock tree, timing repair and hold buffers add to the scan netlist, as measured on the
# routed top of run R34 (459,785 um2 of cells in the band against 391,825 um2 of scan netlist)
set area_growth 1.18
# room for the supply ring between core and die
set ring_space 20.0
set margin_south 30.0
set margin_west 40.0
set margin_east 40.0
set channel 20.0
set keepout 300.0
set sram_halo 10.0
set sram_gap 50.0
set row_channel 40.0
set margin_north 10.0
set signal_layers Metal2-Metal5
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set clock_port clk_core

# power grid
set rail_width 0.44
set strap5_width 3.2
set strap5_pitch 60.48
set top_strap_width 6.0
set top_strap_pitch 75.6
set ring_width 5.0
set ring_gap 2.0

# placement
set place_density 0.58
set reset_anchor u_reset_core
set scan_chains {8 clk_core 9 clk_core 10 clk_reg}

# routing: setup is repaired on the estimates at global route and again on the extracted route (ECO stage)
set route_setup_repair 1
