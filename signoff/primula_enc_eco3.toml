include = ["signoff/primula_enc_eco3.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml",
  "signoff/primula_enc_eco3_frozen.toml"]
design = "build/eco3/primula_enc.json"

[vars]
tile = "build/eco2/track_tile"

# ECO 3 changes only the top; the tiles are release 1.4's
[files]
synth = "build/eco3/primula_enc/synth.v"
def = "build/eco3/primula_enc/6_final.def"
gds = "build/eco3/primula_enc/final.gds"

[decks]
extra_rules = false

# the core reset's clear of the register port's acknowledgement flag
[[crossing]]
scheme = "other"
from = ["u_reset_core.second_stage"]
to = ["eco3_core_live"]
modes = ["func"]
reason = "the core reset clears core_live (net eco3_core_live) with no synchronizer, so that a reset up to the clk_reg edge at which reg_ack would rise is seen at once. Only reg_ack samples the flag and the state follows reg_ack an edge later, so a clear at that edge resolves either way without splitting them. A release during a capture can leave the flag set, and the synchronized core-ready, low for 32 core cycles from the reset, then sends the access round again. Case ack_reset tests the window. With scan_mode high the flag follows rst_reg_n, so there is no crossing in shift"

# ECO 2's cases and the three cases of the mends (core reset before reg_ack, learning contention, held access)
# beside the locked bench, with the top around the tile as the design file's bench has it
[[extra_bench]]
top = "primula_tb"
files = ["build/eco3/src/tb/models/sg13g2_slgcp_1.sv", "build/eco3/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/eco3/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/eco3/src/tb/models/sg13g2_slgcp_1.sv", "build/eco3/src/tb/primula_tb.sv"]
plusargs = ["+test=fault_latch +cases=build/eco3/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/eco3/src/tb/models/sg13g2_slgcp_1.sv", "build/eco3/src/tb/primula_tb.sv"]
plusargs = ["+test=ack_reset +cases=build/eco3/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/eco3/src/tb/models/sg13g2_slgcp_1.sv", "build/eco3/src/tb/primula_tb.sv"]
plusargs = ["+test=learn_busy +cases=build/eco3/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/eco3/src/tb/models/sg13g2_slgcp_1.sv", "build/eco3/src/tb/primula_tb.sv"]
plusargs = ["+test=held_access +cases=build/eco3/src/tests/cases"]

# ECO 3 keeps release 1.4's latency and throughput on every locked case
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000
