# Saguaro-LTM slice partition after the overflow ECO: the specification's limits, unchanged
kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeregfile_128x64 = 2.5
fakeram7_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "bench_slice_updates_per_clock"
min = 4.0

# Outline fixed at RTL freeze: die 179.226 x 91.26 um
[[goal]]
figure = "die_area_um2"
min = 16356.0
max = 16356.4
