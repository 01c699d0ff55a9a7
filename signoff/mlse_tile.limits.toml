kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1294
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

# Outline at the 62% start utilization, frozen with the RTL: 81.27 x 81.27 um die.
[[goal]]
figure = "die_area_um2"
max = 6610
