[[mode]]
name = "func"
sdc = ["constraints/170/track_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/170/track_tile.sdc"]

# port budgets of the tile at 5.88 ns, split from the top's in release 2.0's proportion (doc/plan.rst, Release 3.0)
[[timing.port]]
name = "adc_*"
input_ns = [0.1, 3.1]

[[timing.port]]
name = ["cor_*", "cfg_write", "cfg_addr*", "cfg_wdata*", "proj_cycles*", "rst_core_n"]
input_ns = [0.1, 1.8]

[[timing.port]]
name = ["trk_*", "cfg_rdata*"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.1, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["shift"]
input_ns = [0.1, 24.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 24.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# the top's SRAMs, for the tile's bench, which runs the whole engine
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[16]", "cfg_wdata[17]", "cfg_wdata[18]", "cfg_wdata[19]", "cfg_wdata[20]", "cfg_wdata[21]", "cfg_wdata[22]", "cfg_wdata[23]", "cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "scan_mode"]
reason = "the configuration bus carries 32 bits to every register, and no tile field lies above bit 15; the tile's reset arrives synchronized from the top, whose reset synchronizer takes scan_mode, so the tile's own scan_mode pin has no load"
