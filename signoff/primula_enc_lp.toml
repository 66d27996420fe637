include = ["signoff/primula_enc_lp.limits.toml", "signoff/primula_enc_common.toml", "signoff/corners.toml"]
design = "build/lp/primula_enc.json"

[vars]
tile = "build/lp/track_tile"

[files]
synth = "build/lp/flow/primula_enc/synth.v"
def = "build/lp/primula_enc/6_final.def"
gds = "build/lp/primula_enc/final.gds"

# chip integration sees only new views of the top; make's lp-checks holds the macro positions to release 1.4's
[frozen]
start = "build/eco2/primula_enc/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is an all-layer revision of the top, laid again from synthesis with the new tile's views, that keeps release 1.4's ports, pins, pin order and outline"

[decks]
extra_rules = false

# the core reset's clear of the register port's acknowledgement flag
[[crossing]]
scheme = "other"
from = ["u_reset_core.second_stage"]
to = ["u_reg_port.core_live"]
modes = ["func"]
reason = "the core reset clears core_live with no synchronizer, so that a reset up to the clk_reg edge at which reg_ack would rise is seen at once. Only reg_ack samples the flag and the state follows reg_ack an edge later, so a clear at that edge resolves either way without splitting them. A release during a capture can leave the flag set, and the synchronized core-ready, low for 32 core cycles from the reset, then sends the access round again. Case ack_reset tests the window. With scan_mode high the flag follows rst_reg_n, so there is no crossing in shift"

# the mid-run reset case, ECO 2's case, the learning reset case, the clock gate case and the three cases of the
# mends (core reset before reg_ack, learning contention, held access) beside the locked bench
[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=live_resets +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=fault_latch +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=learn_reset +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=gate_enables +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=ack_reset +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=learn_busy +cases=build/lp/src/tests/cases"]

[[extra_bench]]
top = "primula_tb"
files = ["build/lp/src/tb/models/sg13g2_slgcp_1.sv", "build/lp/src/tb/primula_tb.sv"]
plusargs = ["+test=held_access +cases=build/lp/src/tests/cases"]

# the revision keeps release 1.4's latency and throughput on every locked case
[[goal]]
figure = "bench_min_latency_cycles"
min = 29

[[goal]]
figure = "bench_max_latency_cycles"
max = 29

[[goal]]
figure = "bench_min_words_per_kcycle"
min = 1000

# the workload's power at most 5% under release 1.4's 220.3 mW (run R62)
[[goal]]
figure = "power_mw"
max = 209.2
