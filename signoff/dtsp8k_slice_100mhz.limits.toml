# dtsp8k_slice_100mhz: the specification's limits for the slice partition of
# the 8,192-bin derivative at the 100 MHz grade (a 200 MS/s ADC clock halved;
# every other clock, mode and bar as at the 85 MHz grade, on one layout)
kind = "block"
kit = "ihp-sg13g2"
cells = 28000

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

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
