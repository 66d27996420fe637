include = ["signoff/track_tile_170.limits.toml", "signoff/track_tile_170_common.toml", "signoff/corners.toml"]
design = "build/hs/track_tile.json"

[files]
synth = "build/hs/flow/track_tile/synth.v"
def = "build/hs/track_tile/6_final.def"
gds = "build/hs/track_tile/final.gds"

# the grade drops into release 2.0's place: chip integration sees only new views of the tile
[frozen]
start = "build/lp/track_tile/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is the 170 MHz grade of the tile, laid again from synthesis, that keeps release 2.0's ports, pins, pin order and outline"

# the locked bench already has twelve runs, so the mid-run reset case, ECO 2's case, the learning reset case,
# the clock gate case and the setting-write case run as benches of their own, with the top around the tile as the design file's bench has it
[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/rtl/sync_2ff.sv", "build/hs/src/rtl/reset_sync.sv", "build/hs/src/rtl/sram_sp_256x32.sv", "build/hs/src/rtl/sram_tp_256x32.sv", "build/hs/src/rtl/reg_port.sv", "build/hs/src/rtl/reg_file.sv", "build/hs/src/rtl/nonius.sv", "build/hs/src/rtl/table_lane.sv", "build/hs/src/rtl/table_unit.sv", "build/hs/src/rtl/primula_enc.sv", "build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/rtl/sync_2ff.sv", "build/hs/src/rtl/reset_sync.sv", "build/hs/src/rtl/sram_sp_256x32.sv", "build/hs/src/rtl/sram_tp_256x32.sv", "build/hs/src/rtl/reg_port.sv", "build/hs/src/rtl/reg_file.sv", "build/hs/src/rtl/nonius.sv", "build/hs/src/rtl/table_lane.sv", "build/hs/src/rtl/table_unit.sv", "build/hs/src/rtl/primula_enc.sv", "build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=fault_latch +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/rtl/sync_2ff.sv", "build/hs/src/rtl/reset_sync.sv", "build/hs/src/rtl/sram_sp_256x32.sv", "build/hs/src/rtl/sram_tp_256x32.sv", "build/hs/src/rtl/reg_port.sv", "build/hs/src/rtl/reg_file.sv", "build/hs/src/rtl/nonius.sv", "build/hs/src/rtl/table_lane.sv", "build/hs/src/rtl/table_unit.sv", "build/hs/src/rtl/primula_enc.sv", "build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=learn_reset +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/rtl/sync_2ff.sv", "build/hs/src/rtl/reset_sync.sv", "build/hs/src/rtl/sram_sp_256x32.sv", "build/hs/src/rtl/sram_tp_256x32.sv", "build/hs/src/rtl/reg_port.sv", "build/hs/src/rtl/reg_file.sv", "build/hs/src/rtl/nonius.sv", "build/hs/src/rtl/table_lane.sv", "build/hs/src/rtl/table_unit.sv", "build/hs/src/rtl/primula_enc.sv", "build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=gate_enables +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/rtl/sync_2ff.sv", "build/hs/src/rtl/reset_sync.sv", "build/hs/src/rtl/sram_sp_256x32.sv", "build/hs/src/rtl/sram_tp_256x32.sv", "build/hs/src/rtl/reg_port.sv", "build/hs/src/rtl/reg_file.sv", "build/hs/src/rtl/nonius.sv", "build/hs/src/rtl/table_lane.sv", "build/hs/src/rtl/table_unit.sv", "build/hs/src/rtl/primula_enc.sv", "build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=live_writes +cases=build/hs/src/tests/cases"]

# synthesis at the highest effort builds the harmonic estimate's and the LMS's two-level arrays so that the rtl
# check pairs their 344 register bits neither by name (the netlist names a bit x[k][b], the RTL's reading x[n])
# nor by behaviour, as it did in release 2.0; what they feed rests on the random runs, and the equivalence
# checker proves the routed tile equal to the RTL (make hs-equiv)
[[retimed]]
registers = ["harmonics.u_harmonic_estimate.product*", "harmonics.u_harmonic_estimate.sine*",
             "harmonics.u_harmonic_estimate.cosine*", "harmonics.u_harmonic_estimate.phase*",
             "harmonics.u_lms.hold*", "harmonics.u_lms.accumulator*", "harmonics.u_lms.coefficient*"]
reason = "the highest synthesis effort leaves the two-level arrays of the harmonic estimate and the LMS unpaired by the rtl check, by name and by behaviour; the equivalence checker proves the routed tile equal to the RTL"

# the grade keeps release 2.0's latency and throughput on every locked case
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000
