set design track_tile

# floorplan
set utilization 0.62
set aspect 1.5
# area that the clock tree, timing repair and hold buffers add to the scan netlist
set area_growth 1.15
set core_margin 3.78
set signal_layers Metal2-Metal4
set pin_layer Metal2
set south_pins {adc_valid adc_sin adc_cos}
set clock_port clk_core

# slice registers: share of the core height, from the south, that the pipeline rows take
set slice_share 0.72
set slice_stages 19

# power grid
set grid_pins Metal5
set rail_width 0.44
set strap4_width 2.4
set strap4_pitch 40.0
set strap5_width 3.2
set strap5_pitch 40.32

# placement
set place_density 0.68

# routing: the estimates at global route read the tile's setup 0.2 ns worse than extraction, and repair on them
# took 2.8% more cell area, so the tile's setup is repaired on the extracted route (ECO stage) alone
set route_setup_repair 0
set scan_chains {0 clk_core 1 clk_core}
