# dtsp_slice_100mhz: the specification's limits for the slice partition at the 100 MHz grade
# (a 200 MS/s ADC clock halved; every other clock, mode, port budget, outline
# and bar as at the 85 MHz grade, so that one layout serves both grades)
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

# Outline fixed at RTL freeze: 52% standard-cell utilization of the slice
# (1,608.96 x 1,636.74 um = 2,633,448 um2), within 1%
[[goal]]
figure = "die_area_um2"
min = 2607000
max = 2660000

# Power at the 100 MHz grade, on the sign-off workload: release 2.0 measured
# 10.669 mW; the power-recovery release takes at least 10% off, on the same
# bench, workload, outline, pins and timing bars
[[goal]]
figure = "power_mw"
max = 9.60
