kind = "block"
kit = "asap7"
cells = 28000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_64x64 = 1.1
macro_mw.fakeregfile_128x64 = 1.8

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1294
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

[[timing.port]]
name = "smp_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 2.0

[[timing.port]]
name = "dec_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ahb_*"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "hresetn"
modes = ["func", "shift"]
input_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_L"

[[goal]]
figure = "bench_engine_throughput"
min = 0.75

# Outline at the 62% start utilization of the tiles, frozen with the RTL: 365.09 x 237.87 um die.
[[goal]]
figure = "die_area_um2"
max = 86900
