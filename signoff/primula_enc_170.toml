include = ["signoff/primula_enc_170.limits.toml", "signoff/primula_enc_170_common.toml", "signoff/corners.toml"]
design = "build/hs/primula_enc.json"

[vars]
tile = "build/hs/track_tile"

[files]
synth = "build/hs/flow/primula_enc/synth.v"
def = "build/hs/primula_enc/6_final.def"
gds = "build/hs/primula_enc/final.gds"

# the grade drops into release 2.0's place: chip integration sees only new views of the top
[frozen]
start = "build/lp/primula_enc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 is the 170 MHz grade of the top, laid again from synthesis with the grade's tile views, that keeps release 2.0's ports, pins, pin order and outline"

[decks]
extra_rules = false

# the mid-run reset case, ECO 2's case, the learning reset case, the clock gate case, the setting-write case and the
# three cases of the mends (core reset before reg_ack, learning contention, held access) beside the locked bench
[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=fault_latch +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=learn_reset +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=gate_enables +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=live_writes +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=ack_reset +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=learn_busy +cases=build/hs/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/hs/src/tb/models/sg13g2_slgcp_1.sv", "build/hs/src/tb/primula_tb.sv"]
plusargs = ["+test=held_access +cases=build/hs/src/tests/cases"]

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

# the workload's power at 5.88 ns at most release 1.4's 220.3 mW at 6.45 ns (run R62), the figure of the chip's supply
[[goal]]
figure = "power_mw"
max = 220.3
