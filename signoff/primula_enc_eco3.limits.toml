# Primula-ENC top after ECO 3: the specification's limits, as for the released top
kind = "block"
kit = "ihp-sg13g2"
cells = 44000                  # twice the top's own planned 22,000

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop; each tile takes 1%

[routing]
top_layer = "Metal5"           # top signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on Metal5, TopMetal1 and TopMetal2

[timing]
max_delay_ns = 6.45            # bound on every crossing and asynchronous input: one core period

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.45               # 155 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 40.0               # 25 MHz, asynchronous to clk_core
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["clk_core", "clk_reg"]
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "pos_*"
modes = ["func"]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 18.0]         # tester at 25 MHz
output_ns = [0.0, 18.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[goal]]
figure = "bench_words_per_kcycle"
min = 1000                     # one position word per cycle, sustained

[[goal]]
figure = "bench_latency_cycles"
max = 34                       # sample to position word

[[goal]]
figure = "die_area_um2"
max = 4850000                  # tile row plus a band at 62% of the routed top cells, down to 61% at most; under 5 mm2
