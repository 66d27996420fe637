include = "signoff/track_tile.limits.toml"
design = "designs/track_tile.json"

[files]
synth = "build/track_tile/synth.v"
def = "build/track_tile/3_place.def"
gds = "build/track_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/track_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/track_tile.sdc"]

# port budgets of the tile, derived in flow/README.rst
[[timing.port]]
name = "adc_*"
input_ns = [0.1, 3.4]

[[timing.port]]
name = ["cor_*", "cfg_write", "cfg_addr*", "cfg_wdata*", "proj_cycles*", "rst_core_n"]
input_ns = [0.1, 2.0]

[[timing.port]]
name = ["trk_*", "cfg_rdata*"]
output_ns = [0.0, 4.0]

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
