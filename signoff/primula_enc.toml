include = "signoff/primula_enc.limits.toml"
design = "design.json"

[vars]
tile = "build/track_tile"

[files]
synth = "build/primula_enc/synth.v"
def = "build/primula_enc/6_final.def"
gds = "build/primula_enc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/primula_enc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/primula_enc.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "track_tile"
lef = "$tile/track_tile.lef"
gds = "$tile/final.gds"
lib = { slow = "$tile/track_tile_slow.lib", typical = "$tile/track_tile_typ.lib", fast = "$tile/track_tile_fast.lib" }

# scan ports in func mode; the locked limits give every port 18 ns in shift
[[timing.port]]
name = ["scan_in*", "scan_en", "scan_mode"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's chains 8 to 10 are stitched in the layout, and the tiles' chains 0 to 7 come stitched in their own layouts"
