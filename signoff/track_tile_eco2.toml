include = ["signoff/track_tile_eco2.limits.toml", "signoff/track_tile_common.toml", "signoff/corners.toml"]
design = "build/eco2/track_tile.json"

[files]
synth = "build/eco2/track_tile/synth.v"
def = "build/eco2/track_tile/6_final.def"
gds = "build/eco2/track_tile/final.gds"

# ECO 2 only rewires spare cells of release 1.3's final tile
[frozen]
start = "build/spares/track_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4"]
except = ["eco2_*", "_00008_", "_00703_", "_00727_", "_00957_", "_01166_", "_02341_", "_02444_",
  "_02445_", "_02480_", "_03615_", "_04590_", "_08836_", "_10191_", "_17283_", "_17302_", "_17305_",
  "clknet_leaf_187_clk_core", "clknet_leaf_221_clk_core", "clknet_leaf_241_clk_core", "clknet_leaf_255_clk_core",
  "clknet_leaf_285_clk_core", "clknet_leaf_358_clk_core", "clknet_leaf_402_clk_core",
  "harmonics.u_harmonic_estimate.product\\[0\\]\\[11\\]", "harmonics.u_harmonic_estimate.product\\[0\\]\\[21\\]",
  "harmonics.u_harmonic_estimate.product\\[2\\]\\[23\\]", "harmonics.u_lms.coefficient\\[2\\]\\[0\\]",
  "harmonics.u_lms.coefficient\\[2\\]\\[13\\]", "harmonics.u_lms.coefficient\\[2\\]\\[14\\]", "net10743", "net10847",
  "net1320", "net1374", "net1607", "net2599", "net2609", "net2701", "net2730", "net2820", "net2866", "net2867",
  "net2941", "net295", "net2981", "net3266", "net3900", "net4659", "net5150", "net5306", "net5337", "net8615",
  "net9730", "net9731", "net9732", "net9733", "net9734", "net9735", "net9744", "net9745", "net9752",
  "spare_g18_tie_0_net", "spare_g18_tie_1_net", "spare_g20_tie_0_net", "spare_g20_tie_1_net", "spare_g28_tie_0_net",
  "spare_g29_tie_0_net", "spare_g32_tie_0_net", "spare_g32_tie_1_net", "spare_g32_tie_2_net", "spare_g34_tie_0_net",
  "spare_g35_tie_0_net", "spare_g37_tie_0_net", "spare_g38_tie_0_net", "spare_g38_tie_1_net", "spare_g38_tie_2_net",
  "spare_g39_tie_0_net", "spare_g39_tie_1_net", "u_conditioning.cosine_gain_high\\[6\\]",
  "u_conditioning.quad_low\\[17\\]", "u_conditioning.quad_low\\[19\\]", "u_conditioning.sine_gain_high\\[6\\]",
  "u_conditioning.sine_gain_low\\[19\\]", "u_cordic.slice_z_19\\[23\\]", "u_observer.observer_angle\\[29\\]",
  "u_projection.advance_22\\[1\\]", "u_projection.angle_22\\[17\\]", "u_projection.status_22\\[0\\]",
  "u_projection.status_22\\[1\\]"]
reason = "ECO 2 is made in metal only: spare inputs move from their tie nets to logic nets, spare outputs drive new nets, two read-back flops and the scan links of the new registers are cut, and only the tile's signal metals and vias change; except names the stage's nets: eco2_* are the new nets, the others are release nets whose pins changed (logic nets that load a spare, the cut read-back and chain nets, the loaded clock leaves, reset and scan enable nets, and tie nets left without loads) and the held nets that the router freed beside its markers, as the stage lists them and scripts/check_frozen_except.py holds them"

# the locked bench already has twelve runs, so the mid-run reset case and ECO 2's case run as benches of their
# own, with the top around the tile as the design file's bench has it
[[extra_bench]]
top = "primula_tb"
files = ["build/eco2/src/rtl/sync_2ff.sv", "build/eco2/src/rtl/reset_sync.sv", "build/eco2/src/rtl/sram_sp_256x32.sv", "build/eco2/src/rtl/sram_tp_256x32.sv", "build/eco2/src/rtl/reg_port.sv", "build/eco2/src/rtl/reg_file.sv", "build/eco2/src/rtl/nonius.sv", "build/eco2/src/rtl/table_lane.sv", "build/eco2/src/rtl/table_unit.sv", "build/eco2/src/rtl/primula_enc.sv", "build/eco2/src/tb/models/sg13g2_slgcp_1.sv", "build/eco2/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/eco2/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/eco2/src/rtl/sync_2ff.sv", "build/eco2/src/rtl/reset_sync.sv", "build/eco2/src/rtl/sram_sp_256x32.sv", "build/eco2/src/rtl/sram_tp_256x32.sv", "build/eco2/src/rtl/reg_port.sv", "build/eco2/src/rtl/reg_file.sv", "build/eco2/src/rtl/nonius.sv", "build/eco2/src/rtl/table_lane.sv", "build/eco2/src/rtl/table_unit.sv", "build/eco2/src/rtl/primula_enc.sv", "build/eco2/src/tb/models/sg13g2_slgcp_1.sv", "build/eco2/src/tb/primula_tb.sv"]
plusargs = ["+test=fault_latch +cases=build/eco2/src/tests/cases"]

# ECO 2 keeps release 1.3's latency and throughput on every locked case
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000
