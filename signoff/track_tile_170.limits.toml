# Primula-ENC track tile of the 170 MHz speed grade: the specification's limits at a core period of 5.88 ns
kind = "block"
kit = "ihp-sg13g2"
cells = 54000                  # twice the planned 27,000 at H = 4

[limits]
ir_drop_pct = 1.0              # the tile's share of the 3% static drop; the top takes 2%

[routing]
top_layer = "Metal4"           # tile signals on Metal1 to Metal4
top_supply_layer = "Metal5"    # tile grid on Metal5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 5.88               # 170 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[[goal]]
figure = "die_area_um2"
max = 753000                   # 702.72 x 1054.62 um at 62.0% routed, down to 61% at most
