# dtsp8k_slice: the specification's limits for the slice partition of the
# 8,192-bin derivative at the 85 MHz grade (four 1024x64 banks; every clock,
# mode and bar as in the slice of the 16,384-bin design)
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 11.764
uncertainty_ns = [0.05, 0.353]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"
