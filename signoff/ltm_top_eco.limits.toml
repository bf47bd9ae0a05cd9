# Saguaro-LTM top after the overflow ECO: the specification's limits, unchanged
kind = "block"
kit = "asap7"
cells = 20000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["ev_*"]
modes = ["func"]
input_ns = [0.0, 0.356]

[[timing.port]]
name = ["timestamp*", "exp_tready"]
modes = ["func"]
input_ns = [0.0, 0.444]

[[timing.port]]
name = ["exp_*"]
modes = ["func"]
output_ns = [0.0, 0.489]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.25]
output_ns = [0.0, 2.25]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_slice_updates_per_clock"
min = 4.0

[[goal]]
figure = "bench_postcard_latency_cycles"
max = 13
